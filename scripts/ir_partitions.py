#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_partitions.py : top IR drop with partition current spread
# -----------------------------------------------------------------------------

"""Static IR drop of the top with each partition's current spread over its pins.

OpenROAD's solver draws the whole power of a hardened block from one node,
tied to the centre of each of its supply pin shapes, so a partition's current
enters the top's grid on its centre line. Here the partition is replaced, in a
scratch database, by a current tap at every via under its pins, each drawing
the share that the via carried in the partition's own sign-off run. The drop
at the taps is held to the top's limit, and with the partition's own drop
added, to the sum of both levels' limits.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

# ASAP7 slow corner, as in the SS Liberty files (nom_voltage)
SUPPLY_V = 0.63
NETS = ("VDD", "VSS")
TAP_PREFIX = "ir_tap"

# Feed points are squares of the M9 strap width at each bump
SOURCE_SIZE_UM = 1.6

# A top cell with no power in the sign-off table may be a tap or filler, but
# more than this share of unmatched power means the table is for another layout
UNMATCHED_LIMIT = 0.01

DEFAULT_PARTITIONS = [
    "u_header=build/signoff/zsa_header",
    "u_channel0=build/signoff/zsa_channel_eco",
    "u_channel1=build/signoff/zsa_channel_eco",
    "u_channel2=build/signoff/zsa_channel_eco",
    "u_channel3=build/signoff/zsa_channel_eco",
]

DROP_LINE = re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V")

BUILD = r"""
read_db {odb}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Partition pins become wires of the top's grid
set pins [dict create]
foreach net_name {{{nets}}} {{
    set net [$block findNet $net_name]
    if {{$net eq ""}} {{ error "no net $net_name" }}
    set wire [odb::dbSWire_create $net ROUTED]
    foreach name {{{partitions}}} {{
        set inst [$block findInst $name]
        if {{$inst eq ""}} {{ error "no instance $name" }}
        if {{[$inst getOrient] ne "R0"}} {{ error "$name is placed [$inst getOrient], only R0 is handled" }}
        lassign [$inst getLocation] x0 y0
        set iterm [$inst findITerm $net_name]
        if {{$iterm eq "" || [$iterm getNet] ne $net}} {{ error "$name has no pin on $net_name" }}
        foreach mpin [[$iterm getMTerm] getMPins] {{
            foreach box [$mpin getGeometry] {{
                set corners [list [expr {{$x0 + [$box xMin]}}] [expr {{$y0 + [$box yMin]}}] \
                    [expr {{$x0 + [$box xMax]}}] [expr {{$y0 + [$box yMax]}}]]
                odb::dbSBox_create $wire [$box getTechLayer] {{*}}$corners STRIPE
                dict lappend pins $net_name,$name,[[$box getTechLayer] getName] $corners
            }}
        }}
        $iterm disconnect
    }}
}}

# A via's cuts can stand outside the abstract's pin shape, so each tap is
# moved onto the nearest pin shape of its layer
proc onto_pin {{boxes x y}} {{
    set best ""
    foreach box $boxes {{
        lassign $box x0 y0 x1 y1
        set px [expr {{min(max($x, $x0 + 10), $x1 - 10)}}]
        set py [expr {{min(max($y, $y0 + 10), $y1 - 10)}}]
        set distance [expr {{abs($px - $x) + abs($py - $y)}}]
        if {{$best eq "" || $distance < [lindex $best 0]}} {{ set best [list $distance $px $py] }}
    }}
    return [lrange $best 1 2]
}}

