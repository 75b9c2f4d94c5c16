#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_cells.py : cell counts of each level by unit
# -----------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
import cell_report  # noqa: E402


class NetlistError(Exception):
    pass


# Instance paths of each unit of the specification's unit table, longest path
# first where one holds another. The estimates are read from that table.
UNITS = {
    "zsa_channel": [
        ("command queue", ["u_cmd_queue", "g_slot"]),
        ("address generator", ["u_cmd_queue.u_addr_gen"]),
        ("compressor", ["u_compressor", "u_packer"]),
        ("decompressor", ["u_decompressor"]),
        ("staging buffer", ["u_staging"]),
        ("link interface", ["u_link_if", "u_uplink", "u_cfg_regs"]),
    ],
    "zsa_header": [
        ("lookup pipeline", ["u_lookup", "u_array"]),
        ("ordering tracker", ["u_tracker"]),
        ("miss and write-back", ["u_fill", "u_writeback", "u_flush", "u_cfg"]),
        ("request and response", ["u_request", "u_response"]),
    ],
    "chert_zsa": [
        ("link pipeline", ["g_link", "g_head"]),
        ("AXI arbiter and router", ["u_axi_arbiter", "u_response_router"]),
        ("header request arbiter", ["u_request_arbiter"]),
        ("registers", ["u_reg_port", "u_cfg_master"]),
    ],
}
SPECIFICATION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "specification.rst")
# Instances outside every unit, counted with the level's own logic
OWN_INSTANCES = {"zsa_channel": [], "zsa_header": [], "chert_zsa": ["u_reset_sync"]}
OWN = "level logic"
PARTITIONS = {"zsa_channel", "zsa_header"}

# Cells that the flow adds after synthesis, by the names that ORFS and the
# project's ECO scripts give them
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|delaybuf_|clock_delay_|clock_trunk_|eco_clock_buffer_)")),
    ("hold buffers", re.compile(r"^(hold|eco_fix_hold_)\d")),
    ("port buffers", re.compile(r"^(input|output|eco_port_buffer_|eco_fix_port_)\d")),
    ("repair buffers", re.compile(r"^(place|rebuffer|wire|load_slew|max_length|max_cap|split|clone|fanout|eco_fix_split_)(\d|$)")),
]
ADDED_ROWS = [row for row, _ in ADDED]
EXCLUDED = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fakeram")


# =============================================================================
# Estimates
# =============================================================================

def read_estimates(path):
    """Cells (est.) of each unit from the unit table of section 3.1."""
    if not os.path.isfile(path):
        raise NetlistError(f"missing specification {path}")
    with open(path) as stream:
        lines = stream.read().split("\n")
    start = next((number for number, line in enumerate(lines) if line.startswith("3.1 ")), None)
    if start is None:
        raise NetlistError(f"{path}: no section 3.1")
    rules = [number for number in range(start, len(lines)) if re.match(r"^=+( +=+)+$", lines[number])][:3]
    if len(rules) != 3 or "Cells (est.)" not in lines[rules[0] + 1]:
        raise NetlistError(f"{path}: no unit table in section 3.1")
    columns = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    estimates = {}
    for line in lines[rules[1] + 1:rules[2]]:
        unit = line[columns[1][0]:columns[1][1]].strip()
        cells = line[columns[3][0]:].strip().replace(",", "")
        if unit and cells.isdigit():
            estimates[unit] = int(cells)
    for level, units in UNITS.items():
        for unit, _ in units:
            if unit not in estimates:
                raise NetlistError(f"{path}: unit '{unit}' of {level} is not in the table of section 3.1")
    return estimates


# =============================================================================
# Liberty pin directions
# =============================================================================

