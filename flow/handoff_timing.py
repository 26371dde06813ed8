"""Worst port slacks of the hand-off views against those of the database.

handoff_timing.py compare LIMIT CASE DATABASE HANDOFF [CASE DATABASE HANDOFF ...]
    prints one row a case and check and fails if a pair differs by more than LIMIT ps,
    or if a file is missing, unparsed or short of a check.
handoff_timing.py change SDC SLACKS CHECK PS OUT
    writes a copy of SDC whose port delay line for the worst port of CHECK in SLACKS
    is PS larger, a bad input for compare.
"""
import fnmatch
import re
import sys

CHECKS = ["input_setup", "input_hold", "output_setup", "output_hold"]


def read_slacks(path):
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in CHECKS or words[0] in found:
                raise ValueError(f"{path} line {number} not understood: {line.rstrip()}")
            found[words[0]] = (None if words[1] == "none" else float(words[1]), words[2])
    missing = [check for check in CHECKS if check not in found]
    if missing:
        raise ValueError(f"{path} has no line for {', '.join(missing)}")
    return found


def compare(limit, cases):
    rows = []
    failed = []
    for case, database_path, handoff_path in cases:
        try:
            database = read_slacks(database_path)
            handoff = read_slacks(handoff_path)
        except (OSError, ValueError) as problem:
            failed.append(f"{case}: {problem}")
            continue
        for check in CHECKS:
            (reference, port), (given, given_port) = database[check], handoff[check]
            if reference is None or given is None:
                difference = None if reference is None and given is None else float("inf")
            else:
                difference = given - reference
            shown = lambda value: "none" if value is None else f"{value:.3f}"
            rows.append([case, check.replace("_", " "), shown(reference), shown(given),
                         "" if difference is None else f"{round(difference, 3) + 0.0:+.3f}", port])
            if difference is not None and abs(difference) > limit:
                failed.append(f"{case} {check}: {shown(given)} ps against {shown(reference)} ps")
    header = ["case", "check", "database", "hand-off", "difference", "worst port (database)"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if index in (0, 1, 5) else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    if failed:
        print(f"FAIL: {len(failed)} differences beyond {limit} ps or unreadable results")
        for problem in failed:
            print(f"  {problem}")
        return 1
    print(f"PASS: every worst port slack of the hand-off views within {limit} ps of the database's")
    return 0


def change(sdc, slacks, check, step, out):
    port = read_slacks(slacks)[check][1]
    command = "set_input_delay" if check.startswith("input") else "set_output_delay"
    side = "-max" if check.endswith("setup") else "-min"
    pattern = re.compile(rf"^({command} -clock \S+ {side} )(\S+)( \[get_ports (\{{[^{{}}]*\}}|\S+)\])$")
    lines = open(sdc).read().splitlines()
    chosen = None
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match and any(fnmatch.fnmatchcase(port, name.replace("[", "[[]"))
                         for name in match.group(4).strip("{}").split()):
            chosen = index
    if chosen is None:
        sys.exit(f"no {command} {side} line of {sdc} covers {port}")
    match = pattern.match(lines[chosen])
    lines[chosen] = f"{match.group(1)}{float(match.group(2)) + step:.3f}{match.group(3)}"
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{out}: {lines[chosen]}")


if __name__ == "__main__":
    if len(sys.argv) > 5 and sys.argv[1] == "compare" and len(sys.argv[3:]) % 3 == 0:
        arguments = sys.argv[3:]
        sys.exit(compare(float(sys.argv[2]), [arguments[index:index + 3] for index in range(0, len(arguments), 3)]))
    if len(sys.argv) == 7 and sys.argv[1] == "change":
        change(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6])
        sys.exit(0)
    sys.exit(__doc__)