# One current tap a via under the partition pins
set lib [odb::dbLib_create [ord::get_db] ir_taps $tech]
set masters [dict create]
set dbu [$block getDbUnitsPerMicron]
set stream [open {taps}]
while {{[gets $stream line] >= 0}} {{
    lassign [split $line "\t"] tap_name net_name name layer x y
    set net [$block findNet $net_name]
    if {{![dict exists $masters $net_name,$layer]}} {{
        set master [odb::dbMaster_create $lib "IR_TAP_${{net_name}}_$layer"]
        $master setWidth 20
        $master setHeight 20
        $master setType CORE
        set mterm [odb::dbMTerm_create $master $net_name INOUT [$net getSigType]]
        odb::dbBox_create [odb::dbMPin_create $mterm] [$tech findLayer $layer] 0 0 20 20
        $master setFrozen
        dict set masters $net_name,$layer $master
    }}
    if {{![dict exists $pins $net_name,$name,$layer]}} {{ error "$name has no $net_name pin on $layer" }}
    lassign [[$block findInst $name] getLocation] x0 y0
    lassign [onto_pin [dict get $pins $net_name,$name,$layer] \
        [expr {{$x0 + round($x * $dbu)}}] [expr {{$y0 + round($y * $dbu)}}]] x y
    set tap [odb::dbInst_create $block [dict get $masters $net_name,$layer] $tap_name]
    $tap setLocation [expr {{$x - 10}}] [expr {{$y - 10}}]
    $tap setPlacementStatus PLACED
    [$tap findITerm $net_name] connect $net
}}
close $stream

# The taps' masters are new, so timing and power know them only once the
# database is read again
write_db {scratch}
puts "IR-PARTITIONS built"
"""

# Layers keep the resistance that the flow stored in the database: the kit's
# per square and per cut, and the extraction rules' for M8 and M9
SOLVE = r"""
read_db {scratch}
set block [ord::get_db_block]

foreach other [$block getNets] {{
    if {{[$other getSigType] eq "POWER"}} {{ set_pdnsim_net_voltage -net [$other getName] -voltage {volts} }}
    if {{[$other getSigType] eq "GROUND"}} {{ set_pdnsim_net_voltage -net [$other getName] -voltage 0 }}
}}

# Instances are passed as objects, since the power table names them without
# the escapes that a name lookup wants
set scene [sta::cmd_scene]
set missing 0.0
set stream [open {powers}]
while {{[gets $stream line] >= 0}} {{
    lassign [split $line "\t"] name watts
    set inst [$block findInst $name]
    if {{$inst eq ""}} {{ set missing [expr {{$missing + $watts}}]; continue }}
    psm::set_inst_power $inst $scene $watts
}}
close $stream
puts "IR-PARTITIONS unmatched_w $missing"

analyze_power_grid -net {net} -vsrc {sources} -voltage_file {voltages}
puts "IR-PARTITIONS done"
"""


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def read_toml(path):
    with open(need(path), "rb") as stream:
        return tomllib.load(stream)


def limit_pct(path):
    limits = read_toml(path).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"no [limits] ir_drop_pct in {path}")
    return float(limits["ir_drop_pct"])


def own_drop_v(folder, net):
    log = need(os.path.join(folder, "ir", f"{net}.log"))
    with open(log) as stream:
        for line in stream:
            match = DROP_LINE.match(line.strip())
            if match:
                return float(match.group(1))
    raise CheckError(f"no worst-case drop in {log}")


def partition_report(folder):
    """Power in watts and level name from a partition's sign-off report."""
    report = need(os.path.join(folder, "report.json"))
    with open(report) as stream:
        content = json.load(stream)
    figures = content.get("figures", {})
    if "power_mw" not in figures or "top" not in content:
        raise CheckError(f"no power_mw figure or top name in {report}")
    return float(figures["power_mw"]) * 1e-3, content["top"]


def via_currents(folder, net):
    """Current through each via into the partition's top supply layer."""
    path = need(os.path.join(folder, "ir", f"{net}.current.csv"))
    by_layer = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            layers = (row["Node0 Layer"], row["Node1 Layer"])
            if layers[0] == layers[1]:
                continue
            upper = max(layers, key=lambda name: int(name[1:]))
            by_layer.setdefault(upper, []).append(
                (float(row["Node0 X location"]), float(row["Node0 Y location"]), abs(float(row["Current"]))))
    if not by_layer:
        raise CheckError(f"no via rows in {path}")
    layer = max(by_layer, key=lambda name: int(name[1:]))
    vias = by_layer[layer]
    total = sum(current for _, _, current in vias)
    if total <= 0.0:
        raise CheckError(f"no current through the {layer} vias in {path}")
    return layer, vias, total