def read_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                if "cell" in line:
                    match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                    if match:
                        cell = match.group(1)
                        directions.setdefault(cell, {})
                        pin = None
                        continue
                match = re.match(r'^\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1).split("[")[0]
                    continue
                match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# =============================================================================
# Structural Verilog
# =============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.X | re.S)


def tokenize(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    with open(path) as stream:
        text = stream.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: unparsed text '{snippet}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.cells = []


def net_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if token[0] != "number":
            self.fail(f"expected a number, found '{token[1]}'")
        return int(token[1])

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"unparsed statement starting '{self.peek()[1]}'")
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise NetlistError(f"{self.path}: no module")
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        while self.take()[1] != ";":
            pass
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign with unequal widths")
                module.assigns.extend(zip(left, right))
            elif self.peek()[0] == "name" and self.peek(1)[0] == "name" and self.peek(2)[1] == "(":
                module.cells.append(self.instance(module))
            else:
                self.fail(f"unparsed statement starting '{keyword}'")

    def declaration(self, module):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if name[0] != "name":
                self.fail(f"expected a net name, found '{name[1]}'")
            if bounds:
                module.ranges[name[1]] = bounds
            if kind in ("input", "inout"):
                module.inputs.append(name[1])
            if kind in ("output", "inout"):
                module.outputs.append(name[1])
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"unexpected '{separator}' in a declaration")

    def expression(self, module):
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"unexpected '{separator}' in a concatenation")
        if token[0] == "constant":
            width = token[1].split("'")[0]
            return [None] * (int(width) if width else 1)
        if token[0] != "name":
            self.fail(f"unparsed connection '{token[1]}'")
        if self.peek()[1] != "[":
            return net_bits(module, token[1])
        self.take()
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{token[1]}[{bit}]" for bit in range(high, low + step, step)]

    def instance(self, module):
        kind = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.fail(f"positional connection on {name}")
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                separator = self.take()[1]
                if separator == ")":
                    break
                if separator != ",":
                    self.fail(f"unexpected '{separator}' in the pins of {name}")
        else:
            self.take(")")
        self.take(";")
        return (kind, name, pins)


# =============================================================================
# Units
# =============================================================================

def unit_paths(level):
    paths = []
    for unit, instances in UNITS[level]:
        paths.extend((instance, unit) for instance in instances)
    paths.extend((instance, OWN) for instance in OWN_INSTANCES[level])
    return sorted(paths, key=lambda item: -len(item[0]))


def path_unit(level, name):
    """Unit of a hierarchical cell name, OWN for a name without a path."""
    plain = re.sub(r"\[\d+\]", "", name.replace("/", "."))
    if "." not in plain:
        return OWN
    for path, unit in unit_paths(level):
        if plain == path or plain.startswith(path + "."):
            return unit
    first = plain.split(".")[0]
    if first.startswith(("u_", "g_")):
        raise NetlistError(f"{level}: instance {first} of {name} belongs to no unit")
    return OWN


def kept_counts(level, path, stat):
    """Cells by unit from a synthesis with every unit kept as a module."""
    modules = Parser(path).parse()
    if level not in modules:
        raise NetlistError(f"{path}: no module {level}")
    by_instance = Counter()

    def walk(module, prefix):
        for kind, name, _ in module.cells:
            if kind in modules:
                walk(modules[kind], f"{prefix}.{name}" if prefix else name)
            elif not MACRO.match(kind) and kind not in PARTITIONS:
                by_instance[prefix or OWN] += 1
    walk(modules[level], "")

    by_unit = Counter()
    for instance, count in by_instance.items():
        by_unit[OWN if instance == OWN else path_unit(level, instance + ".cell")] += count
    _, flat = cell_report.parse(stat)
    stat_cells = sum(count for name, (count, _) in flat.items() if not MACRO.match(name))
    if stat_cells != sum(by_instance.values()):
        raise NetlistError(f"{path}: {sum(by_instance.values())} cells against {stat_cells} in {stat}")
    return by_unit, by_instance


def flatten(modules, top, path):
    """One module holding every leaf cell, named by its instance path."""
    flat = Module(top)

    def walk(module, prefix, ports):
        def net(name):
            if name is None:
                return None
            if name in ports:
                return ports[name]
            return prefix + name
        flat.assigns.extend((net(left), net(right)) for left, right in module.assigns)
        for kind, name, pins in module.cells:
            if kind not in modules:
                flat.cells.append((kind, prefix + name, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))
                continue
            inner = modules[kind]
            mapping = {}
            for pin, bits in pins.items():
                port = net_bits(inner, pin)
                if len(port) != len(bits):
                    raise NetlistError(f"{path}: {len(bits)} bits on port {pin} of {prefix + name}")
                mapping.update(zip(port, (net(bit) for bit in bits)))
            walk(inner, f"{prefix}{name}/", mapping)
    walk(modules[top], "", {})
    return flat


