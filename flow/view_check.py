import re
import sys

# The view's clock tree path must lie this close to the measured register arrivals.
TREE_TOLERANCE = 10.0

# The view may give a port at most this much more slack than flat timing.
SLACK_TOLERANCE = 1.0

# exit status of a check that ran to its table and found the view off
OFF_STATUS = 3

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
    figures = {"tree": {}, "registers": {}}
    for line in lines:
        fields = line.split()
        try:
            if fields[0] in ("level", "corner") and len(fields) == 2:
                figures[fields[0]] = fields[1]
            elif fields[0] == "registers" and len(fields) == 3:
                figures["registers"][fields[1]] = int(fields[2])
            elif fields[0] == "tree" and len(fields) == 6:
                figures["tree"][(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
            elif fields == ["end"]:
                figures["end"] = True
            else:
                fail(f"{path}: line not understood: {line}")
        except (ValueError, IndexError):
            fail(f"{path}: line not understood: {line}")
    for key in ("level", "corner", "end"):
        if key not in figures:
            fail(f"{path} is incomplete, no {key}")
    if not figures["tree"]:
        fail(f"{path} gives no clock tree")
    return figures


def check_tree(liberty_path, figures_path):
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
                             "-" if before is None else f"{before:.1f}", sink))

    print(f"{figures['level']} at {figures['corner']}: clock tree paths of {liberty_path} against the register "
          f"arrivals of the database, ps")
    print(f"registers: {', '.join(f'{pin} {count}' for pin, count in sorted(figures['registers'].items()))}")
    print(f"{'figure':<26} {'pin':<18} {'view':>8} {'timed':>8} {'diff':>7}  {'openroad':>8}  {'':<7} sink")
    off = 0
    for label, name, value, timed, before, where in rows:
        difference = value - timed
        verdict = "ok" if abs(difference) <= TREE_TOLERANCE else "OFF"
        off += verdict == "OFF"
        print(f"{label:<26} {name:<18} {value:8.1f} {timed:8.1f} {difference:+7.1f}  {before:>8}  {verdict:<7} {where}")
    if off:
        print(f"VIEW-ERROR {off} clock tree figures of the view off the register arrivals by more than "
              f"{TREE_TOLERANCE:g} ps")
        sys.exit(OFF_STATUS)
    print(f"view check: {len(rows)} clock tree figures within {TREE_TOLERANCE:g} ps")


