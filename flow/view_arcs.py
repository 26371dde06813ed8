import os
import re
import sys

MARK = "arcs rewritten by flow/view_arcs.py"
CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")
STATES = ("derated", "plain")
LIMIT = 100.0
CHECK_TEMPLATE = "view_check_slews"
CLOCK_TEMPLATE = "view_clock_slew_load"


def fail(message):
    print(f"view_arcs: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{where}: values not understood: {text}")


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
    """The driving cell's arrival at each input pin of the view, with and without the
    derates, and the slew that it gives there."""
    edges = {}
    for number, line, fields in read_lines(path, "input edges"):
        if len(fields) != 5 or fields[1] not in ("derated", "plain", "slew") or fields[2] not in ("min", "max") \
                or fields[3] not in EDGES:
            fail(f"{path}:{number}: line not understood: {line}")
        try:
            edges[tuple(fields[:4])] = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: no number: {line}")
    return edges


def edge(edges, pin, state, side, transition="rise"):
    if (pin, state, side, transition) not in edges:
        what = f"{side} {transition} slew" if state == "slew" else f"{state} {side} {transition} arrival"
        fail(f"no {what} at {pin}")
    return edges[(pin, state, side, transition)]


# each figure as a target for its arc and a second number: for a check the figure
# without derates, for an output the load; and each arc's clock pin (with the path's
# side for an output)
def read_figures(path, edges):
    figures = {}
    clocks = {}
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
        clocks[key] = clock if kind in CHECKS else (clock, fields[6])
    if not figures:
        fail(f"{path} gives no arc")
    return figures, clocks