def spread(start, neighbours, logic, added, added_owner):
    """Breadth-first from the placed cells through logic and added cells.

    A cell reached at one depth from several units goes to the unit with the
    most edges into it at that depth, then by name. Added cells are passed
    through, and added_owner records the first unit that reaches each."""
    owner = {}
    passed = set()
    frontier = dict(start)
    while frontier:
        votes = defaultdict(Counter)
        for index, unit in frontier.items():
            for neighbour in neighbours[index]:
                if (neighbour in logic and neighbour not in owner) or (neighbour in added and neighbour not in passed):
                    votes[neighbour][unit] += 1
        frontier = {}
        for neighbour, counts in votes.items():
            best = min(counts.items(), key=lambda item: (-item[1], item[0]))[0]
            if neighbour in added:
                passed.add(neighbour)
                added_owner.setdefault(neighbour, best)
            else:
                owner[neighbour] = best
            frontier[neighbour] = best
    return owner


def ruled_counts(level, path, directions):
    """Cells by unit from a flat netlist, by the rule described in --help."""
    modules = Parser(path).parse()
    if level not in modules:
        raise NetlistError(f"{path}: no module {level}")
    module = flatten(modules, level, path)

    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net
    for left, right in module.assigns:
        if left is not None and right is not None and find(left) != find(right):
            alias[find(left)] = find(right)

    # Fill, tap and decap cells are left out before their views are needed
    cells = []
    drivers = {}
    loads = defaultdict(list)
    excluded = 0
    for kind, name, pins in module.cells:
        if EXCLUDED.match(kind):
            excluded += 1
            continue
        if kind not in directions:
            raise NetlistError(f"{path}: cell {name} of type {kind} has no Liberty view")
        index = len(cells)
        cells.append((kind, name))
        for pin, nets in pins.items():
            direction = directions[kind].get(pin)
            if direction is None:
                raise NetlistError(f"{path}: pin {pin} of {kind} has no direction")
            for net in nets:
                if net is None:
                    continue
                net = find(net)
                if direction == "output":
                    drivers[net] = index
                else:
                    loads[net].append(index)

    # Registers, clock gates and SRAMs by their path, added cells by name
    place = {}
    added = {}
    logic = set()
    for index, (kind, name) in enumerate(cells):
        if kind in PARTITIONS:
            continue
        label = next((label for label, pattern in ADDED if pattern.match(name)), None)
        if label:
            added[index] = label
        elif MACRO.match(kind) or kind.startswith("ICG") or (REGISTER.match(kind) and not name.startswith("_")):
            place[index] = path_unit(level, name)
        elif re.search(r"[./]", name) and path_unit(level, name) != OWN:
            place[index] = path_unit(level, name)
        else:
            logic.add(index)

    inputs_of = defaultdict(list)
    outputs_of = defaultdict(list)
    for net, index in drivers.items():
        for load in loads.get(net, []):
            inputs_of[load].append(index)
            outputs_of[index].append(load)

    # Logic goes to the unit that its output reaches, or failing that to the
    # unit that feeds it
    added_owner = {}
    backward = spread(place, inputs_of, logic, added, added_owner)
    forward = spread(place, outputs_of, logic, added, {})

    owners = dict(place)
    for index in logic:
        owners[index] = backward.get(index) or forward.get(index) or OWN
    owners.update(added)
    counts = Counter(owners.values())
    hold_by_unit = Counter(added_owner.get(index, OWN) for index, label in added.items() if label == "hold buffers")
    total = sum(1 for kind, _ in cells if kind not in PARTITIONS and not MACRO.match(kind))
    macros = Counter(place[index] for index, (kind, _) in enumerate(cells) if MACRO.match(kind))
    for unit, count in macros.items():
        counts[unit] -= count
    if sum(counts.values()) != total:
        raise NetlistError(f"{path}: {sum(counts.values())} cells counted against {total}")
    registers = Counter(owners[index] for index, (kind, _) in enumerate(cells) if REGISTER.match(kind))
    return counts, hold_by_unit, registers, macros, excluded


# =============================================================================
# Table
# =============================================================================

def figure(value):
    return "-" if value is None else f"{value:,}"


