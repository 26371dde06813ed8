import os
import re
import sys

MARK = "check arcs derated by flow/view_derate.py"
CHECKS = ("setup", "hold")
KINDS = CHECKS + ("early",)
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
        if len(fields) != 4 or fields[1] not in KINDS or fields[2] not in EDGES:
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

    # each check arc is a timing group of a pin with a scalar rise and fall constraint;
    # with early figures, each clock-to-output arc a table of delays
    early = any(key[1] == "early" for key in derates)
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
            if kind == "rising_edge" and early:
                check = "early"
            if check is None and re.match(r"(setup|hold|recovery|removal)_", kind):
                fail(f"{pin}: check arc {kind} has no derate rule")
            if check is None and kind == "falling_edge" and early:
                fail(f"{pin}: falling_edge arc has no early figure")
            edge = None
            continue
        match = re.match(r"\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)", line)
        if match and check in CHECKS:
            if match.group(2) != "scalar":
                fail(f"{pin}: {check} {match.group(1)}_constraint is a table, not a scalar")
            edge = match.group(1)
            continue
        match = re.match(r"\s*cell_(rise|fall)\s*\(\s*(\w+)\s*\)", line)
        if match and check == "early":
            edge = match.group(1)
            continue
        match = re.match(r"\s*(rise|fall)_transition\s*\(", line)
        if match:
            edge = None
            continue
        match = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$', line)
        if match and check is not None and edge is not None:
            key = (pin, check, edge)
            if key not in derates:
                fail(f"no {'early figure' if check == 'early' else 'derate'} for {pin} {check} {edge}")
            try:
                values = [float(value) for value in match.group(2).split(",")]
            except ValueError:
                fail(f"{pin}: {check} {edge} values not understood: {match.group(2)}")
            if check != "early" and len(values) != 1:
                fail(f"{pin}: {check} {edge}_constraint holds {len(values)} values")
            sign = -1.0 if check == "early" else 1.0
            text = ", ".join(f"{value + sign * derates[key]:.5f}" for value in values)
            lines[index] = f"{match.group(1)}{text}{match.group(3)}"
            used.add(key)
            edge = None
    unused = sorted(set(derates) - used)
    if unused:
        fail(f"{len(unused)} derates name no check arc of {liberty}, first {' '.join(unused[0])}")

    added = [derates[key] for key in used]
    summary = {kind: [derates[key] for key in used if key[1] == kind] for kind in KINDS}
    spans = ", ".join(
        f"{'clock-to-output' if kind == 'early' else kind} {min(values):.1f} to {max(values):.1f} ps "
        f"over {len(values)} {'tables' if kind == 'early' else 'arcs'}"
        for kind, values in summary.items() if values)
    comment = [
        f"/* {MARK} from {os.path.basename(derates_path)}: each setup and",
        "   hold constraint carries what the level's early and late derates move the required",
        "   time at its input in the same flow/views.tcl session, which write_timing_model",
        "   leaves out and no derate of the level above reaches. The level above derates the",
        "   delay arcs, which carry no derate here. Added: "
        + ", ".join(part for part in spans.split(", ") if not part.startswith("clock-to-output")) + ".",
    ]
    if early:
        comment += [
            "   This is a hold view: each clock-to-output table is lowered to the earliest path",
            "   at the load of the constraints, as timed without derates, where write_timing_model",
            "   writes the latest. Time setup with the slow view. Lowered: "
            + next(part for part in spans.split(", ") if part.startswith("clock-to-output")) + ".",
        ]
    comment[-1] += " */"
    temporary = f"{liberty}.{os.getpid()}.new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(comment + lines) + "\n")
    os.replace(temporary, liberty)
    print(f"{liberty}: {len(added)} arcs changed, {spans}")


main()
