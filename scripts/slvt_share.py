#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py : SLVT share of a level's standard cells
# -----------------------------------------------------------------------------

"""SLVT share of the standard cells in a netlist or database.

Cells are counted by instance, whatever their size. Macros, partitions and the
physical-only cells (tap, filler, decap) are left out, so the figure matches
the synthesis report's. Each file is judged alone against the specification's
35%; the partitions are not weighted into the top's figure.
"""

import argparse
import os
import re
import subprocess
import sys

SLVT_LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")

# OpenROAD's Python runs this file again with --dump and prints one master
# name a line
DUMP_MARK = "ZSA-MASTER "


def dump(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    for inst in database.getChip().getBlock().getInsts():
        print(DUMP_MARK + inst.getMaster().getName())


def masters_of(path):
    if path.endswith(".odb"):
        result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--dump", path],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"openroad could not read {path}: {result.stderr[-500:]}")
        return [line[len(DUMP_MARK):] for line in result.stdout.splitlines() if line.startswith(DUMP_MARK)]
    masters = []
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="netlist (.v) or database (.odb)")
    args = parser.parse_args()

    failed = 0
    width = max(len(path) for path in args.files)
    print(f"{'file':{width}s} {'cells':>8s} {'LVT':>8s} {'RVT':>8s} {'SLVT':>8s} {'SLVT %':>7s}")
    for path in args.files:
        try:
            if not os.path.exists(path):
                raise RuntimeError(f"no file {path}")
            counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
            others = set()
            for master in masters_of(path):
                if PHYSICAL.match(master):
                    continue
                match = FLAVOUR.search(master)
                if match:
                    counts[match.group(1)] += 1
                else:
                    others.add(master)
            cells = sum(counts.values())
            if cells == 0:
                raise RuntimeError(f"no standard cells found in {path}")
        except RuntimeError as error:
            print(f"slvt_share: FAIL: {error}")
            failed += 1
            continue
        share = 100.0 * counts["SL"] / cells
        print(f"{path:{width}s} {cells:8d} {counts['L']:8d} {counts['R']:8d} {counts['SL']:8d} {share:7.1f}")
        if others:
            print(f"  not counted: {', '.join(sorted(others))}")
        if share > SLVT_LIMIT_PCT:
            print(f"slvt_share: FAIL: {path} has {share:.1f}% SLVT, over {SLVT_LIMIT_PCT:.0f}%")
            failed += 1

    if failed:
        print(f"slvt_share: FAIL ({failed} of {len(args.files)} files)")
        return 1
    print(f"slvt_share: PASS (limit {SLVT_LIMIT_PCT:.0f}%)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--dump":
        dump(sys.argv[2])
        sys.exit(0)
    sys.exit(main())
