#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# -----------------------------------------------------------------------------

"""Scan shift simulation of a level's netlist through every chain.

Limits: a two-state, zero-delay simulation. It shows the chains' connectivity,
length and polarity, the scan enable and the clock gates' test enable in
shift. It does not show hold races, the capture cycle or X sources, and the
SRAM outputs play no part. Chain lengths and inversions (SDFHx1 has only QN)
come from a trace of the same netlist. At the top, the partitions are
simulated with their own netlists, so the netlists given must be those that
the top was built on.
"""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
THREADS = "4"

# Chains by level, and the partition instance that each top chain passes through
LEVELS = {
    "zsa_channel": {"chains": 4, "through": {}},
    "zsa_header": {"chains": 4, "through": {}},
    "chert_zsa": {
        "chains": 24,
        "through": {**{k: (f"u_channel{k // 4}", k % 4) for k in range(16)},
                    **{16 + k: ("u_header", k) for k in range(4)}},
    },
}
PARTITIONS = ("zsa_channel", "zsa_header")
SRAM_MODELS = ("fakeram_256x64.v", "fakeram_256x128.v", "fakeram7_256x32.v")
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"


class ScanError(Exception):
    pass


# =============================================================================
# Structural netlist
# =============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}        # port or wire -> (msb, lsb) or None
        self.directions = {}    # port bit -> input/output
        self.instances = {}     # name -> (cell, {pin bit: net bit})
        self.loads = {}         # net bit -> [(instance, pin bit)]
        self.aliases = []       # (left, right) of assign statements

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(module, tokens):
    """Net bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        inner = tokens[1:-1]
        parts, depth, current = [], 0, []
        for token in inner:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token == "{"
            depth -= token == "}"
            current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in expression_bits(module, part)]
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        return [f"const:{value}"] * int(size)
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise ScanError(f"unparsed connection {' '.join(tokens)} in {module.name}")


def parse_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append(["endmodule"])
        else:
            current.append(token)

    module = None
    for statement in statements:
        head = statement[0] if statement else ""
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None or not statement:
            continue
        elif head in KEYWORDS:
            direction = head
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [token for token in rest if token != ","]:
                module.widths[name] = width
                if direction in ("input", "output"):
                    for bit in module.bits(name):
                        module.directions[bit] = direction
        elif head == "assign":
            split = statement.index("=")
            left = expression_bits(module, statement[1:split])
            right = expression_bits(module, statement[split + 1:])
            module.aliases.extend(zip(left, right))
        else:
            cell, name = statement[0], statement[1]
            if statement[2] != "(" or statement[-1] != ")":
                raise ScanError(f"unparsed statement {' '.join(statement[:6])} in {module.name}")
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise ScanError(f"unparsed pin of {name} in {module.name}")
                pin = body[index + 1]
                depth, end = 0, index + 2
                while True:
                    depth += body[end] == "("
                    depth -= body[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = expression_bits(module, body[index + 3:end])
                index = end + 1
            module.instances[name] = (cell, pins)
    return modules


def index_loads(module, modules):
    """Net bit -> loads, with each pin split into bits for multi-bit pins."""
    module.loads = {}
    module.outputs_of = {}
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        split = {}
        for pin, nets in pins.items():
            if child is not None and child.widths.get(pin) is not None:
                for pin_bit, net in zip(child.bits(pin), nets):
                    split[pin_bit] = net
            elif len(nets) == 1:
                split[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    split[f"{pin}[{len(nets) - 1 - offset}]"] = net
        module.instances[name] = (cell, split)
        for pin, net in split.items():
            module.loads.setdefault(net, []).append((name, pin))


# =============================================================================
# Chain trace
# =============================================================================

class Tracer:
    """Length and inversions of each chain, through buffers and partitions."""

    def __init__(self, modules):
        self.modules = modules
        self.memo = {}

    def sinks(self, module, net):
        found = []
        frontier, seen = [(net, 0)], set()
        for _ in range(24):
            following = []
            for current, inverted in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if module.directions.get(current) == "output" and current.startswith("scan_out["):
                    found.append(("port", current, inverted))
                for left, right in module.aliases:
                    if right == current:
                        following.append((left, inverted))
                for name, pin in module.loads.get(current, []):
                    cell, pins = module.instances[name]
                    if cell.startswith("SDFH") and pin == "SI":
                        found.append(("flop", name, inverted))
                    elif cell in self.modules and pin.startswith("scan_in["):
                        found.append(("block", (name, pin), inverted))
                    elif re.match(r"(BUF|HB)", cell) and pin == "A":
                        following.append((pins["Y"], inverted))
                    elif cell.startswith("INV") and pin == "A":
                        following.append((pins["Y"], 1 - inverted))
                    elif cell.startswith("DLL") and pin == "D":
                        # A lockup latch passes the bit within the same shift cycle
                        following.append((pins["Q"], inverted))
            frontier = following
            if not frontier:
                break
        return found

    def chain(self, module_name, port):
        key = (module_name, port)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        net, length, inverted, flops, visited = port, 0, 0, [], set()
        passes = []
        while True:
            sinks = self.sinks(module, net)
            if len(sinks) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
                raise ScanError(f"{module_name}: the chain from {port} reaches {what} after {length} flops")
            kind, name, buffer_inversion = sinks[0]
            inverted ^= buffer_inversion
            if kind == "port":
                result = (length, inverted, name, flops, passes)
                self.memo[key] = result
                return result
            if kind == "flop":
                if name in visited:
                    raise ScanError(f"{module_name}: the chain from {port} loops at {name}")
                visited.add(name)
                flops.append(name)
                length += 1
                inverted ^= 1
                net = module.instances[name][1]["QN"]
                continue
            instance, pin = name
            cell, pins = module.instances[instance]
            inner_length, inner_inverted, inner_end, _, _ = self.chain(cell, pin)
            passes.append((instance, pin, inner_end, inner_length))
            length += inner_length
            inverted ^= inner_inverted
            net = pins[inner_end]


def trace_level(level, modules):
    rules = LEVELS[level]
    tracer = Tracer(modules)
    table = []
    for index in range(rules["chains"]):
        length, inverted, end, flops, passes = tracer.chain(level, f"scan_in[{index}]")
        if end != f"scan_out[{index}]":
            raise ScanError(f"{level}: scan_in[{index}] ends at {end}")
        through = rules["through"].get(index)
        expected = [] if through is None else [(through[0], f"scan_in[{through[1]}]")]
        found = [(instance, pin) for instance, pin, _, _ in passes]
        if found != expected:
            raise ScanError(f"{level}: chain {index} passes through {found or 'no partition'}, "
                            f"not {expected or 'no partition'}")
        table.append((index, length, inverted, len(flops)))

    # Every scan flop of every level on exactly one chain
    for name, module in modules.items():
        on_chains = {flop for (module_name, _), (_, _, _, flops, _) in tracer.memo.items()
                     if module_name == name for flop in flops}
        scan_flops = {inst for inst, (cell, _) in module.instances.items() if cell.startswith("SDFH")}
        if scan_flops - on_chains:
            missing = sorted(scan_flops - on_chains)
            raise ScanError(f"{name}: {len(missing)} scan flops are on no chain, such as {missing[:3]}")
    return table


# =============================================================================
# Tools
# =============================================================================

def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read()[-3000:]
        raise ScanError(f"{command[0]} failed (log {log}):\n{tail}")


def write_netlist(database, netlist, work):
    script = os.path.join(work, f"write_{os.path.basename(netlist)}.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(database)}}}\n")
        stream.write(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {{{os.path.abspath(netlist)}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, script], netlist + ".log")


def cell_models(work):
    library = os.path.join(PLATFORM, "lib", "NLDM")
    commands = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            pattern = f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"
            found = sorted(fnmatch.filter(os.listdir(library), pattern))
            if not found:
                raise ScanError(f"no Liberty file {pattern} in {library}")
            commands.append(f"read_liberty -ignore_miss_func {os.path.join(library, found[-1])}")
    models = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells.log"))
    return models


def sram_models(work):
    paths = []
    for name in SRAM_MODELS:
        source = os.path.join(PLATFORM, "verilog", name)
        if not os.path.exists(source):
            raise ScanError(f"no SRAM model {source}")
        # Verilator stops on the timing checks of the specify block
        with open(source) as stream:
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", stream.read(), flags=re.S)
        path = os.path.join(work, name)
        with open(path, "w") as stream:
            stream.write(text)
        paths.append(path)
    return paths


# =============================================================================
# Run
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", help="database of the level")
    parser.add_argument("--netlist", help="netlist of the level, in place of --odb")
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=FILE",
                        help="database or netlist of a partition, for the top")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    args = parser.parse_args()

    work = os.path.abspath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    try:
        # Netlists
        sources = {args.level: args.odb or args.netlist}
        if not sources[args.level]:
            raise ScanError("give --odb or --netlist")
        for item in args.partition:
            name, _, path = item.partition("=")
            if name not in PARTITIONS:
                raise ScanError(f"--partition {item}: not a partition")
            sources[name] = path
        if args.level == "chert_zsa" and set(sources) != {args.level, *PARTITIONS}:
            raise ScanError("the top needs --partition zsa_channel=... and --partition zsa_header=...")
        netlists = []
        for name, path in sources.items():
            if not path or not os.path.exists(path):
                raise ScanError(f"no file {path} for {name}")
            if path.endswith(".odb"):
                netlist = os.path.join(work, f"{name}.v")
                write_netlist(path, netlist, work)
                path = netlist
            netlists.append(path)

        # Chains
        modules = {}
        for path in netlists:
            modules.update(parse_netlist(path))
        for name in list(modules):
            if name not in sources:
                raise ScanError(f"{name} is defined in the netlists but was not asked for")
        for module in modules.values():
            index_loads(module, modules)
        table = trace_level(args.level, modules)
        chains_file = os.path.join(work, "chains.txt")
        with open(chains_file, "w") as stream:
            for index, length, inverted, _ in table:
                stream.write(f"{index} {length} {inverted}\n")
        print(f"scan_shift: {args.level}, {len(table)} chains, "
              f"{sum(row[1] for row in table)} flops in all, longest {max(row[1] for row in table)}")

        # Simulation
        models = [cell_models(work), os.path.join(ROOT, "tests", "scan", "icg_model.v"), *sram_models(work)]
        bench = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
        defines = [f"-DZSA_LEVEL={args.level}", f"-DZSA_CHAINS={LEVELS[args.level]['chains']}"]
        if args.level == "chert_zsa":
            defines.append("-DZSA_REG_CLOCK")

            # Each partition is compiled once as a hierarchical block, which
            # took the top from 13 to 6 minutes
            blocks = os.path.join(work, "blocks.vlt")
            with open(blocks, "w") as stream:
                stream.write("`verilator_config\n")
                for name in PARTITIONS:
                    stream.write(f'hier_block -module "{name}"\n')
            defines += ["--hierarchical", blocks]
        run(["verilator", "--binary", "--timing", "-j", THREADS, "--build-jobs", THREADS,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "--Mdir", os.path.join(work, "obj"),
             "-o", "scan_shift", *defines, *models, *netlists, bench],
            os.path.join(work, "verilator.log"))
        log = os.path.join(work, "simulation.log")
        run([os.path.join(work, "obj", "scan_shift"), f"+chains={chains_file}"], log)
        with open(log) as stream:
            lines = stream.read().splitlines()
        for line in lines:
            if line.startswith("SCAN"):
                print(line)
        reported = [line for line in lines if line.startswith("SCAN chain")]
        if len(reported) != len(table):
            raise ScanError(f"the bench reported {len(reported)} of {len(table)} chains")
        if "SCAN PASS" not in lines:
            raise ScanError("the bench did not pass")
    except ScanError as error:
        print(f"scan_shift: FAIL: {error}")
        return 1

    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
