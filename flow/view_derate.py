import os
import re
import sys

MARK = "check arcs derated by flow/view_derate.py"
CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")


def fail(message):
    print(f"view_derate: {message}", file=sys.stderr)
    sys.exit(1)


def read_derates(path):
    derates = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no derates: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in CHECKS or fields[2] not in EDGES:
            fail(f"{path}:{number}: line not understood: {line}")
        try:
            value = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: no number: {fields[3]}")
        key = (fields[0], fields[1], fields[2])
        if key in derates:
            fail(f"{path}:{number}: {fields[0]} {fields[1]} {fields[2]} given twice")
        derates[key] = value
    if not derates:
        fail(f"{path} gives no derate")
    return derates


def main():
    if len(sys.argv) != 3:
        fail("usage: view_derate.py LIBERTY DERATES")
    liberty, derates_path = sys.argv[1], sys.argv[2]
    derates = read_derates(derates_path)
    try:
        with open(liberty) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"no Liberty: {error}")
    if any(MARK in line for line in lines[:20]):
        fail(f"{liberty} was derated before")

    # each check arc is a timing group of a pin with a scalar rise and fall constraint
    used = set()
    pin = None
    check = None
    edge = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
            check = None
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
            check = kind[:-len("_rising")] if kind in ("setup_rising", "hold_rising") else None
            if check is None and re.match(r"(setup|hold|recovery|removal)_", kind):
                fail(f"{pin}: check arc {kind} has no derate rule")
            continue
        match = re.match(r"\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)", line)
        if match and check is not None:
            if match.group(2) != "scalar":
                fail(f"{pin}: {check} {match.group(1)}_constraint is a table, not a scalar")
            edge = match.group(1)
            continue
        match = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$', line)
        if match and check is not None and edge is not None:
            key = (pin, check, edge)
            if key not in derates:
                fail(f"no derate for {pin} {check} {edge}")
            try:
                value = float(match.group(2))
            except ValueError:
                fail(f"{pin}: {check} {edge}_constraint value not understood: {match.group(2)}")
            lines[index] = f"{match.group(1)}{value + derates[key]:.5f}{match.group(3)}"
            used.add(key)
            edge = None
    unused = sorted(set(derates) - used)
    if unused:
        fail(f"{len(unused)} derates name no check arc of {liberty}, first {' '.join(unused[0])}")

    added = [derates[key] for key in used]
    summary = {check: [derates[key] for key in used if key[1] == check] for check in CHECKS}
    spans = ", ".join(
        f"{check} {min(values):.1f} to {max(values):.1f} ps over {len(values)} arcs"
        for check, values in summary.items() if values)
    comment = [
        f"/* {MARK} from {os.path.basename(derates_path)}: each setup and",
        "   hold constraint carries the slack that the level's early and late derates cost its",
        "   input in the same flow/views.tcl session, which write_timing_model leaves out and",
        "   no derate of the level above reaches. Delay arcs and clock tree paths are not",
        f"   changed here. Added: {spans}. */",
    ]
    temporary = f"{liberty}.{os.getpid()}.new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(comment + lines) + "\n")
    os.replace(temporary, liberty)
    print(f"{liberty}: {len(added)} check arcs derated, {spans}")


main()
