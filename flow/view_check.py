import re
import sys

# The view's clock tree path must lie this close to the measured register arrivals, and
# its setup and clock-to-output arcs this close to the timing of the database.
TREE_TOLERANCE = 10.0
ARC_TOLERANCE = 10.0

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+|\\\n)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
""", re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.children = []


def fail(message):
    print(f"VIEW-ERROR {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"Liberty not understood near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1]
        found.append((kind, value))
    return found


def parse(text):
    items = tokens(text)
    root = Group("root", [])
    stack = [root]
    index = 0

    def take(kind=None, value=None):
        nonlocal index
        while items[index][0] == "newline":
            index += 1
        token = items[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"Liberty not understood at token {index}: {token[1]!r}")
        index += 1
        return token

    try:
        while True:
            while index < len(items) and items[index][0] == "newline":
                index += 1
            if index >= len(items):
                break
            kind, value = take()
            if kind == "punct" and value == "}":
                stack.pop()
                if not stack:
                    fail("Liberty closes more groups than it opens")
                continue
            if kind not in ("word", "string"):
                fail(f"Liberty not understood at {value!r}")
            name = value
            _, mark = take("punct")
            if mark == ":":
                parts = []
                while items[index][0] not in ("newline",) and items[index][1] != ";":
                    parts.append(items[index][1])
                    index += 1
                if items[index][1] == ";":
                    index += 1
                stack[-1].attributes[name] = " ".join(parts)
            elif mark == "(":
                args = []
                while True:
                    kind, value = take()
                    if value == ")":
                        break
                    if value != ",":
                        args.append(value)
                while index < len(items) and items[index][0] == "newline":
                    index += 1
                if index < len(items) and items[index][1] == "{":
                    index += 1
                    group = Group(name, args)
                    stack[-1].children.append(group)
                    stack.append(group)
                else:
                    if index < len(items) and items[index][1] == ";":
                        index += 1
                    stack[-1].complex.append((name, args))
            else:
                fail(f"Liberty not understood after {name!r}")
    except IndexError:
        fail("Liberty ends inside a group or statement")
    if len(stack) != 1:
        fail("Liberty ends inside a group")
    return root


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{what}: values not understood: {text!r}")


def table(group, what):
    values = [args for name, args in group.complex if name == "values"]
    if len(values) != 1:
        fail(f"{what}: no values")
    data = numbers(" ".join(values[0]), what)
    index = [args for name, args in group.complex if name == "index_1"]
    axis = numbers(" ".join(index[0]), what) if index else []
    if group.args and group.args[0] == "scalar":
        if len(data) != 1:
            fail(f"{what}: a scalar with {len(data)} values")
        return [], data
    if not axis or len(axis) != len(data):
        fail(f"{what}: a table that is not one-dimensional")
    return axis, data


def at(axis, data, point):
    if not axis:
        return data[0]
    if len(axis) == 1:
        return data[0]
    low = 0
    while low < len(axis) - 2 and point > axis[low + 1]:
        low += 1
    span = axis[low + 1] - axis[low]
    return data[low] + (data[low + 1] - data[low]) * (point - axis[low]) / span


def cell_pins(library):
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{len(cells)} cells in the Liberty, one expected")
    pins = {}

    def collect(group):
        for child in group.children:
            if child.kind == "pin":
                for name in child.args:
                    pins[name] = child
            elif child.kind == "bus":
                collect(child)
    collect(cells[0])
    return cells[0].args[0], pins


def arcs(pins, name, types, related, what):
    if name not in pins:
        fail(f"{what}: no pin {name} in the view")
    found = [group for group in pins[name].children if group.kind == "timing"
             and group.attributes.get("timing_type") in types
             and group.attributes.get("related_pin", related) == related]
    if not found:
        fail(f"{what}: no {' or '.join(types)} arc of {name} to {related} in the view")
    return found


def edge_values(group, kinds, what, point=0.0):
    values = {}
    for child in group.children:
        if child.kind in kinds:
            axis, data = table(child, f"{what} {child.kind}")
            values[child.kind] = at(axis, data, point)
    if set(values) != set(kinds):
        fail(f"{what}: lacks {', '.join(sorted(set(kinds) - set(values)))}")
    return values


def read_figures(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no figures: {error}")
    figures = {"tree": {}, "registers": {}, "setup": [], "output": [], "period": {}}
    for line in lines:
        fields = line.split()
        try:
            if fields[0] in ("level", "corner") and len(fields) == 2:
                figures[fields[0]] = fields[1]
            elif fields[0] == "load" and len(fields) == 2:
                figures["load"] = float(fields[1])
            elif fields[0] == "period" and len(fields) == 3:
                figures["period"][fields[1]] = float(fields[2])
            elif fields[0] == "registers" and len(fields) == 3:
                figures["registers"][fields[1]] = int(fields[2])
            elif fields[0] == "tree" and len(fields) == 6:
                figures["tree"][(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
            elif fields[0] in ("setup", "output") and len(fields) == 6:
                figures[fields[0]].append((fields[1], fields[2], fields[3], float(fields[4]), fields[5]))
            elif fields == ["end"]:
                figures["end"] = True
            else:
                fail(f"{path}: line not understood: {line}")
        except (ValueError, IndexError):
            fail(f"{path}: line not understood: {line}")
    for key in ("level", "corner", "load", "end"):
        if key not in figures:
            fail(f"{path} is incomplete, no {key}")
    if not figures["tree"] or not (figures["setup"] or figures["output"]):
        fail(f"{path} gives no clock tree or no arc")
    return figures


def main():
    if len(sys.argv) != 3:
        fail("usage: view_check.py LIBERTY FIGURES")
    liberty_path, figures_path = sys.argv[1:]
    figures = read_figures(figures_path)
    try:
        with open(liberty_path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"no view: {error}")
    root = parse(text)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{liberty_path} holds no library")
    cell, pins = cell_pins(libraries[0])
    if cell != figures["level"]:
        fail(f"the view is of {cell}, the figures of {figures['level']}")
    originals = {}
    for pin, rise_min, rise_max, fall_min, fall_max in re.findall(
            r"(\S+) rise ([-0-9.]+)/([-0-9.]+), fall ([-0-9.]+)/([-0-9.]+)",
            text.split("write_timing_model gave", 1)[1].split("(min/max)", 1)[0]
            if "write_timing_model gave" in text[:2000] else ""):
        originals[(pin, "rise", "min")] = float(rise_min)
        originals[(pin, "rise", "max")] = float(rise_max)
        originals[(pin, "fall", "min")] = float(fall_min)
        originals[(pin, "fall", "max")] = float(fall_max)

    rows = []
    clocks = sorted({key[0] for key in figures["tree"]})
    for clock in clocks:
        for side in ("min", "max"):
            group = arcs(pins, clock, [f"{side}_clock_tree_path"], clock, f"{clock} {side}_clock_tree_path")
            upright = [entry for entry in group if entry.attributes.get("timing_sense", "positive_unate") == "positive_unate"]
            if len(upright) != 1:
                fail(f"{clock}: {len(upright)} positive_unate {side}_clock_tree_path groups, one expected")
            values = edge_values(upright[0], ("cell_rise", "cell_fall"), f"{clock} {side}_clock_tree_path")
            for edge in ("rise", "fall"):
                if (clock, edge, side) not in figures["tree"]:
                    fail(f"no measured {edge} {side} arrival of {clock}")
                timed, sink = figures["tree"][(clock, edge, side)]
                before = originals.get((clock, edge, side))
                rows.append((f"clock tree {side}, {edge}", clock, values[f"cell_{edge}"], timed,
                             TREE_TOLERANCE, "-" if before is None else f"{before:.1f}", sink))
    for bus, name, clock, timed, endpoint in figures["setup"]:
        groups = arcs(pins, name, ["setup_rising"], clock, f"{bus} setup")
        value = max(max(edge_values(group, ("rise_constraint", "fall_constraint"), f"{name} setup").values())
                    for group in groups)
        rows.append((f"{bus} setup", name, value, timed, ARC_TOLERANCE, "", endpoint))
    # An STA counts the output pin's own capacitance into the load that it looks the arc up at.
    for bus, name, clock, timed, startpoint in figures["output"]:
        groups = arcs(pins, name, ["rising_edge"], clock, f"{bus} clock to output")
        own = numbers(pins[name].attributes.get("capacitance", "0"), f"{name} capacitance")
        if len(own) != 1:
            fail(f"{name}: capacitance not understood")
        value = max(max(edge_values(group, ("cell_rise", "cell_fall"), f"{name} clock to output",
                                    figures["load"] + own[0]).values()) for group in groups)
        rows.append((f"{bus} clock to output", name, value, timed, ARC_TOLERANCE, "", startpoint))

    print(f"{figures['level']} at {figures['corner']}: {liberty_path} against the timing of the database, "
          f"ps, output load {figures['load']:g} fF and the pin's own")
    print(f"registers: {', '.join(f'{pin} {count}' for pin, count in sorted(figures['registers'].items()))}")
    print(f"{'figure':<26} {'pin':<18} {'view':>8} {'timed':>8} {'diff':>7}  {'openroad':>8}  {'':<7} sink or end")
    off = 0
    for label, name, value, timed, tolerance, before, where in rows:
        difference = value - timed
        verdict = "ok" if abs(difference) <= tolerance else "OFF"
        off += verdict == "OFF"
        print(f"{label:<26} {name:<18} {value:8.1f} {timed:8.1f} {difference:+7.1f}  {before:>8}  {verdict:<7} {where}")
    if off:
        print(f"VIEW-ERROR {off} figures of the view off the timing by more than the tolerance "
              f"({TREE_TOLERANCE:g} ps clock tree, {ARC_TOLERANCE:g} ps arcs)")
        sys.exit(1)
    print(f"view check: {len(rows)} figures within tolerance")


main()
