#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_report.py : synthesized cell counts, area and Vt shares
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SLVT_LIMIT_PCT = 35.0


# The cell list of the whole design: the design hierarchy section of a
# hierarchical synthesis, or the only module of a flat one
def parse(path):
    modules = {}
    lists = {}
    section = None
    with open(path) as stream:
        for line in stream:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                section = header.group(1)
                continue
            cells = re.match(r"^\s+(\d+)\s+(\S+)\s+cells$", line)
            if cells and section and section != "design hierarchy":
                modules[section] = int(cells.group(1))
                continue
            entry = re.match(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|fakeram\w+)$", line)
            if entry and section:
                lists.setdefault(section, {})[entry.group(3)] = (int(entry.group(1)), float(entry.group(2)))
    if "design hierarchy" in lists:
        flat = lists["design hierarchy"]
    elif len(lists) == 1:
        flat = next(iter(lists.values()))
    else:
        sys.exit(f"cell_report: no cell list of the whole design in {path}")
    return modules, flat


# Flip-flops by the first instance of their RTL path, from a flat netlist
def flops_by_unit(netlist):
    units = {}
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"^\s*(?:DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+\s+\\?(\S+)", line)
            if match:
                name = match.group(1)
                unit = name.split(".")[0] if "." in name else "(own registers)"
                units[unit] = units.get(unit, 0) + 1
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="ORFS synth_stat.txt")
    parser.add_argument("--netlist", help="flat netlist, for flip-flops by unit")
    args = parser.parse_args()
    modules, flat = parse(args.stat)

    cells = sum(count for name, (count, _) in flat.items() if not name.startswith("fakeram"))
    macros = sum(count for name, (count, _) in flat.items() if name.startswith("fakeram"))
    area = sum(area for name, (_, area) in flat.items() if not name.startswith("fakeram"))
    buffers = sum(count for name, (count, _) in flat.items() if name.startswith("BUF"))
    flops = sum(count for name, (count, _) in flat.items() if re.match(r"(DFF|ASYNC_DFF|SDF)", name))
    flavours = {"L": 0, "R": 0, "SL": 0}
    for name, (count, _) in flat.items():
        suffix = re.search(r"_ASAP7_75t_(\w+)$", name)
        if suffix:
            flavours[suffix.group(1)] += count
    slvt_pct = 100.0 * flavours["SL"] / cells

    print(f"standard cells          {cells}")
    print(f"logic without buffers   {cells - buffers}")
    print(f"buffers                 {buffers}")
    print(f"flip-flops              {flops}")
    print(f"macros                  {macros}")
    print(f"standard-cell area um2  {area:.1f}")
    print(f"LVT / RVT / SLVT        {flavours['L']} / {flavours['R']} / {flavours['SL']}"
          f"  (SLVT {slvt_pct:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%)")

    by_module = {}
    for name, count in modules.items():
        base = name.split("$")[0].lstrip("\\")
        by_module[base] = by_module.get(base, 0) + count
    if len(by_module) > 1:
        print("cells by module (own cells, all instances)")
        for name, count in sorted(by_module.items(), key=lambda item: -item[1]):
            print(f"  {name:32s} {count:7d}")

    if args.netlist:
        print("flip-flops by unit")
        for name, count in sorted(flops_by_unit(args.netlist).items(), key=lambda item: -item[1]):
            print(f"  {name:32s} {count:7d}")

    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT is {slvt_pct:.1f}% of cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
