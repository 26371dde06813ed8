"""Write MANIFEST.txt of one level's hand-off folder: each file's name, size, sha256, the
commit and what it is. It fails, after writing, if a file is missing, if the level's
sign-off record is no PASS or was run on other files, or if a view is older than the
final database. Usage: handoff_manifest.py LEVEL FOLDER [PARTITION ...] (PARTITION for
the top: the partitions whose views it was built with, handed off beside it). The
sign-off records are read from SIGNOFF_DIR, by default the signoff folder of the build.
HANDOFF_LEVEL_DIR names another folder of the level's finished files, such as revision
2's top, and HANDOFF_RECORD the sign-off record of those files."""
import hashlib
import json
import os
import subprocess
import sys
import time

level, folder, partitions = sys.argv[1], sys.argv[2], sys.argv[3:]
build = os.path.dirname(os.path.dirname(folder.rstrip("/")))
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
sram = "fakeram_256x128"
problems = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def instances(netlist, cell):
    with open(netlist) as stream:
        return sum(1 for line in stream if line.lstrip().startswith(cell + " "))


commit = git("rev-parse", "HEAD").strip()
modified = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
if modified:
    commit += " (uncommitted changes)"

# (file, source, what it is); the notes on the SRAM model are added below
level_dir = os.environ.get("HANDOFF_LEVEL_DIR") or os.path.join(build, level)
views = os.path.join(level_dir, "views")
top = bool(partitions)
files = [(f"{level}.gds", f"{level_dir}/final.gds",
          "GDS" + (", merged with the partitions' GDS" if top else "")),
         (f"{level}.lef", f"{views}/{level}.lef", "LEF abstract"),
         (f"{level}.v", f"{level_dir}/final.v", "final netlist")]
for corner, name in corners.items():
    files.append((f"{level}.{corner}.lib", f"{views}/{level}.{corner}.lib",
                  f"Liberty {name}, written in func mode without driving cells"
                  + (f", with the partitions' {name} Liberty" if top else "")))
for corner, name in corners.items():
    files.append((f"{level}.{corner}.spef", f"{views}/{level}.{corner}.spef", f"SPEF {name}"))
for mode in ("func", "shift"):
    for corner, name in corners.items():
        files.append((f"{level}.{mode}.{corner}.sdc", f"constraints/{level}.{mode}.sdc and {level_dir}/final.odb",
                      f"SDC {mode} mode {name}: the signed-off constraints with the port budgets' reference edges"
                      f" as numbers for {name}, written by flow/handoff_sdc.tcl; it reads no other file"))

# the SRAMs that the views rest on: the level's own and the partitions'
own = instances(f"{level_dir}/final.v", sram)
inside = {name: instances(f"{build}/{name}/final.v", sram) for name in partitions}
counts = {name: instances(f"{level_dir}/final.v", name) for name in partitions}
total = own + sum(inside[name] * counts[name] for name in partitions)
model = f"rests on the typical-only {sram} model (TT Liberty only, 10% cell derate)"
if total:
    notes = {".lib": "; " + model, ".gds": f"; {sram} is an empty cell: the kit has no SRAM layout"}
    files = [(name, source, what + notes.get(os.path.splitext(name)[1], "")) for name, source, what in files]
    for index, (name, source, what) in enumerate(files):
        if name.endswith(".sdc") and os.path.exists(os.path.join(folder, name)):
            has_derate = sram in open(os.path.join(folder, name)).read()
            files[index] = (name, source, what + ("; sets the 10% derate of the typical-only SRAM model"
                                                   if has_derate and own else ""))
            if own and not has_derate:
                problems.append(f"{source} sets no derate on the {own} typical-only SRAMs")

# sign-off record: the verdict and the hashes of the files it was run on
record_path = (os.environ.get("HANDOFF_RECORD")
               or f"{os.environ.get('SIGNOFF_DIR') or build + '/signoff'}/{level}/report.json")
record = json.load(open(record_path)) if os.path.exists(record_path) else {}
checked = []
for path, digest in record.get("inputs", {}).items():
    here = path.replace("build/", build + "/", 1) if path.startswith("build/") else path
    if path.startswith(("build/", "constraints/")):
        checked.append(os.path.basename(path) if path.startswith("constraints/") else path)
        if sha256(here) != digest:
            problems.append(f"{path} differs from the file that {record_path} signed off")
database = os.path.relpath(f"{level_dir}/final.odb")
if record and database not in record.get("inputs", {}):
    problems.append(f"{record_path} was not run on {database}")
if record.get("verdict") != "PASS":
    problems.append(f"{record_path}: verdict {record.get('verdict', 'missing')}, not PASS")
odb_time = os.path.getmtime(f"{level_dir}/final.odb")
for name, source, what in files:
    if source.startswith(views) and os.path.getmtime(source) < odb_time:
        problems.append(f"{source} is older than {level_dir}/final.odb")
    written = os.path.join(folder, name)
    if name.endswith(".sdc") and os.path.exists(written) and os.path.getmtime(written) < odb_time:
        problems.append(f"{written} is older than {level_dir}/final.odb")

rows = []
for name, source, what in files:
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        problems.append(f"{path} is missing")
        continue
    rows.append([name, str(os.path.getsize(path)), sha256(path), commit, f"{what} (from {source})"])

spefs = {row[2] for row in rows if row[0].endswith(".spef")}
lines = [f"# Hand-off of {level}, routed, filled and signed off",
         f"level: {level}"
         + (f", from {level_dir}" if os.path.normpath(level_dir) != os.path.normpath(os.path.join(build, level)) else ""),
         f"commit: {commit}, HEAD when handed off" + ("; modified: " + ", ".join(modified) if modified else ""),
         f"written: {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())} by make handoff (flow/handoff.mk)",
         f"sign-off: {record_path}, verdict {record.get('verdict', 'missing')}, run on these files, which are unchanged: "
         + ", ".join(checked),
         f"SRAMs: {own} {sram} in this level"
         + "".join(f", {inside[n]} in each of the {counts[n]} {n}" for n in partitions if inside[n])
         + (f"; the Liberty {model}, an estimate at SS and FF" if total else "; no view rests on an SRAM model")]
if len(spefs) == 1:
    lines.append("SPEF: ASAP7 has one set of extraction rules, so one extraction serves the three corners (same sha256)")
if top:
    lines.append("partitions: the top's views and GDS were built with the partitions' views in "
                 f"{build}/{level}/blocks, the same files as in " + ", ".join(f"../{n}" for n in partitions)
                 + "; to time the top read their LEF and Liberty of the corner, or for flat timing their netlists and SPEFs")
    for name in partitions:
        for block_file, handed in ((".lef", ".lef"), (".lib", ".slow.lib"), (".typical.lib", ".typical.lib"),
                                   (".fast.lib", ".fast.lib")):
            used = f"{build}/{level}/blocks/{name}/{name}{block_file}"
            given = f"{os.path.dirname(folder.rstrip('/'))}/{name}/{name}{handed}"
            same = os.path.exists(used) and os.path.exists(given) and sha256(used) == sha256(given)
            lines.append(f"  {used} {'is' if same else 'DIFFERS FROM'} ../{name}/{name}{handed}")
            if not same:
                problems.append(f"{used} differs from {given}")
lines += [f"problem: {problem}" for problem in problems]
lines += ["", "\t".join(["file", "bytes", "sha256", "commit", "what"])]
lines += ["\t".join(row) for row in rows]
with open(os.path.join(folder, "MANIFEST.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
if problems:
    sys.exit(f"hand-off of {level} FAILED: " + "; ".join(problems))
