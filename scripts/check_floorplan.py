#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan rules of a placed level
# -----------------------------------------------------------------------------

"""Floorplan and scan rules of a placed level."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION_TOLERANCE_PCT = 3.0
# Two partition halos of 1.08 um and one row pair for escapes and repeaters
CHANNEL_MIN_UM = 4.32
CHANNEL_LIMIT_UM = 12.0
DETAILED_STAGES = ("3_5_", "3_place", "4_", "5_", "6_")

# Pin sides by name pattern, first match wins
LEVELS = {
    "zsa_channel": {
        "utilization_pct": 54.0,
        "top_layer": "M5",
        "supply_layer": "M5",
        "chains": {f"scan_in[{k}]": "clk" for k in range(4)},
        "sides": [("link_*", "north"), ("*", "south")],
    },
    "zsa_header": {
        "utilization_pct": 52.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {f"scan_in[{k}]": "clk" for k in range(4)},
        "sides": [("*", "west")],
    },
    "chert_zsa": {
        "utilization_pct": None,
        "ratio": (1.55, 1.65),
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": {"scan_in[20]": "clk", "scan_in[21]": "clk", "scan_in[22]": "clk",
                   "scan_in[23]": "reg_clk"},
        "sides": [("core*", "north"), ("*", "south")],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# =============================================================================
# Database dump
# =============================================================================

# OpenROAD's Python (openroad -python) runs this file again with --dump and
# hands the measured layout back as one line of JSON.

def dump(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    unit = block.getDefUnits()

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    # The top's clock passes its trunk and a branch's delay buffers as well
    def clock_source(net):
        for _ in range(256):
            if net is None:
                return ""
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            driver = net.getFirstOutput()
            if driver is None:
                return ""
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif re.match(r"(BUF|INV|HB)", master):
                net = inst.findITerm("A").getNet()
            else:
                return ""
        return ""

    insts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        insts.append({
            "name": inst.getName(),
            "master": master.getName(),
            "type": master.getType(),
            "block": bool(master.isBlock()),
            "box": box(inst.getBBox()),
            "orient": inst.getOrient(),
            "placed": inst.getPlacementStatus(),
        })

    pins = []
    for bterm in block.getBTerms():
        layers = set()
        boxes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layers.add(shape.getTechLayer().getName())
                boxes.append(box(shape))
        pins.append({"name": bterm.getName(), "signal": bterm.getSigType(),
                     "direction": bterm.getIoType(), "layers": sorted(layers), "boxes": boxes})

    # Scan chains from each scan_in port, through the buffers that repair put
    # on any net of the chain and the top's lockup latches, from SI to QN to
    # the next SI. Hold repair at the top puts up to a dozen buffers in series
    # on one hop.
    def next_stage(net):
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for out in current.getBTerms():
                    if out.getIoType() == "OUTPUT" and out.getName().startswith("scan_out"):
                        return None, out.getName()
                for iterm in current.getITerms():
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    pin = iterm.getMTerm().getName()
                    if master.startswith("SDFH") and pin == "SI":
                        return inst, ""
                    if master.startswith("BUF") and pin == "A":
                        following.append(inst.findITerm("Y").getNet())
                    if master.startswith("DLL") and pin == "D":
                        following.append(inst.findITerm("Q").getNet())
            frontier = [item for item in following if item is not None]
        return None, ""

    chains = {}
    in_chain = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        flops = 0
        clocks = set()
        end = ""
        while net is not None and flops <= len(insts):
            inst, end = next_stage(net)
            if inst is None or inst.getName() in in_chain:
                break
            flops += 1
            in_chain.add(inst.getName())
            clocks.add(clock_source(inst.findITerm("CLK").getNet()))
            net = inst.findITerm("QN").getNet()
        chains[bterm.getName()] = {"flops": flops, "clocks": sorted(clocks), "end": end}

    scan_flops = [i["name"] for i in insts if i["master"].startswith("SDFH")]
    rows = [box(row.getBBox()) for row in block.getRows()]
    return {
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "insts": insts,
        "pins": pins,
        "rows": rows,
        "chains": chains,
        "scan_flops": len(scan_flops),
        "unchained": len([name for name in scan_flops if name not in in_chain]),
    }


# =============================================================================
# Geometry
# =============================================================================

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def union_area(boxes):
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    ys = sorted({y for b in boxes for y in (b[1], b[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def grow(b, x, y):
    return [b[0] - x, b[1] - y, b[2] + x, b[3] + y]


def side_of(pin_box, die):
    tolerance = 0.3
    if pin_box[3] >= die[3] - tolerance:
        return "north"
    if pin_box[1] <= die[1] + tolerance:
        return "south"
    if pin_box[0] <= die[0] + tolerance:
        return "west"
    if pin_box[2] >= die[2] - tolerance:
        return "east"
    return "inside"


# =============================================================================
# Flow settings
# =============================================================================

def settings(level):
    found = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as stream:
        for line in stream:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line.strip())
            if match:
                found[match.group(1)] = match.group(2).strip()
    return found


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failures = []

    def measure(self, label, value):
        print(f"  {label:44s} {value}")

    def require(self, ok, message):
        if not ok:
            self.failures.append(message)
            print(f"  FAIL: {message}")


def check(level, data, odb_name, report):
    rules = LEVELS[level]
    config = settings(level)
    die, core = data["die"], data["core"]
    insts = data["insts"]
    detailed = odb_name.startswith(DETAILED_STAGES)

    # Outline and utilization
    print("Outline")
    report.measure("die (um)", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
    report.measure("core (um)", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}")
    if rules.get("ratio"):
        low, high = rules["ratio"]
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        report.measure("aspect ratio", f"{ratio:.3f}")
        report.require(low <= ratio <= high, f"aspect ratio {ratio:.3f} is outside {low} to {high}")
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    macros = [i for i in insts if i["block"]]
    physical = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
    cells = [i for i in insts if not i["block"] and i["type"] not in physical]
    cell_area = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in cells)
    kept_out = [clip(grow(m["box"], halo_x, halo_y), core) for m in macros]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area(kept_out)
    utilization = 100.0 * cell_area / free_area
    report.measure("standard cells", len(cells))
    report.measure("standard-cell area (um2)", f"{cell_area:.1f}")
    report.measure("core less macros and halos (um2)", f"{free_area:.1f}")
    report.measure("utilization (%)", f"{utilization:.1f}")
    if rules["utilization_pct"] is not None:
        target = rules["utilization_pct"]
        report.require(abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
                       f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE_PCT} points of {target}%")

    # Macros
    print("Macros")
    for macro in sorted(macros, key=lambda m: (m["box"][0], m["box"][1])):
        report.measure(f"{macro['name']} ({macro['master']})",
                       f"{macro['orient']} at {macro['box'][0]:.3f} {macro['box'][1]:.3f} {macro['placed']}")
        report.require(macro["placed"] in ("FIRM", "LOCKED", "COVER"), f"macro {macro['name']} is not fixed")
        inside = core if level != "chert_zsa" else die
        report.require(macro["box"][0] >= inside[0] - 1e-6 and macro["box"][1] >= inside[1] - 1e-6
                       and macro["box"][2] <= inside[2] + 1e-6 and macro["box"][3] <= inside[3] + 1e-6,
                       f"macro {macro['name']} lies outside the core")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            report.require(not overlap(first["box"], second["box"]),
                           f"macros {first['name']} and {second['name']} overlap")

    # SRAM pin edges face the logic beside them: columns alternate MY, R0 from the west
    srams = [m for m in macros if m["master"].startswith("fakeram")]
    columns = sorted({round((m["box"][0] + m["box"][2]) / 2.0, 1) for m in srams})
    for sram in srams:
        column = columns.index(round((sram["box"][0] + sram["box"][2]) / 2.0, 1))
        expected = "MY" if column % 2 == 0 else "R0"
        report.require(sram["orient"] == expected,
                       f"SRAM {sram['name']} in column {column} is {sram['orient']}, not {expected}")
    for block in [m for m in macros if not m["master"].startswith("fakeram")]:
        report.require(block["orient"] == "R0", f"partition {block['name']} is {block['orient']}, not R0")
    report.measure("SRAM columns, west to east", len(columns))

    # Keep-outs: no row, and once legal no cell, inside a macro's halo
    halos = [grow(m["box"], halo_x - 1e-3, halo_y - 1e-3) for m in macros]
    rows_in = sum(1 for row in data["rows"] if any(overlap(row, h) for h in halos))
    report.measure("rows inside a macro halo", rows_in)
    report.require(rows_in == 0, f"{rows_in} rows lie inside a macro halo")
    if detailed:
        cells_in = [c["name"] for c in cells if any(overlap(c["box"], h) for h in halos)]
        report.measure("cells inside a macro halo", len(cells_in))
        report.require(not cells_in, f"{len(cells_in)} cells inside a macro halo, such as {cells_in[:3]}")
    else:
        report.measure("cells inside a macro halo", "not judged before detailed placement")

    # Pins
    print("Pins and layers")
    width = die[2] - die[0]
    misplaced = []
    top_index = LAYER_ORDER.index(rules["top_layer"])
    too_high = []
    for pin in data["pins"]:
        if pin["signal"] in ("POWER", "GROUND"):
            continue
        if not pin["boxes"]:
            misplaced.append(f"{pin['name']} (unplaced)")
            continue
        pin_box = pin["boxes"][0]
        side = side_of(pin_box, die)
        expected = next(edge for pattern, edge in rules["sides"] if fnmatch.fnmatchcase(pin["name"], pattern))
        centre = (pin_box[0] + pin_box[2]) / 2.0 - die[0]
        if side != expected:
            misplaced.append(f"{pin['name']} on {side}, not {expected}")
        elif level == "chert_zsa" and pin["name"].startswith("core"):
            quarter = int(pin["name"][4])
            if not quarter * width / 4 <= centre <= (quarter + 1) * width / 4:
                misplaced.append(f"{pin['name']} outside quarter {quarter}")
        elif level == "chert_zsa" and side == "south" and centre > width / 2:
            misplaced.append(f"{pin['name']} outside the south edge's west half")
        if any(LAYER_ORDER.index(layer) > top_index for layer in pin["layers"]):
            too_high.append(pin["name"])
    signal_pins = len([p for p in data["pins"] if p["signal"] not in ("POWER", "GROUND")])
    report.measure("signal pins", signal_pins)
    report.measure("signal pins off their edge", len(misplaced))
    report.require(not misplaced, f"pins off their edge: {misplaced[:5]}")
    report.require(not too_high, f"pins above {rules['top_layer']}: {too_high[:5]}")
    report.measure("MAX_ROUTING_LAYER", config.get("MAX_ROUTING_LAYER"))
    report.require(config.get("MAX_ROUTING_LAYER") == rules["top_layer"],
                   f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {rules['top_layer']}")
    supplies = [p for p in data["pins"] if p["signal"] in ("POWER", "GROUND")]
    supply_layers = sorted({layer for p in supplies for layer in p["layers"]})
    report.measure("supply pin layers", " ".join(supply_layers) or "none")
    report.require(supply_layers == [rules["supply_layer"]],
                   f"supply pins on {supply_layers}, not {rules['supply_layer']}")

    # Scan chains
    print("Scan chains")
    expected_chains = rules["chains"]
    for name, domain in sorted(expected_chains.items()):
        chain = data["chains"].get(name)
        if chain is None:
            report.require(False, f"no port {name}")
            continue
        report.measure(f"{name} -> {chain['end'] or 'open'}",
                       f"{chain['flops']} flops on {','.join(chain['clocks']) or 'no clock'}")
        report.require(chain["flops"] > 0 and chain["end"], f"chain from {name} is not stitched through to a scan_out")
        report.require(chain["clocks"] == [domain], f"chain from {name} is on {chain['clocks']}, not {domain} alone")
    stitched = sum(1 for name in expected_chains if data["chains"].get(name, {}).get("end"))
    report.measure("chains stitched", f"{stitched} of {len(expected_chains)}")
    report.measure("scan flops off every chain", data["unchained"])
    report.require(data["unchained"] == 0, f"{data['unchained']} scan flops are on no chain")

    # Channels between partitions
    if level == "chert_zsa":
        print("Channels between partitions")
        blocks = [m for m in macros if not m["master"].startswith("fakeram")]
        for index, first in enumerate(blocks):
            for second in blocks[index + 1:]:
                a, b = first["box"], second["box"]
                if a[1] < b[3] and b[1] < a[3]:
                    gap = max(b[0] - a[2], a[0] - b[2])
                    between = [min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3])]
                elif a[0] < b[2] and b[0] < a[2]:
                    gap = max(b[1] - a[3], a[1] - b[3])
                    between = [max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1])]
                else:
                    continue
                others = [m["box"] for m in blocks if m is not first and m is not second]
                if any(overlap(o, between) for o in others):
                    continue
                report.measure(f"{first['name']} to {second['name']} (um)", f"{gap:.2f}")
                report.require(gap <= CHANNEL_LIMIT_UM, f"channel of {gap:.2f} um between {first['name']} and {second['name']}")
                report.require(gap >= CHANNEL_MIN_UM - 1e-6,
                               f"channel of {gap:.2f} um between {first['name']} and {second['name']} is below {CHANNEL_MIN_UM} um")

        # Top registers and the header's shadow
        print("Registers and the header's shadow")
        shadow_registers(insts, macros, report)


# Registers by group: the link registers of each channel and the downlink banks
REGISTER_GROUPS = [(f"link registers of channel {k}", re.compile(rf"g_link\\?\[{k}\\?\]\.")) for k in range(4)] + \
    [(f"downlink bank {k}", re.compile(rf"u_response_router\.g_bank\\?\[{k}\\?\]\.")) for k in range(3)]
# Groups that stand west of the header's shadow (the specification's section
# 9.2): the link registers of channels 2 and 3 and the east bank
WEST_OF_SHADOW = {"link registers of channel 2", "link registers of channel 3", "downlink bank 2"}


def is_register(inst):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", inst["master"]) is not None


def shadow_registers(insts, macros, report):
    """No top register stands over the header or in the channel above it, and
    the groups fed across the shadow stand west of it."""
    headers = [m for m in macros if m["master"] == "zsa_header"]
    if len(headers) != 1:
        report.require(False, f"{len(headers)} header partitions placed, not 1")
        return
    header = headers[0]["box"]
    registers = [i for i in insts if not i["block"] and is_register(i)]
    over = [i["name"] for i in registers
            if header[0] < (i["box"][0] + i["box"][2]) / 2.0 < header[2] and (i["box"][1] + i["box"][3]) / 2.0 > header[1]]
    report.measure("header's west edge (um)", f"{header[0]:.2f}")
    report.measure("top registers over the header's shadow", len(over))
    report.require(not over, f"{len(over)} top registers over the header's shadow, such as {over[:3]}")
    for label, pattern in REGISTER_GROUPS:
        members = [i for i in registers if pattern.match(i["name"])]
        if not members:
            report.require(False, f"no register of the {label}")
            continue
        box = [min(i["box"][0] for i in members), min(i["box"][1] for i in members),
               max(i["box"][2] for i in members), max(i["box"][3] for i in members)]
        report.measure(f"{label}, {len(members)} registers (um)",
                       f"x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f}")
        if label in WEST_OF_SHADOW:
            report.require(box[2] <= header[0] + 1e-6,
                           f"the {label} reach x = {box[2]:.2f} um, east of the header's west edge at {header[0]:.2f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS))
    parser.add_argument("--results", help="ORFS results folder of the level")
    parser.add_argument("--odb", default="3_place.odb", help="database in the results folder")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        print("ZSA-DUMP " + json.dumps(dump(args.dump)))
        return 0

    path = os.path.join(args.results, args.odb)
    if not os.path.exists(path):
        print(f"check_floorplan: FAIL: no database {path}")
        return 1
    result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--dump", path],
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("ZSA-DUMP ")]
    if result.returncode != 0 or not lines:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("check_floorplan: FAIL: the database could not be read")
        return 1
    data = json.loads(lines[0][len("ZSA-DUMP "):])

    print(f"check_floorplan: {args.level}, {path}")
    report = Report()
    check(args.level, data, args.odb, report)
    if report.failures:
        print(f"check_floorplan: FAIL ({len(report.failures)} rules missed)")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
