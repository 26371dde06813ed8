"""Writes revision 2's design.json: the patched copy's design.json with its source,
bench and model paths pointing into the copy.

    python3 flow/round_even/design.py PATCHED_DESIGN_JSON COPY_DIR > design.json
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design.py PATCHED_DESIGN_JSON COPY_DIR")
    path, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as stream:
        design = json.load(stream)

    def moved(name):
        if not name.startswith(("rtl/", "model/", "tb/")):
            sys.exit(f"design.py: {name} lies outside rtl/, model/ and tb/")
        return f"{copy}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
