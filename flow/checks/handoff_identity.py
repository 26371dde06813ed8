import hashlib
import os
import re
import sys

HEADER = "\t".join(["file", "bytes", "sha256", "commit", "what"])
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]


class Unusable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder, level):
    path = os.path.join(folder, level, "MANIFEST.txt")
    if not os.path.exists(path):
        raise Unusable(f"no manifest {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    problems = [line for line in lines if line.startswith("problem: ")]
    if problems:
        raise Unusable(f"{path} lists {len(problems)} problems, first: {problems[0][len('problem: '):]}")
    if HEADER not in lines:
        raise Unusable(f"{path}: no file table")
    start = lines.index(HEADER)
    rows = {}
    for number, line in enumerate(lines[start + 1:], start + 2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise Unusable(f"{path}:{number}: row not understood")
        rows[fields[0]] = fields[2]
    return path, rows


# The hand-off SDCs name the commit that wrote them in their comments, so they are
# compared without their comment lines.
def constraints(path):
    with open(path) as stream:
        return [line for line in stream.read().splitlines() if not line.lstrip().startswith("#")]


def compare(first, second, level):
    first_path, first_rows = read_manifest(first, level)
    second_path, second_rows = read_manifest(second, level)
    views = [".gds", ".lef", ".v"] + [f".{corner}.lib" for corner in CORNERS] + [f".{corner}.spef" for corner in CORNERS]
    sdcs = [f".{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
    failures = []
    judged = [level + suffix for suffix in views]
    for name in judged:
        for path, rows in ((first_path, first_rows), (second_path, second_rows)):
            if name not in rows:
                failures.append(f"{path} has no row for {name}")
    for name in judged + [level + suffix for suffix in sdcs if level + suffix in first_rows]:
        if name not in first_rows or name not in second_rows:
            if name.endswith(".sdc"):
                failures.append(f"{second_path} has no row for {name}")
            continue
        unusable = []
        for folder, rows in ((first, first_rows), (second, second_rows)):
            file = os.path.join(folder, level, name)
            if not os.path.exists(file):
                unusable.append(f"{file} is missing")
            elif sha256(file) != rows[name]:
                unusable.append(f"{file} does not match its manifest")
        failures += unusable
        if unusable:
            continue
        if name.endswith(".sdc"):
            same = constraints(os.path.join(first, level, name)) == constraints(os.path.join(second, level, name))
            verdict = "same constraints" if same else "DIFFERS"
        else:
            same = first_rows[name] == second_rows[name]
            verdict = "same" if same else "DIFFERS"
        print(f"{level:12s} {name:28s} {first_rows[name][:12]} {second_rows[name][:12]} {verdict}")
        if not same:
            failures.append(f"{os.path.join(second, level, name)} differs from {os.path.join(first, level, name)}")
    return failures


def main():
    if len(sys.argv) < 4:
        print("usage: handoff_identity.py FIRST_HANDOFF SECOND_HANDOFF PARTITION...")
        return 2
    first, second, levels = sys.argv[1], sys.argv[2], sys.argv[3:]
    failures = []
    for level in levels:
        try:
            failures += compare(first, second, level)
        except Unusable as error:
            failures.append(str(error))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: the GDS, LEF, netlist, Liberty and SPEF of {', '.join(levels)} in {second} are byte-identical"
          f" to those in {first}, and their SDCs alike but for comments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