def read_slews(path):
    """The slews and, for each arc, its figures timed from the pins: a check's required
    time (setup as the period less it) for each clock and data slew, with and without
    derates; an output's arrival at its load for each clock slew."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no slew figures: {error}")
    slews = {}
    figures = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        if fields[0] in ("clock_slews", "data_slews"):
            values = numbers(" ".join(fields[1:]), where)
            if len(values) < 2 or values != sorted(set(values)) or values[0] < 0:
                fail(f"{where}: slews not rising: {line}")
            slews[fields[0]] = values
            continue
        if "clock_slews" not in slews or "data_slews" not in slews:
            fail(f"{where}: an arc before the slews")
        clocks, datas = len(slews["clock_slews"]), len(slews["data_slews"])
        if len(fields) < 4 or fields[1] not in CHECKS + ("clock",) or fields[2] not in EDGES:
            fail(f"{where}: line not understood: {line}")
        pin, kind, edge = fields[:3]
        if kind in CHECKS:
            if fields[3] not in STATES or len(fields) != 5 + clocks * datas:
                fail(f"{where}: line not understood: {line}")
            key, state, values = (pin, kind, edge), fields[3], numbers(" ".join(fields[5:]), where)
            table = [values[row * datas:(row + 1) * datas] for row in range(clocks)]
        else:
            if len(fields) != 6 + clocks or fields[4] not in ("min", "max"):
                fail(f"{where}: line not understood: {line}")
            key, state = (pin, kind, edge), "load"
            table = numbers(" ".join(fields[6:]), where)
            figures.setdefault(key, {})["arrival"] = table
            table = numbers(fields[5], where)[0]
        if state in figures.get(key, {}):
            fail(f"{where}: {' '.join(key)} {state} given twice")
        figures.setdefault(key, {})[state] = table
    for key, entry in figures.items():
        if key[1] in CHECKS and set(entry) != set(STATES):
            fail(f"{path}: {' '.join(key)} lacks its {'derated' if 'derated' not in entry else 'plain'} figures")
    if not figures:
        fail(f"{path} gives no arc")
    return slews, figures


def interpolate(index, values, point):
    if len(index) != len(values) or len(index) < 2:
        fail(f"a table of {len(values)} values on {len(index)} points")
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def bilinear(rows_index, columns_index, table, row, column):
    return interpolate(rows_index, [interpolate(columns_index, values, column) for values in table], row)


def text(values):
    return ", ".join(f"{value:.5f}" for value in values)


def rows(table):
    return '", \\\n          "'.join(text(row) for row in table)


def main():
    if len(sys.argv) != 5:
        fail("usage: view_arcs.py LIBERTY FIGURES EDGES SLEWS")
    liberty, figures_path, edges_path, slews_path = sys.argv[1:]
    edges = read_edges(edges_path)
    figures, clocks = read_figures(figures_path, edges)
    slews, sweep = read_slews(slews_path)
    clock_slews, data_slews = slews["clock_slews"], slews["data_slews"]
    missing = sorted(set(figures) - set(sweep)) + sorted(set(sweep) - set(figures))
    if missing:
        fail(f"{len(missing)} arcs have figures at the driving cells' slews or over the slews, not both, "
             f"first {' '.join(missing[0])}")
    try:
        with open(liberty) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no Liberty: {error}")
    if any(MARK in line for line in lines[:30]):
        fail(f"{liberty} was rewritten before")

    # write_timing_model gives check arcs as scalars and clock-to-output arcs as tables
    # over the load. Each arc takes its figure at the slews that the constraints'
    # driving cells give at the pins, and becomes a table over the slews as well, moved
    # from there as the figures timed from the pins move.
    used = set()
    changes = {"setup": [], "hold": [], "clock": []}
    moves = {"setup": [], "hold": [], "clock": []}
    derates = {"setup": [], "hold": []}
    kept = []
    out = []
    pin = None
    capacitance = 0.0
    kind = None
    edge_name = None
    index = None
    loads = None
    templates = False
    for number, line in enumerate(lines):
        if re.match(r"\s*lu_table_template\s*\(", line) and not templates:
            templates = True
            out += [
                f"  lu_table_template({CHECK_TEMPLATE}) {{",
                "    variable_1 : related_pin_transition;",
                "    variable_2 : constrained_pin_transition;",
                f'    index_1("{text(clock_slews)}");',
                f'    index_2("{text(data_slews)}");',
                "  }",
            ]
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin, capacitance, kind, edge_name = match.group(1), 0.0, None, None
            out.append(line)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", line)
        if match and pin is not None and kind is None:
            capacitance = float(match.group(1))
            out.append(line)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing = match.group(1)
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock"}.get(timing)
            if kind is None and re.match(r"(setup|hold|recovery|removal)_|falling_edge", timing):
                fail(f"{pin}: {timing} arc has no rule")
            edge_name = None
            out.append(line)
            continue
        match = re.match(r"(\s*)(rise|fall)_constraint\s*\(\s*(\w+)\s*\)(.*)$", line)
        if match and kind in CHECKS:
            if match.group(3) != "scalar":
                fail(f"{pin}: {kind} {match.group(2)}_constraint is a table, not a scalar")
            edge_name = match.group(2)
            indent = match.group(1)
            out += [f"{indent}{edge_name}_constraint({CHECK_TEMPLATE}){match.group(4)}",
                    f'{indent}  index_1("{text(clock_slews)}");',
                    f'{indent}  index_2("{text(data_slews)}");']
            continue
        match = re.match(r"(\s*)cell_(rise|fall)\s*\(\s*(\w+)\s*\)(.*)$", line)
        if match and kind == "clock":
            edge_name, index = match.group(2), None
            out.append(f"{match.group(1)}cell_{edge_name}({CLOCK_TEMPLATE}){match.group(4)}")
            continue
        if re.match(r"\s*(rise|fall)_transition\s*\(", line):
            edge_name = None
            out.append(line)
            continue
        match = re.match(r'(\s*)index_1\s*\(\s*"([^"]*)"\s*\)', line)
        if match and kind == "clock" and edge_name is not None:
            index = numbers(match.group(2), f"{pin} {edge_name} index")
            loads = loads or index
            out += [f'{match.group(1)}index_1("{text(clock_slews)}");',
                    f'{match.group(1)}index_2("{text(index)}");']
            continue
        match = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$', line)
        if not match or kind is None or edge_name is None:
            out.append(line)
            continue
        key = (pin, kind, edge_name)
        if key not in figures:
            fail(f"no figure for {pin} {kind} {edge_name}")
        values = numbers(match.group(2), f"{pin} {kind} {edge_name}")
        target, other = figures[key]
        entry = sweep[key]
        if kind in CHECKS:
            if len(values) != 1:
                fail(f"{pin}: {kind} {edge_name}_constraint holds {len(values)} values")
            # The required time read short of flat timing on some hold arcs, so a hold
            # arc takes the more pessimistic of it and write_timing_model's figure with
            # the derates' share. An input under a path delay rather than the period (the
            # top's resets) keeps the latter, whatever the slews.
            relative = values[0] + target - other
            if abs(target - relative) > LIMIT:
                kept.append(pin)
                change = relative - values[0]
            elif kind == "hold":
                change = max(target, relative) - values[0]
            else:
                change = target - values[0]
            derates[kind].append(abs(target - other))
            clock = clocks[key]
            setup = kind == "setup"
            at = bilinear(clock_slews, data_slews, entry["derated"],
                          edge(edges, clock, "slew", "min" if setup else "max"),
                          edge(edges, pin, "slew", "max" if setup else "min", edge_name))
            slopes = [[0.0 if pin in kept else value - at for value in row] for row in entry["derated"]]
            table = [[values[0] + change + slope for slope in row] for row in slopes]
            slopes = [slope for row in slopes for slope in row]
        else:
            if index is None:
                fail(f"{pin}: clock-to-output {edge_name} table has no index")
            if len(entry["arrival"]) != len(clock_slews):
                fail(f"{pin} clock {edge_name}: {len(entry['arrival'])} arrivals for {len(clock_slews)} clock slews")
            clock, side = clocks[key]
            change = target - interpolate(index, values, other + capacitance)
            at = interpolate(clock_slews, entry["arrival"], edge(edges, clock, "slew", side))
            table = [[value + change + arrival - at for value in values] for arrival in entry["arrival"]]
            slopes = [arrival - at for arrival in entry["arrival"]]
        if abs(change) > (LIMIT if kind in CHECKS else 2.5 * LIMIT):
            fail(f"{pin} {kind} {edge_name}: the figure {target:.2f} ps lies {change:.1f} ps from the arc")
        changes[kind].append(change)
        moves[kind] += slopes
        out.append(f"{match.group(1)}{rows(table)}{match.group(3)}")
        used.add(key)
        edge_name = None
    unused = sorted(set(figures) - used)
    if unused:
        fail(f"{len(unused)} figures name no arc of {liberty}, first {' '.join(unused[0])}")
    if not templates:
        fail(f"{liberty} has no table template to put the slews' templates beside")
    if loads is None:
        fail(f"{liberty} has no clock-to-output table")
    index_at = out.index(f"  lu_table_template({CHECK_TEMPLATE}) {{")
    out[index_at:index_at] = [
        f"  lu_table_template({CLOCK_TEMPLATE}) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{text(clock_slews)}");',
        f'    index_2("{text(loads)}");',
        "  }",
    ]

    def span(values, unit="ps"):
        return f"{min(values):+.1f} to {max(values):+.1f} {unit}" if values else "none"

    view = ["   along the earliest path, since this view serves hold: time setup with the slow view."] \
        if "fast" in os.path.basename(liberty) else ["   along the latest path."]
    comment = [
        f"/* {MARK} from {os.path.basename(figures_path)} and {os.path.basename(slews_path)},",
        "   as flow/views.tcl timed the level: each setup and hold constraint is the required",
        "   time at its input with the level's early and late derates, which no derate of the",
        "   level above reaches, or for hold write_timing_model's figure with the derates' share",
        "   where that is larger. Both leave out the constraints' driving cells in front of this",
        "   view's pins, which the level above times. Each clock-to-output table is moved to the",
        "   arrival at the load of the constraints without derates, since the level above",
        "   derates it,",
    ] + view + [
        "   These figures hold at the slews that the driving cells give at the pins; each arc is",
        "   a table over the clock's slew at its pin and the data's at the input",
        f"   ({text(clock_slews)} and {text(data_slews)} ps),",
        "   moved from there as the level's timing from the pins moves with them.",
        f"   Setup moved {span(changes['setup'])} (derates {span(derates['setup'])}), hold {span(changes['hold'])}",
        f"   (derates {span(derates['hold'])}), clock-to-output {span(changes['clock'])}; over the",
        f"   slews setup {span(moves['setup'])}, hold {span(moves['hold'])}, clock-to-output {span(moves['clock'])}.",
    ]
    if kept:
        comment.append(f"   Under a path delay, write_timing_model's figure with the derates' share at every slew: "
                       f"{' '.join(sorted(set(kept)))}.")
    comment[-1] += " */"
    temporary = f"{liberty}.{os.getpid()}.new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(comment + out) + "\n")
    os.replace(temporary, liberty)
    print(f"{liberty}: setup {span(changes['setup'])}, hold {span(changes['hold'])}, "
          f"clock-to-output {span(changes['clock'])} over {len(used)} arcs"
          + (f", {len(kept)} under a path delay" if kept else "")
          + f"; over the slews setup {span(moves['setup'])}, hold {span(moves['hold'])}, "
          f"clock-to-output {span(moves['clock'])}")


main()
