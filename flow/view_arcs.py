import os
import re
import sys

MARK = "arcs rewritten by flow/view_arcs.py"
CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")
LIMIT = 100.0


def fail(message):
    print(f"view_arcs: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no {what}: {error}")
    for number, line in enumerate(lines, 1):
        if line.strip() and not line.startswith("#"):
            yield number, line, line.split()


def read_edges(path):
    edges = {}
    for number, line, fields in read_lines(path, "input edges"):
        if len(fields) != 5 or fields[1] not in ("derated", "plain") or fields[2] not in ("min", "max") \
                or fields[3] not in EDGES:
            fail(f"{path}:{number}: line not understood: {line}")
        try:
            edges[tuple(fields[:4])] = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: no number: {line}")
    return edges


def edge(edges, pin, state, side, transition="rise"):
    if (pin, state, side, transition) not in edges:
        fail(f"no {state} {side} {transition} arrival at {pin}")
    return edges[(pin, state, side, transition)]


# each figure as a target for its arc and a second number: for a check the figure
# without derates, for an output the load
def read_figures(path, edges):
    figures = {}
    for number, line, fields in read_lines(path, "figures"):
        if len(fields) < 3 or fields[1] not in CHECKS + ("clock",) or fields[2] not in EDGES \
                or len(fields) != (6 if fields[1] in CHECKS else 7):
            fail(f"{path}:{number}: line not understood: {line}")
        try:
            first, second = float(fields[3]), float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: no number: {line}")
        pin, kind, transition, clock = fields[0], fields[1], fields[2], fields[5]
        if kind == "setup":
            values = tuple(value + edge(edges, clock, state, "min") - edge(edges, pin, state, "max", transition)
                           for value, state in ((first, "derated"), (second, "plain")))
        elif kind == "hold":
            values = tuple(value - edge(edges, clock, state, "max") + edge(edges, pin, state, "min", transition)
                           for value, state in ((first, "derated"), (second, "plain")))
        else:
            values = (first - edge(edges, clock, "plain", fields[6]), second)
        key = (fields[0], fields[1], fields[2])
        if key in figures:
            fail(f"{path}:{number}: {' '.join(key)} given twice")
        figures[key] = values
    if not figures:
        fail(f"{path} gives no arc")
    return figures


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"{where}: values not understood: {text}")


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        fail(f"a table of {len(values)} values on {len(index)} loads")
    upper = 1
    while upper < len(index) - 1 and index[upper] < load:
        upper += 1
    lower = upper - 1
    share = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def main():
    if len(sys.argv) != 4:
        fail("usage: view_arcs.py LIBERTY FIGURES EDGES")
    liberty, figures_path = sys.argv[1], sys.argv[2]
    figures = read_figures(figures_path, read_edges(sys.argv[3]))
    try:
        with open(liberty) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no Liberty: {error}")
    if any(MARK in line for line in lines[:30]):
        fail(f"{liberty} was rewritten before")

    # check arcs hold scalar constraints, clock-to-output arcs tables over the load
    used = set()
    changes = {"setup": [], "hold": [], "clock": []}
    derates = {"setup": [], "hold": []}
    kept = []
    pin = None
    capacitance = 0.0
    kind = None
    edge = None
    index = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin, capacitance, kind, edge = match.group(1), 0.0, None, None
            continue
        match = re.match(r"\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", line)
        if match and pin is not None and kind is None:
            capacitance = float(match.group(1))
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing = match.group(1)
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock"}.get(timing)
            if kind is None and re.match(r"(setup|hold|recovery|removal)_|falling_edge", timing):
                fail(f"{pin}: {timing} arc has no rule")
            edge = None
            continue
        match = re.match(r"\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)", line)
        if match and kind in CHECKS:
            if match.group(2) != "scalar":
                fail(f"{pin}: {kind} {match.group(1)}_constraint is a table, not a scalar")
            edge = match.group(1)
            continue
        match = re.match(r"\s*cell_(rise|fall)\s*\(\s*(\w+)\s*\)", line)
        if match and kind == "clock":
            edge, index = match.group(1), None
            continue
        if re.match(r"\s*(rise|fall)_transition\s*\(", line):
            edge = None
            continue
        match = re.match(r'\s*index_1\s*\(\s*"([^"]*)"\s*\)', line)
        if match and kind == "clock" and edge is not None:
            index = numbers(match.group(1), f"{pin} {edge} index")
            continue
        match = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$', line)
        if not match or kind is None or edge is None:
            continue
        key = (pin, kind, edge)
        if key not in figures:
            fail(f"no figure for {pin} {kind} {edge}")
        values = numbers(match.group(2), f"{pin} {kind} {edge}")
        target, other = figures[key]
        if kind in CHECKS:
            if len(values) != 1:
                fail(f"{pin}: {kind} {edge}_constraint holds {len(values)} values")
            # The required time read short of flat timing on some hold arcs, so a hold
            # arc takes the more pessimistic of it and write_timing_model's figure with
            # the derates' share. An input under a path delay rather than the period (the
            # top's resets) keeps the latter.
            relative = values[0] + target - other
            if abs(target - relative) > LIMIT:
                kept.append(pin)
                change = relative - values[0]
            elif kind == "hold":
                change = max(target, relative) - values[0]
            else:
                change = target - values[0]
            derates[kind].append(abs(target - other))
        else:
            if index is None:
                fail(f"{pin}: clock-to-output {edge} table has no index")
            change = target - interpolate(index, values, other + capacitance)
        if abs(change) > (LIMIT if kind in CHECKS else 2.5 * LIMIT):
            fail(f"{pin} {kind} {edge}: the figure {target:.2f} ps lies {change:.1f} ps from the arc")
        changes[kind].append(change)
        lines[number] = f"{match.group(1)}{', '.join(f'{value + change:.5f}' for value in values)}{match.group(3)}"
        used.add(key)
        edge = None
    unused = sorted(set(figures) - used)
    if unused:
        fail(f"{len(unused)} figures name no arc of {liberty}, first {' '.join(unused[0])}")

    def span(values, unit="ps"):
        return f"{min(values):+.1f} to {max(values):+.1f} {unit}" if values else "none"

    view = ["   along the earliest path, since this view serves hold: time setup with the slow view."] \
        if "fast" in os.path.basename(liberty) else ["   along the latest path."]
    comment = [
        f"/* {MARK} from {os.path.basename(figures_path)}, as flow/views.tcl",
        "   timed the level: each setup and hold constraint is the required time at its input",
        "   with the level's early and late derates, which no derate of the level above reaches,",
        "   or for hold write_timing_model's figure with the derates' share where that is larger.",
        "   Both leave out the constraints' driving cells in front of this view's pins, which",
        "   the level above times. Each clock-to-output table is moved to the arrival at the load",
        "   of the constraints without derates, since the level above derates it,",
    ] + view + [
        f"   Setup moved {span(changes['setup'])} (derates {span(derates['setup'])}), hold {span(changes['hold'])}",
        f"   (derates {span(derates['hold'])}), clock-to-output {span(changes['clock'])}.",
    ]
    if kept:
        comment.append(f"   Under a path delay, write_timing_model's figure with the derates' share: "
                       f"{' '.join(sorted(set(kept)))}.")
    comment[-1] += " */"
    temporary = f"{liberty}.{os.getpid()}.new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(comment + lines) + "\n")
    os.replace(temporary, liberty)
    print(f"{liberty}: setup {span(changes['setup'])}, hold {span(changes['hold'])}, "
          f"clock-to-output {span(changes['clock'])} over {len(used)} arcs"
          + (f", {len(kept)} under a path delay" if kept else ""))


main()
