#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bench_variant.py : design.json with one RTL file replaced
# -----------------------------------------------------------------------------

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bench_variant.py DESIGN_JSON FILE REPLACEMENT")
    design_path, original, replacement = sys.argv[1:]
    with open(design_path) as stream:
        design = json.load(stream)

    if original not in design["files"]:
        sys.exit(f"bench_variant.py: {original} is not among the files of {design_path}")
    design["files"] = [replacement if name == original else name for name in design["files"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