def read_slacks(path, kind):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no slack table: {error}")
    table = {"interfaces": [], "ports": {}, "worst": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        what = f"{path}:{number}: line not understood: {line}"
        if not fields or "end" in table:
            fail(what)
        if fields[0] == "slacks" and len(fields) == 6 and "head" not in table:
            table["head"] = fields[1:]
        elif fields[0] in ("source", "constraints") and len(fields) >= 2:
            table[fields[0]] = " ".join(fields[1:])
        elif fields[0] == "interface" and len(fields) >= 5 and fields[2] in ("in", "out") and fields[3].isdigit():
            table["interfaces"].append((fields[1], fields[2], int(fields[3]), " ".join(fields[4:])))
        elif fields[0] == "port" and len(fields) == 5 and fields[2] in ("in", "out"):
            key = (fields[1], fields[2], fields[3])
            if key in table["ports"]:
                fail(f"{path}:{number}: port {fields[3]} a second time")
            table["ports"][key] = slack_value(fields[4], what)
        elif fields[0] == "worst" and fields[2] in ("in", "out") and (
                len(fields) == 6 or (len(fields) == 4 and fields[3] == "none")):
            key = (fields[1], fields[2])
            if key in table["worst"]:
                fail(f"{path}:{number}: worst of {fields[1]} {fields[2]} a second time")
            table["worst"][key] = None if len(fields) == 4 else (fields[3], slack_value(fields[4], what), fields[5])
        elif fields == ["end"]:
            table["end"] = True
        else:
            fail(what)
    for key in ("head", "source", "constraints", "end"):
        if key not in table:
            fail(f"{path} is incomplete, no {key}")
    level, timing, mode, corner, check = table["head"]
    if timing != kind:
        fail(f"{path} holds {timing} slacks, {kind} slacks expected")
    if (mode, corner, check) not in (("func", "slow", "setup"), ("func", "fast", "hold"),
                                     ("shift", "slow", "setup"), ("shift", "fast", "hold")):
        fail(f"{path}: mode {mode}, corner {corner} and check {check} not understood")
    if not table["interfaces"]:
        fail(f"{path} names no interface")
    for name, direction, count, patterns in table["interfaces"]:
        if (name, direction) not in table["worst"]:
            fail(f"{path} gives no worst port of {name} {direction}")
    if set(table["worst"]) != {(name, direction) for name, direction, _, _ in table["interfaces"]}:
        fail(f"{path} gives a worst port of an interface that it does not name")
    for (name, direction), worst in table["worst"].items():
        ports = {port: slack for (bus, side, port), slack in table["ports"].items() if (bus, side) == (name, direction)}
        timed = [slack for slack in ports.values() if slack is not None]
        if worst is None:
            if timed:
                fail(f"{path}: {name} {direction} has slacks but no worst port")
            continue
        port, slack, _ = worst
        if ports.get(port) != slack:
            fail(f"{path}: worst port {port} of {name} {direction} has no slack {slack:.3f} in the table")
        if min(timed) < slack - 0.0005:
            fail(f"{path}: {name} {direction} has a port below its worst port {port}")
    return table


def slack_value(text, what):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(what)


# Functional interfaces must be timed in func mode and the scan chains in shift mode.
def required(name, mode):
    return (name == "scan") == (mode == "shift")


def check_slacks(pairs):
    rows = []
    missing = 0
    optimistic = 0
    for view_path, flat_path in pairs:
        view = read_slacks(view_path, "view")
        flat = read_slacks(flat_path, "flat")
        if view["head"][0] != flat["head"][0] or view["head"][2:] != flat["head"][2:]:
            fail(f"{view_path} and {flat_path} are not of one level, mode and corner")
        if view["interfaces"] != flat["interfaces"]:
            fail(f"{view_path} and {flat_path} do not name the same interfaces and ports")
        level, _, mode, corner, check = flat["head"]
        label = f"{'SS' if corner == 'slow' else 'FF'} {check}"
        for name, direction, _, _ in flat["interfaces"]:
            worst = flat["worst"][(name, direction)]
            view_worst = view["worst"][(name, direction)]
            if worst is None:
                if required(name, mode):
                    verdict = "MISSING"
                    missing += 1
                else:
                    verdict = "no path" if view_worst is None else "ok, no flat path"
                port, view_slack = ("-", None) if view_worst is None else view_worst[:2]
                rows.append((level, label, mode, name, direction, port, view_slack, None, verdict, "-"))
                continue
            port, slack, far = worst
            if (name, direction, port) not in view["ports"]:
                fail(f"{view_path}: no pin {port} of {name} {direction}")
            view_slack = view["ports"][(name, direction, port)]
            if view_slack is None or view_slack - slack > SLACK_TOLERANCE:
                verdict = "OPTIMISTIC"
                optimistic += 1
            else:
                verdict = "ok"
            rows.append((level, label, mode, name, direction, port, view_slack, slack, verdict, far))

    print("view against flat timing: slack in ps at the port of each interface with the worst flat slack, "
          "pessimism = flat - view")
    print(f"{'level':<11}{'check':<10}{'mode':<6}{'interface':<10}{'':<4}{'pin':<20}{'view':>9}{'flat':>9}"
          f"{'pessimism':>11}  {'verdict':<17}worst flat path, end of an input, start of an output")

    def figure(value):
        return "-" if value is None else f"{value:.1f}"
    for level, label, mode, name, direction, port, view_slack, slack, verdict, far in rows:
        pessimism = "-" if view_slack is None or slack is None else f"{slack - view_slack:+.1f}"
        print(f"{level:<11}{label:<10}{mode:<6}{name:<10}{direction:<4}{port:<20}{figure(view_slack):>9}"
              f"{figure(slack):>9}{pessimism:>11}  {verdict:<17}{far}")
    if optimistic:
        print(f"VIEW-ERROR {optimistic} ports with more slack in the view than in flat timing, "
              f"by more than {SLACK_TOLERANCE:g} ps")
    if missing:
        print(f"VIEW-ERROR {missing} interfaces without a constrained path in flat timing in their own mode")
    if optimistic or missing:
        sys.exit(OFF_STATUS)
    print(f"view check: {len(rows)} ports, no view more than {SLACK_TOLERANCE:g} ps above flat timing")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "tree":
        check_tree(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 4 and len(sys.argv) % 2 == 0 and sys.argv[1] == "slacks":
        check_slacks(list(zip(sys.argv[2::2], sys.argv[3::2])))
    else:
        fail("usage: view_check.py tree LIBERTY FIGURES, or view_check.py slacks VIEW FLAT [VIEW FLAT ...]")


main()