def cell_powers(path, out):
    """Top cells' power from sign-off's table; the partitions' rows are empty."""
    total = 0.0
    with open(need(path)) as stream, open(out, "w") as cells:
        for row in csv.DictReader(stream, delimiter="\t"):
            watts = float(row["total_w"])
            total += watts
            cells.write(f"{row['instance']}\t{watts!r}\n")
    if total <= 0.0:
        raise CheckError(f"no cell power in {path}")
    return total


def write_sources(config, net, out):
    sources = config.get("power", {}).get("sources", {}).get(net)
    if not sources:
        raise CheckError(f"no power.sources.{net}")
    with open(out, "w") as stream:
        for layer, x, y in sources:
            stream.write(f"{x},{y},{SOURCE_SIZE_UM},{SUPPLY_V if net == 'VDD' else 0.0}\n")
    return len(sources)


def openroad(session, log, args):
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", session],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=os.path.dirname(session),
                                timeout=args.timeout)
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        raise CheckError(f"openroad stopped, see {log}")
    return text


def build(args, partitions, powers, out):
    """Scratch database with the partitions' current taps, and each tap's power."""
    taps = os.path.join(out, "taps.tsv")
    tap_powers = {net: [] for net in NETS}
    with open(taps, "w") as stream:
        for net in NETS:
            for name, folder in partitions.items():
                layer, vias, total = via_currents(folder, net)
                for index, (x, y, current) in enumerate(vias):
                    tap = f"{TAP_PREFIX}_{net}_{name}_{index}"
                    stream.write(f"{tap}\t{net}\t{name}\t{layer}\t{x:.4f}\t{y:.4f}\n")
                    tap_powers[net].append((tap, powers[name] * current / total))

    scratch = os.path.join(out, "scratch.odb")
    session = os.path.join(out, "build.tcl")
    with open(session, "w") as stream:
        stream.write(BUILD.format(odb=os.path.abspath(need(args.odb)), nets=" ".join(NETS),
                                  partitions=" ".join(partitions), taps=taps, scratch=scratch))
    if os.path.exists(scratch):
        os.remove(scratch)
    text = openroad(session, os.path.join(out, "build.log"), args)
    if "IR-PARTITIONS built" not in text or not os.path.isfile(scratch):
        raise CheckError(f"no scratch database, see {out}/build.log")
    return scratch, tap_powers


def solve(args, net, scratch, taps, out):
    powers = os.path.join(out, f"{net}.power.tsv")
    sources = os.path.join(out, f"{net}.sources.csv")
    voltages = os.path.join(out, f"{net}.voltage.csv")

    top_w = cell_powers(args.cell_power, powers)
    with open(powers, "a") as stream:
        for tap, watts in taps:
            stream.write(f"{tap}\t{watts!r}\n")
    write_sources(read_toml(args.sources), net, sources)

    session = os.path.join(out, f"{net}.tcl")
    with open(session, "w") as stream:
        stream.write(SOLVE.format(scratch=scratch, net=net, volts=SUPPLY_V, powers=powers, sources=sources,
                                  voltages=voltages))
    if os.path.exists(voltages):
        os.remove(voltages)
    log = os.path.join(out, f"{net}.log")
    text = openroad(session, log, args)
    if "IR-PARTITIONS done" not in text or not os.path.isfile(voltages):
        raise CheckError(f"no solution for {net}, see {log}")
    match = re.search(r"IR-PARTITIONS unmatched_w (\S+)", text)
    if not match:
        raise CheckError(f"no power count in {log}")
    unmatched = float(match.group(1))
    if unmatched > UNMATCHED_LIMIT * top_w:
        raise CheckError(f"{unmatched * 1e3:.3f} mW of cell power names no instance of {args.odb}")
    return voltages


