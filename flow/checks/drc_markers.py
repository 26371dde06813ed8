"""Usage: drc_markers.py SIGNOFF_FOLDER [PLACES]. SIGNOFF_FOLDER is a sign-off run's
folder; PLACES comes from flow/checks/drc_places.tcl on the same level's final database."""
import collections
import json
import math
import os
import sys

BUCKET_UM = 5.0
CELL_LAYERS = {"WELL", "FIN", "GATE", "ACTIVE", "NSELECT", "PSELECT", "LVT", "SLVT", "SRAMVT", "GCUT",
               "LISD", "LIG", "SDT", "V0", "M1", "V1", "VT"}


def fail(message):
    print(f"drc_markers: FAIL: {message}")
    sys.exit(1)


def layer_of(rule):
    return rule.split(".")[0]


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if "drc" in report.get("not_run", []):
        fail(f"{path}: the drc check was not run")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict):
        fail(f"{path}: no drc check")
    figures = drc.get("figures", {})
    counts = {}
    for name in ("drc_violations", "drc_stock_markers"):
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
        if not isinstance(value, (int, float)):
            fail(f"{path}: no {name} figure in the drc check")
        counts[name] = int(value)
    judged = {item["name"][len("rule/"):] for item in drc.get("items", []) if item.get("name", "").startswith("rule/")}
    notes = [note for note in drc.get("notes", []) if "windows" in note]
    return report.get("name", "?"), judged, counts, notes


def read_markers(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        fail(f"no marker list {path}")
    markers = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if len(words) != 5:
                    raise ValueError
                box = tuple(float(word) for word in words[1:])
                if box[0] > box[2] or box[1] > box[3]:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: not 'RULE X0 Y0 X1 Y1': {line.rstrip()[:80]}")
            markers.append((words[0], box))
    return markers


def read_places(path):
    if not os.path.isfile(path):
        fail(f"no places file {path}")
    places = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if len(words) != 6 or words[0] not in ("partition", "macro", "grid"):
                    raise ValueError
                places.append((words[0], words[1], tuple(float(word) for word in words[2:])))
            except ValueError:
                fail(f"{path}:{number}: not 'CLASS NAME X0 Y0 X1 Y1': {line.rstrip()[:80]}")
    if not any(kind == "grid" for kind, _, _ in places):
        fail(f"{path}: no supply grid shapes")
    return places


def buckets(box):
    x0, y0, x1, y1 = (math.floor(value / BUCKET_UM) for value in box)
    return ((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))


def overlaps(a, b, slack=0.001):
    return a[0] <= b[2] + slack and b[0] <= a[2] + slack and a[1] <= b[3] + slack and b[1] <= a[3] + slack


def inside(a, b, slack=0.001):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def placer(places):
    """A function that names what one marker lies on."""
    grid = collections.defaultdict(list)
    for kind, name, box in places:
        if kind == "grid":
            for key in buckets(box):
                grid[key, name].append(box)
    blocks = [(kind, name, box) for kind, name, box in places if kind != "grid"]

    def place(rule, box):
        layer = layer_of(rule)
        block = next(((kind, name) for kind, name, outline in blocks if inside(box, outline)), None)
        if any(overlaps(box, shape) for key in buckets(box) for shape in grid.get((key, layer), ())):
            where = f" over {block[1]}" if block and block[0] == "partition" else ""
            return f"grid {layer}{where}"
        if block:
            return f"{block[0]} {block[1]}"
        return "top cells" if layer in CELL_LAYERS else "top signal wires"
    return place


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: drc_markers.py SIGNOFF_FOLDER [PLACES]")
        sys.exit(2)
    folder = sys.argv[1]
    name, judged, counts, notes = read_report(folder)
    markers = read_markers(folder)
    place = placer(read_places(sys.argv[2])) if len(sys.argv) == 3 else None

    by_rule = collections.Counter(rule for rule, _ in markers)
    judged_count = sum(count for rule, count in by_rule.items() if rule in judged)
    stock_count = len(markers) - judged_count
    if judged_count != counts["drc_violations"] or stock_count != counts["drc_stock_markers"]:
        fail(f"violations.txt holds {judged_count} judged and {stock_count} unjudged markers, "
             f"the report {counts['drc_violations']} and {counts['drc_stock_markers']}")

    print(f"{name}: {len(markers)} markers, {stock_count} unjudged in {len(set(by_rule) - judged)} rules, "
          f"{judged_count} judged in {len(judged & set(by_rule))} rules")
    for note in notes:
        print(f"  {note}")
    print()
    print(f"{'layer':8} {'rule':22} {'markers':>9}  judged")
    for rule in sorted(by_rule, key=lambda rule: (layer_of(rule), -by_rule[rule], rule)):
        print(f"{layer_of(rule):8} {rule:22} {by_rule[rule]:9d}  {'yes' if rule in judged else 'no'}")
    print(f"{'':8} {'total':22} {len(markers):9d}")

    if place:
        by_place = collections.Counter((place(rule, box), rule) for rule, box in markers)
        totals = collections.Counter()
        for (where, _), count in by_place.items():
            totals[where] += count
        print()
        print(f"{'lies on':28} {'rule':22} {'markers':>9}")
        for where in sorted(totals, key=lambda where: -totals[where]):
            for (at, rule), count in sorted(by_place.items(), key=lambda entry: -entry[1]):
                if at == where:
                    print(f"{where:28} {rule:22} {count:9d}")
            print(f"{where:28} {'all':22} {totals[where]:9d}")


main()
