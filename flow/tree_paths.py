import os
import re
import sys

MARK = "clock tree paths rewritten by flow/tree_paths.py"
EDGES = ("rise", "fall")
SIDES = ("min", "max")


def fail(message):
    print(f"tree_paths: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(path):
    figures = {}
    counts = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no figures: {error}")
    header = " ".join(line for line in lines if line.startswith("#"))
    derated = "with the early and late derates" in header
    if not derated and "without derates" not in header:
        fail(f"{path} does not say whether its figures are derated")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 3 and fields[1] == "registers" and fields[2].isdigit():
            counts[fields[0]] = int(fields[2])
            continue
        if len(fields) != 5 or fields[1] not in EDGES or fields[2] not in SIDES:
            fail(f"{path}:{number}: line not understood: {line}")
        try:
            value = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: no number: {fields[3]}")
        figures.setdefault(fields[0], {})[(fields[1], fields[2])] = (value, fields[4])
    if not figures:
        fail(f"{path} gives no clock tree path")
    for pin, values in figures.items():
        missing = [f"{edge} {side}" for edge in EDGES for side in SIDES if (edge, side) not in values]
        if missing:
            fail(f"{path} gives no {', '.join(missing)} figure for {pin}")
        if not counts.get(pin):
            fail(f"{path} counts no register for {pin}")
    return figures, counts, derated


# timing groups of the pins, each as the line range of its body
def clock_tree_groups(lines):
    groups = []
    pin = None
    pin_depth = None
    timing = None
    depth = 0
    for index, line in enumerate(lines):
        code = line.split("/*")[0]
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', code)
        if match and pin is None:
            pin, pin_depth = match.group(1), depth
        elif pin is not None and timing is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", code):
            timing = {"pin": pin, "start": index, "depth": depth}
        depth += code.count("{") - code.count("}")
        if timing is not None and depth == timing["depth"]:
            timing["end"] = index
            groups.append(timing)
            timing = None
        if pin is not None and depth == pin_depth:
            pin = None
    if depth != 0:
        fail("braces do not balance")
    found = []
    for group in groups:
        body = "\n".join(lines[group["start"]:group["end"] + 1])
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        sense = re.search(r"timing_sense\s*:\s*(\w+)\s*;", body)
        group["side"] = kind.group(1)[:3]
        group["sense"] = sense.group(1) if sense else "positive_unate"
        found.append(group)
    return found


def rewrite(lines, group, figures):
    old = {}
    key = None
    for index in range(group["start"], group["end"] + 1):
        match = re.match(r"\s*cell_(rise|fall)\s*\(\s*(\w+)\s*\)", lines[index])
        if match:
            if match.group(2) != "scalar":
                fail(f"{group['pin']}: {group['side']}_clock_tree_path {match.group(1)} is a table, not a scalar")
            key = match.group(1)
            continue
        match = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$', lines[index])
        if match and key is not None:
            try:
                old[key] = float(match.group(2))
            except ValueError:
                fail(f"{group['pin']}: {group['side']}_clock_tree_path {key} value not understood: {match.group(2)}")
            value = figures[(key, group["side"])][0]
            lines[index] = f"{match.group(1)}{value:.5f}{match.group(3)}"
            key = None
    if set(old) != set(EDGES):
        fail(f"{group['pin']}: {group['side']}_clock_tree_path lacks a rise or fall value")
    return old


def main():
    if len(sys.argv) != 3:
        fail("usage: tree_paths.py LIBERTY FIGURES")
    liberty, figures_path = sys.argv[1], sys.argv[2]
    figures, counts, derated = read_figures(figures_path)
    try:
        with open(liberty) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no Liberty: {error}")
    if any(MARK in line for line in lines[:20]):
        fail(f"{liberty} was rewritten before")

    groups = clock_tree_groups(lines)
    pins = {group["pin"] for group in groups}
    if pins != set(figures):
        fail(f"clock tree paths in {liberty} on {sorted(pins) or 'no pin'}, figures for {sorted(figures)}")
    # A negative_unate group would be the tree to registers on the inverted clock, which the
    # figures do not measure.
    inverted = [group["pin"] for group in groups if group["sense"] != "positive_unate"]
    if inverted:
        fail(f"{liberty} has clock tree paths of an inverted clock on {sorted(set(inverted))}")
    originals = {}
    for group in groups:
        for edge, value in rewrite(lines, group, figures[group["pin"]]).items():
            originals[(group["pin"], edge, group["side"])] = value
    if len(originals) != 4 * len(figures):
        fail(f"{liberty} lacks a min or max clock tree path of {sorted(figures)}")

    was = "; ".join(
        f"{pin} rise {originals[(pin, 'rise', 'min')]:.1f}/{originals[(pin, 'rise', 'max')]:.1f}, "
        f"fall {originals[(pin, 'fall', 'min')]:.1f}/{originals[(pin, 'fall', 'max')]:.1f}"
        for pin in sorted(figures))
    now = "; ".join(
        f"{pin} rise {figures[pin][('rise', 'min')][0]:.1f}/{figures[pin][('rise', 'max')][0]:.1f}, "
        f"fall {figures[pin][('fall', 'min')][0]:.1f}/{figures[pin][('fall', 'max')][0]:.1f} ps "
        f"over {counts[pin]} registers"
        for pin in sorted(figures))
    comment = [
        f"/* {MARK} from {os.path.basename(figures_path)}, the earliest and",
        "   latest clock arrival at every register of the level, down into its partitions, as",
        f"   flow/views.tcl measured it {'with the early and late derates' if derated else 'without derates'}.",
        f"   write_timing_model gave {was} ps (min/max).",
        f"   Now {now}. */",
    ]
    temporary = f"{liberty}.{os.getpid()}.new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(comment + lines) + "\n")
    os.replace(temporary, liberty)
    print(f"{liberty}: {now}")


main()