def worst_drops(voltages, net, partitions):
    """Worst drop in volts of the top cells and at each partition's taps."""
    worst = {name: (-1.0, None) for name in partitions}
    worst["top"] = (-1.0, None)
    nodes = 0
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            instance = row["Instance"]
            owner = "top"
            if instance.startswith(f"{TAP_PREFIX}_{net}_"):
                owner = instance[len(f"{TAP_PREFIX}_{net}_"):].rsplit("_", 1)[0]
            elif instance in partitions:
                raise CheckError(f"{instance} still draws current in {voltages}")
            if drop > worst[owner][0]:
                worst[owner] = (drop, f"{row['X location']} {row['Y location']} um")
            nodes += 1
    if nodes == 0:
        raise CheckError(f"no nodes in {voltages}")
    for owner, (drop, place) in worst.items():
        if place is None:
            raise CheckError(f"no node of {owner} in {voltages}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default="build/flow/chert_zsa/results/asap7/chert_zsa/base/6_final.odb")
    parser.add_argument("--limits", default="signoff/chert_zsa.limits.toml")
    parser.add_argument("--sources", default="signoff/chert_zsa.bumps.toml")
    parser.add_argument("--cell-power", default="build/signoff/chert_zsa/power/instances.tsv",
                        help="the top's power table from sign-off")
    parser.add_argument("--partition", action="append", metavar="INSTANCE=FOLDER",
                        help="a partition instance and its own sign-off output")
    parser.add_argument("--power", action="append", metavar="INSTANCE=MW", default=[],
                        help="replace a partition's power from its report")
    parser.add_argument("--out", default="build/ir_partitions")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        top_limit = limit_pct(args.limits)
        partitions = {}
        for item in args.partition or DEFAULT_PARTITIONS:
            name, _, folder = item.partition("=")
            if not folder or not os.path.isdir(folder):
                raise CheckError(f"missing sign-off folder for {name}: {folder!r}")
            partitions[name] = folder
        powers = {}
        own_limits = {}
        for name, folder in partitions.items():
            powers[name], level = partition_report(folder)
            own_limits[name] = limit_pct(f"signoff/{level}.limits.toml")
        for item in args.power:
            name, _, milliwatts = item.partition("=")
            if name not in partitions:
                raise CheckError(f"--power names {name}, which is not a partition")
            powers[name] = float(milliwatts) * 1e-3

        failed = False
        print(f"{'net':4s} {'level':11s} {'top mV':>8s} {'own mV':>8s} {'sum %':>7s} {'limit %':>8s}  place")
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)
        scratch, taps = build(args, partitions, powers, out)
        for net in NETS:
            voltages = solve(args, net, scratch, taps[net], out)
            worst = worst_drops(voltages, net, partitions)
            for owner, (drop, place) in worst.items():
                own = 0.0 if owner == "top" else own_drop_v(partitions[owner], net)
                total_pct = 100.0 * (drop + own) / SUPPLY_V
                top_pct = 100.0 * drop / SUPPLY_V
                limit = top_limit + (0.0 if owner == "top" else own_limits[owner])
                verdict = ""
                if top_pct > top_limit:
                    verdict = f"  FAIL: {top_pct:.2f}% in the top's grid, over {top_limit}%"
                elif total_pct > limit:
                    verdict = f"  FAIL: over {limit}%"
                failed = failed or bool(verdict)
                print(f"{net:4s} {owner:11s} {drop * 1e3:8.2f} {own * 1e3:8.2f} {total_pct:7.2f} {limit:8.2f}  "
                      f"{place}{verdict}")
    except (CheckError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"ir_partitions: FAIL: {error}")
        return 1

    print(f"ir_partitions: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