def table(results, sources, estimates):
    lines = [f".. Generated by scripts/unit_cells.py (make unit-cells) from {sources}; do not edit.", ""]
    header = ("Unit", "Estimate", "Kept units", "Synthesis", "Synth. / est.", "Final", "Flip-flops")
    rows = []
    for level in UNITS:
        if level not in results:
            continue
        result = results[level]
        rows.append((f"``{level}``", "", "", "", "", "", ""))
        names = [unit for unit, _ in UNITS[level]] + [OWN] + ADDED_ROWS
        level_estimate = sum(estimates[unit] for unit, _ in UNITS[level])
        for unit in names:
            kept = result.get("kept", {}).get(unit)
            synth = result.get("synthesis", {}).get(unit)
            final = result.get("final", {}).get(unit)
            if not any((kept, synth, final)) and unit not in estimates:
                continue
            estimate = estimates.get(unit)
            ratio = f"{synth / estimate:.2f}" if synth and estimate else "-"
            flops = result.get("registers", {}).get(unit)
            rows.append((unit, figure(estimate), figure(kept), figure(synth), ratio, figure(final), figure(flops)))
        kept, synth, final = (sum(result.get(key, {}).values()) or None for key in ("kept", "synthesis", "final"))
        ratio = f"{synth / level_estimate:.2f}" if synth else "-"
        rows.append(("total", figure(level_estimate), figure(kept), figure(synth), ratio, figure(final),
                     figure(sum(result.get("registers", {}).values()) or None)))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() or "\\")
    lines.append(rule)
    return "\n".join(lines) + "\n"


def pairs(values, option):
    result = {}
    for value in values or []:
        level, _, path = value.partition("=")
        if level not in UNITS or not path:
            raise NetlistError(f"{option} {value}: expected LEVEL=PATH with LEVEL one of {', '.join(UNITS)}")
        result[level] = path
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Cells of each level by unit. Registers, clock gates and SRAMs count in the unit of "
        "their instance path. Clock-tree, hold, port and repair buffers of the final netlist are rows of "
        "their own, by name. Every other cell counts in the unit of the registers, clock gates or SRAMs "
        "that its output reaches, nearest first, or, reaching only ports, of those that feed it.")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file, for pin directions")
    parser.add_argument("--kept", action="append", help="LEVEL=netlist of a synthesis with the units kept")
    parser.add_argument("--stat", action="append", help="LEVEL=Yosys stat report of that synthesis")
    parser.add_argument("--synthesis", action="append", help="LEVEL=flat netlist of the flow's synthesis")
    parser.add_argument("--final", action="append", help="LEVEL=final flat netlist")
    parser.add_argument("--specification", default=SPECIFICATION, help="the estimates' source")
    parser.add_argument("--json", help="write the counts here")
    parser.add_argument("--table", help="write the reStructuredText table here")
    parser.add_argument("--sources", default="the runs named on its command line", help="source note for the table")
    args = parser.parse_args()

    try:
        kept = pairs(args.kept, "--kept")
        stats = pairs(args.stat, "--stat")
        synthesis = pairs(args.synthesis, "--synthesis")
        final = pairs(args.final, "--final")
        if set(kept) != set(stats):
            raise NetlistError("every --kept needs its --stat")
        estimates = read_estimates(args.specification)
        directions = read_directions(args.liberty) if synthesis or final else {}
        results = {}
        for level in UNITS:
            result = {}
            if level in kept:
                by_unit, by_instance = kept_counts(level, kept[level], stats[level])
                result["kept"] = dict(by_unit)
                result["kept_instances"] = dict(by_instance)
            if level in synthesis:
                counts, _, registers, macros, excluded = ruled_counts(level, synthesis[level], directions)
                result["synthesis"] = dict(counts)
                result["registers"] = dict(registers)
                result["macros"] = dict(macros)
            if level in final:
                counts, hold, registers, macros, excluded = ruled_counts(level, final[level], directions)
                result["final_excluded"] = excluded
                result["final"] = dict(counts)
                result["final_registers"] = dict(registers)
                result["hold_by_unit"] = dict(hold)
                result["macros"] = dict(macros)
            if result:
                results[level] = result
        if not results:
            raise NetlistError("no netlist given")
    except (NetlistError, OSError) as error:
        print(f"unit_cells: FAIL: {error}")
        return 1

    for level, result in results.items():
        print(f"{level}")
        for key in ("kept", "synthesis", "final", "hold_by_unit"):
            if key in result:
                text = ", ".join(f"{unit} {count}" for unit, count in sorted(result[key].items()))
                print(f"  {key:13s} total {sum(result[key].values()):6d}: {text}")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(results, stream, indent=1, sort_keys=True)
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(table(results, args.sources, estimates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
