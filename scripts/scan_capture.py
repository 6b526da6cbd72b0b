#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_capture.py : scan capture reference, exclusions and verdict
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chain_bench import BenchError, check_flops, read_chains, read_netlist  # noqa: E402

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")
INSTANCE_START = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
MODULE_START = re.compile(r"^module\s+(\w+)\s*\(")
STORAGE = re.compile(r"sg13g2_(df|dl|sdf)\w*")
LATCH = re.compile(r"sg13g2_dl\w*")
FLOP_PINS = {"Q", "Q_N", "CLK", "D", "RESET_B"}
REFERENCE_PREFIX = "capture_ref_"
EXCLUDED_LINE = re.compile(r"(\S+)\s+(memory|crossing|spare)\s+(\S+)$")
CLASSES = ("memory", "crossing", "spare")
CLASS_REASONS = {
    "memory": "functional input reaches a macro's read data, which scan does not load",
    "crossing": "functional input comes from another clock's register, untimed for hold",
    "spare": "spare flop off the chains, clock pin tied low",
}
FLOP_LINE = re.compile(r"CAPTURE-FLOP (\d+) mismatches (\d+) reference_unknown (\d+) "
                       r"dut_unknown (\d+) first_pattern (-?\d+)$")
MEMORY_LINE = re.compile(r"CAPTURE-MEMORY (\S+) bits (\d+) captures (\d+) unknown_bits (\d+) "
                         r"known_captures (\d+) enabled_captures (\d+)$")
TOTAL_LINE = re.compile(r"CAPTURE-TOTAL patterns (\d+) flops (\d+) compared_bits (\d+) "
                        r"mismatched_bits (\d+) reference_unknown_bits (\d+) dut_unknown_bits (\d+) "
                        r"changed_bits (\d+)$")


# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    return [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]


def parse_netlist(path):
    """Modules of a flat cell netlist: ports, widths, instances and assigns."""
    items = tokens(path)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if items[position] != value:
            raise BenchError(f"{path}: expected '{value}', found '{items[position]}'")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        msb = int(items[position])
        position += 1
        expect(":")
        lsb = int(items[position])
        position += 1
        expect("]")
        return msb, lsb

    def parse_expression(module, stop):
        """Bit names of a connection or assign operand, most significant first."""
        nonlocal position
        bits = []
        while items[position] not in stop:
            token = items[position]
            if token == "{":
                position += 1
                while True:
                    bits += parse_expression(module, (",", "}"))
                    if items[position] == "}":
                        position += 1
                        break
                    position += 1
                continue
            match = CONSTANT.fullmatch(token)
            if match:
                bits += ["'const"] * int(match.group(1))
                position += 1
                continue
            name = token
            position += 1
            if items[position] == "[":
                position += 1
                msb = int(items[position])
                position += 1
                if items[position] == ":":
                    position += 1
                    lsb = int(items[position])
                    position += 1
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                else:
                    bits.append(f"{name}[{msb}]")
                expect("]")
            else:
                bits += module.bits(name)
        return bits

    while position < len(items):
        if items[position] != "module":
            raise BenchError(f"{path}: unparsed text '{items[position]}' outside a module")
        module = Module(items[position + 1])
        modules[module.name] = module
        position += 2
        expect("(")
        while items[position] != ")":
            if items[position] != ",":
                module.ports.append(items[position])
            position += 1
        position += 1
        expect(";")
        while items[position] != "endmodule":
            keyword = items[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if items[position] == "[":
                    width = parse_range()
                while items[position] != ";":
                    if items[position] != ",":
                        name = items[position]
                        if width:
                            module.widths[name] = width
                        if keyword != "wire":
                            module.directions[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = parse_expression(module, ("=",))
                position += 1
                right = parse_expression(module, (";",))
                position += 1
                if len(left) != len(right):
                    raise BenchError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword
                position += 1
                if items[position] == "#":
                    raise BenchError(f"{path}: parameters on instance of {cell}")
                name = items[position].lstrip("\\")
                position += 1
                expect("(")
                pins = {}
                while items[position] != ")":
                    if items[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = items[position]
                    position += 1
                    expect("(")
                    pins[pin] = parse_expression(module, (")",))
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
    return modules


def read_cell_ports(paths):
    """Pin directions and widths of the kit's cells and macros."""
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    current = cells[match.group(1)] = {}
                    continue
                if line.startswith("endmodule"):
                    current = None
                    continue
                match = declaration.match(line)
                if match and current is not None:
                    width = 1
                    if match.group(2):
                        width = abs(int(match.group(3)) - int(match.group(4))) + 1
                    for name in match.group(5).split(","):
                        current[name.strip()] = (match.group(1), width)
    return cells


# ------------------------------------------------------------------------------
# Design of one level
# ------------------------------------------------------------------------------
class Level:
    """Chains, scan flops and reference netlists of one level."""

    def __init__(self, args):
        self.name = args.top
        self.chains = read_chains(args.chains)
        final = {}
        for path in args.netlist:
            final.update(read_netlist(path))
        if self.name not in final:
            raise BenchError(f"{args.netlist[0]}: module {self.name} not found")
        self.final = final
        check_flops(self.chains, final[self.name], self.name)
        self.blocks = []
        for spec in args.block:
            instance, path, first = spec.split(":")
            block_chains = read_chains(path, int(first))
            module = final[self.name]["instances"].get(instance)
            if module is None or module not in final:
                raise BenchError(f"block {instance} not found in {self.name}")
            check_flops(block_chains, final[module], module)
            for index, chain in block_chains.items():
                if index in self.chains:
                    raise BenchError(f"chain {index} of {instance} is also a chain of {self.name}")
                chain["block"] = instance
                self.chains[index] = chain
            self.blocks.append((instance, module, int(first)))

        count = len(self.chains)
        if sorted(self.chains) != list(range(count)):
            raise BenchError(f"{self.name}: chains {sorted(self.chains)} are not 0 to {count - 1}")
        self.order = [self.chains[index] for index in range(count)]
        self.offsets = []
        self.names = []
        total = 0
        for chain in self.order:
            self.offsets.append(total)
            prefix = f"{chain['block']}/" if "block" in chain else ""
            self.names += [prefix + flop for flop in chain["flops"]]
            total += chain["length"]
        self.index = {name: number for number, name in enumerate(self.names)}

        # Scan cells of every level that no chain holds
        self.spares = set()
        self.scan_cells = 0
        for instance, module in [("", self.name)] + [(inst, mod) for inst, mod, _ in self.blocks]:
            prefix = f"{instance}/" if instance else ""
            chained = {flop for chain in self.order if chain.get("block", "") == instance
                       for flop in chain["flops"]}
            for flop in final[module]["flops"]:
                self.scan_cells += 1
                if flop not in chained:
                    self.spares.add(prefix + flop)

        self.reference = {}
        for path in args.reference:
            self.reference.update(parse_netlist(path))
        for module in [self.name] + [mod for _, mod, _ in self.blocks]:
            if module not in self.reference:
                raise BenchError(f"no reference netlist holds module {module}")
        self.cells = read_cell_ports(args.cell_model)

    def clocks(self):
        return {chain["clock"] for chain in self.order}


# ------------------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------------------
def local_indexes(level, module, prefix):
    """Index of each flop of a module instance among the level's flops."""
    indexes = {}
    for name, number in level.index.items():
        if prefix and name.startswith(prefix):
            indexes[name[len(prefix):]] = number
        elif not prefix and "/" not in name:
            indexes[name] = number
    return indexes


def memory_reads(level):
    """Macros of the level in bench order, each with its read data pin that drives logic."""
    memories = []
    for instance, module in [("", level.name)] + [(inst, mod) for inst, mod, _ in level.blocks]:
        reference = level.reference[module]
        loads = set()
        for cell, _, pins in reference.instances:
            ports = level.cells.get(cell)
            if ports is None and cell in level.reference:
                ports = {port: (direction, 0) for port, direction in level.reference[cell].directions.items()}
            for pin, bits in pins.items():
                if (ports or {}).get(pin, ("input", 0))[0] == "input":
                    loads.update(bits)
        loads.update(right for _, right in reference.assigns)
        loads.update(bit for port in reference.ports if reference.directions[port] == "output"
                     for bit in reference.bits(port))
        for cell, name, pins in reference.instances:
            if not cell.startswith("RM_IHPSG13_"):
                continue
            outputs = [pin for pin, bits in pins.items()
                       if level.cells[cell][pin][0] == "output" and loads.intersection(bits)]
            if len(outputs) != 1:
                raise BenchError(f"{module}: macro {name} has {len(outputs)} read data pins in use")
            memories.append((instance, module, name, cell, outputs[0]))
    return memories


def write_reference(level, paths, out):
    """Copy of the reference netlists with behavioural flops and bench-fed macros."""
    block_base = {}
    for instance, module, first in level.blocks:
        block_base.setdefault(module, {})[instance] = level.offsets[first]
    reads = memory_reads(level)
    memory_slot = {}
    read_pins = {}
    for slot, (instance, module, name, cell, pin) in enumerate(reads):
        first = min(number for number, item in enumerate(reads) if item[0] == instance)
        memory_slot[(module, name)] = slot - first
        memory_slot.setdefault(("instance", instance), first)
        if read_pins.setdefault(cell, pin) != pin:
            raise BenchError(f"{cell}: instances read from {read_pins[cell]} and {pin}")
    modules = {level.name: local_indexes(level, level.name, "")}
    for instance, module, first in level.blocks:
        # Every instance of a block shares its module, so flops count from its BASE.
        indexes = local_indexes(level, module, instance + "/")
        base = level.offsets[first]
        modules[module] = {name: number - base for name, number in indexes.items()}

    paired = {module: set() for module in modules}
    unpaired = []
    memories = {}
    lines = []
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = MODULE_START.match(line)
                if match:
                    module = match.group(1)
                    lines.append(MODULE_START.sub(
                        f"module {REFERENCE_PREFIX}{module} #(parameter int BASE = 0, "
                        f"parameter int MEMORY_BASE = 0) (", line))
                    continue
                match = INSTANCE_START.match(line)
                if match and module in modules and match.group(2) not in ("input", "output", "wire",
                                                                             "assign", "inout"):
                    cell = match.group(2)
                    name = match.group(4).lstrip("\\")
                    head = match.group(1)
                    rest = line[match.end():]
                    if LATCH.fullmatch(cell):
                        raise BenchError(f"{path}: latch {name} has no stand-in in the reference")
                    if STORAGE.fullmatch(cell):
                        number = modules[module].get(name)
                        if number is None:
                            unpaired.append(f"{module}:{name}")
                            number = -1
                        else:
                            paired[module].add(name)
                        line = (f"{head}{REFERENCE_PREFIX}flop #(.INDEX(BASE + {number})) "
                                f"{match.group(4)}{match.group(5)}{rest}")
                    elif cell.startswith("RM_IHPSG13_"):
                        memories[cell] = True
                        slot = memory_slot[(module, name)]
                        line = (f"{head}{REFERENCE_PREFIX}{cell} #(.READ(MEMORY_BASE + {slot})) "
                                f"{match.group(4)}{match.group(5)}{rest}")
                    elif cell in block_base:
                        base = block_base[cell].get(name)
                        if base is None:
                            raise BenchError(f"{path}: {cell} {name} is no block of the chains")
                        first = memory_slot.get(("instance", name), 0)
                        line = (f"{head}{REFERENCE_PREFIX}{cell} #(.BASE(BASE + {base}), "
                                f".MEMORY_BASE(MEMORY_BASE + {first})) "
                                f"{match.group(4)}{match.group(5)}{rest}")
                lines.append(line)

    storage = sum(1 for module in modules for cell, _, _ in level.reference[module].instances
                  if STORAGE.fullmatch(cell))
    replaced = sum(len(names) for names in paired.values()) + len(unpaired)
    if replaced != storage:
        raise BenchError(f"{replaced} of {storage} reference flops replaced")
    missing = sorted(f"{module}:{name}" for module, indexes in modules.items()
                     for name in indexes if name not in paired[module])
    if missing:
        raise BenchError(f"{len(missing)} scan flops without a reference flop, first {missing[0]}")

    # Scan loads no macro, so each gives the read data that the bench copies
    # from the routed netlist's macro at the capture edge. Unused outputs are
    # unknown.
    for cell in sorted(memories):
        ports = level.cells.get(cell)
        if not ports:
            raise BenchError(f"no kit model of macro {cell}")
        lines.append(f"\nmodule {REFERENCE_PREFIX}{cell} #(parameter int READ = 0) ({', '.join(ports)});\n")
        for pin, (direction, width) in ports.items():
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {direction} {vector}{pin};\n")
            if pin == read_pins[cell]:
                lines.append(f"  assign {pin} = scan_capture_state::memory_read[READ][{width - 1}:0];\n")
            elif direction == "output":
                lines.append(f"  assign {pin} = {{{width}{{1'bx}}}};\n")
        lines.append("endmodule\n")
    with open(out, "w") as handle:
        handle.write("// Generated by scripts/scan_capture.py from the netlists before scan insertion\n")
        handle.writelines(lines)
    instances = [level.name] + [module for _, module, _ in level.blocks]
    return sum(len(paired[module]) for module in instances), unpaired


# ------------------------------------------------------------------------------
# Flop classes from the reference's structure
# ------------------------------------------------------------------------------
class Cones:
    """Sources of each net of the flattened reference: clocks and macros."""

    def __init__(self, level):
        self.level = level
        self.driver = {}
        self.flops = {}
        self.domains = {}
        self.summary = {}
        top = level.reference[level.name]
        for port in top.ports:
            if top.directions.get(port) == "input":
                for bit in top.bits(port):
                    self.driver[bit] = ("port", port)
        self.add_module(top, "")

    def add_module(self, module, prefix):
        for left, right in module.assigns:
            self.driver[prefix + left] = ("alias", self.net(prefix, right))
        for cell, name, pins in module.instances:
            full = prefix + name
            if cell in self.level.reference:
                child = self.level.reference[cell]
                inner = f"{full}/"
                for pin, bits in pins.items():
                    inner_bits = child.bits(pin)
                    if len(inner_bits) != len(bits):
                        raise BenchError(f"{full}.{pin}: {len(bits)} bits for {len(inner_bits)}")
                    direction = child.directions.get(pin)
                    for outer, inner_bit in zip(bits, inner_bits):
                        if direction == "input":
                            self.driver[inner + inner_bit] = ("alias", self.net(prefix, outer))
                        elif outer != "'const":
                            self.driver[prefix + outer] = ("alias", inner + inner_bit)
                for port in child.ports:
                    if port not in pins and child.directions.get(port) == "input":
                        for bit in child.bits(port):
                            self.driver[inner + bit] = ("const",)
                self.add_module(child, inner)
                continue
            ports = self.level.cells.get(cell)
            if ports is None:
                raise BenchError(f"{full}: no model of cell {cell}")
            if STORAGE.fullmatch(cell):
                if set(pins) - FLOP_PINS:
                    raise BenchError(f"{full}: {cell} has pins {sorted(set(pins) - FLOP_PINS)}")
                self.flops[full] = (self.net(prefix, pins["CLK"][0]), self.net(prefix, pins["D"][0]))
                for pin in ("Q", "Q_N"):
                    if pin in pins:
                        self.driver[prefix + pins[pin][0]] = ("flop", full)
                continue
            inputs = []
            outputs = []
            for pin, bits in pins.items():
                direction = ports.get(pin, (None, 0))[0]
                if direction is None:
                    raise BenchError(f"{full}: {cell} has no pin {pin}")
                if direction == "input":
                    inputs += [self.net(prefix, bit) for bit in bits]
                else:
                    outputs += bits
            if cell.startswith("RM_IHPSG13_"):
                kind = ("memory", full)
            elif cell.startswith(("sg13g2_tie")):
                kind = ("const",)
            else:
                kind = ("cell", full, cell, tuple(inputs), pins)
            for bit in outputs:
                if bit != "'const":
                    self.driver[prefix + bit] = kind
            if cell == "sg13g2_slgcp_1":
                self.driver[prefix + pins["GCLK"][0]] = ("gate", self.net(prefix, pins["CLK"][0]))

    @staticmethod
    def net(prefix, bit):
        return bit if bit == "'const" else prefix + bit

    def domain(self, flop):
        if flop in self.domains:
            return self.domains[flop]
        net = self.flops[flop][0]
        for _ in range(64):
            kind = self.driver.get(net)
            if kind is None:
                break
            if kind[0] == "port":
                self.domains[flop] = kind[1]
                return kind[1]
            if kind[0] in ("alias", "gate"):
                net = kind[1]
            elif kind[0] == "cell" and len(kind[3]) == 1:
                net = kind[3][0]
            else:
                break
        raise BenchError(f"{flop}: clock pin not traced to a clock port")

    def sources(self, start):
        """Clock domains and macros whose outputs reach a net through logic."""
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.summary:
                continue
            kind = self.driver.get(net, ("const",) if net == "'const" else None)
            if kind is None:
                raise BenchError(f"net {net} has no driver")
            if kind[0] == "flop":
                self.summary[net] = (frozenset([self.domain(kind[1])]), frozenset())
            elif kind[0] == "memory":
                self.summary[net] = (frozenset(), frozenset([kind[1]]))
            elif kind[0] in ("port", "const"):
                self.summary[net] = (frozenset(), frozenset())
            else:
                inputs = [kind[1]] if kind[0] in ("alias", "gate") else list(kind[3])
                if not expanded:
                    stack.append((net, True))
                    stack += [(bit, False) for bit in inputs if bit not in self.summary]
                    continue
                domains = set()
                memories = set()
                for bit in inputs:
                    if bit not in self.summary:
                        raise BenchError(f"combinational loop through {bit}")
                    domains |= self.summary[bit][0]
                    memories |= self.summary[bit][1]
                self.summary[net] = (frozenset(domains), frozenset(memories))
        return self.summary[start]


def classify(level):
    """Class of every excluded flop, by name."""
    cones = Cones(level)
    classes = {}
    for name in level.names:
        if name not in cones.flops:
            raise BenchError(f"scan flop {name} has no reference flop")
        own = cones.domain(name)
        domains, memories = cones.sources(cones.flops[name][1])
        if memories:
            classes[name] = "memory"
        elif domains - {own}:
            classes[name] = "crossing"
    for name in level.spares:
        classes[name] = "spare"
    return classes


def read_excluded(path, level_name):
    excluded = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = EXCLUDED_LINE.match(text)
            if not match:
                raise BenchError(f"{path}:{number}: unparsed line: {text}")
            if match.group(1) != level_name:
                continue
            if match.group(3) in excluded:
                raise BenchError(f"{path}:{number}: {match.group(3)} listed twice")
            excluded[match.group(3)] = match.group(2)
    return excluded


def write_excluded(path, level_name, classes):
    """Writes one level's classes, keeping the other levels' lines of the file."""
    kept = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                match = EXCLUDED_LINE.match(line.strip())
                if match and match.group(1) != level_name:
                    kept.append(line)
    results = [(level_name, classes)]
    with open(path, "w") as handle:
        handle.write("# " + "-" * 78 + "\n")
        handle.write("# scan_capture_excluded.txt : scan flops without a computed capture value\n")
        handle.write("# " + "-" * 78 + "\n")
        handle.write("# Generated by scripts/scan_capture.py (make scan-capture-list) from the\n")
        handle.write("# netlists before scan insertion and the chain files. Classes:\n")
        for name in CLASSES:
            handle.write(f"#   {name:9s}{CLASS_REASONS[name]}\n")
        handle.write("# level class flop\n")
        handle.writelines(kept)
        for level_name, classes in results:
            for name in sorted(classes, key=lambda flop: (CLASSES.index(classes[flop]), flop)):
                handle.write(f"{level_name} {classes[name]} {name}\n")


# ------------------------------------------------------------------------------
# Bench include
# ------------------------------------------------------------------------------
def port_value(direction, name, width, clocks, clock):
    if direction == "output":
        return ""
    if name in clocks:
        return clock
    if name == "test_mode":
        return "test_mode"
    if re.fullmatch(r"rst_\w+_n", name):
        return "1'b1"
    return f"{width}'d0"


def write_bench(level, out_dir):
    final_ports = level.final[level.name]["ports"]
    clocks = level.clocks() | {name for direction, name, _ in final_ports
                               if direction == "input" and name.startswith("clk_")}
    longest = max(chain["length"] for chain in level.order)
    memories = [(f"{instance}/{name}" if instance else name, cell, pin)
                for instance, _, name, cell, pin in memory_reads(level)]

    with open(os.path.join(out_dir, "scan_capture_sizes.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_capture.py from the chain files\n")
        handle.write(f"`define CAPTURE_CHAINS {len(level.order)}\n")
        handle.write(f"`define CAPTURE_FLOPS {len(level.names)}\n")
        handle.write(f"`define CAPTURE_LONGEST {longest}\n")
        handle.write("`define CAPTURE_LENGTHS '{" + ", ".join(str(c["length"]) for c in level.order) + "}\n")
        handle.write("`define CAPTURE_OFFSETS '{" + ", ".join(str(o) for o in level.offsets) + "}\n")
        handle.write(f"`define CAPTURE_MEMORIES {len(memories)}\n")
        handle.write("`define CAPTURE_MEMORY_NAMES '{"
                     + ", ".join(f'"{name}"' for name, _, _ in memories) + "}\n")
        width = max(level.cells[cell][pin][1] for _, cell, pin in memories) if memories else 1
        handle.write(f"`define CAPTURE_MEMORY_WIDTH {width}\n")

    lines = ["// Generated by scripts/scan_capture.py from the netlists", ""]
    connections = []
    for direction, name, width in final_ports:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in ("scan_in", "scan_en"):
            value = name
        else:
            value = port_value(direction, name, width, clocks, "clock")
        connections.append(f"    .{name}({value})")
    lines += [f"  {level.name} dut (", ",\n".join(connections), "  );", ""]

    reference = level.reference[level.name]
    connections = []
    for port in reference.ports:
        direction = reference.directions[port]
        width = len(reference.bits(port))
        value = port_value(direction, port, width, clocks, "reference_clock")
        connections.append(f"    .{port}({value})")
    lines += [f"  {REFERENCE_PREFIX}{level.name} reference (", ",\n".join(connections), "  );", ""]

    # Read data and enables of each macro at the capture edge
    lines.append("  task automatic sample_memories();")
    for number, (name, cell, pin) in enumerate(memories):
        path = "dut." + ".".join(escaped(part) for part in name.split("/"))
        enables = [enable for enable in level.cells[cell] if re.fullmatch(r"[AB]_MEN", enable)]
        if not enables:
            raise BenchError(f"{cell}: no enable pins in its model")
        read = f"{path}.{pin}"
        enabled = " || ".join(f"({path}.{enable} !== 1'b0)" for enable in enables)
        lines.append(f"    scan_capture_state::memory_read[{number}] = MEMORY_WIDTH'({read});")
        lines.append(f"    memory_bits[{number}] = $bits({read});")
        lines.append(f"    memory_unknown[{number}] += $countbits({read}, 1'bx, 1'bz);")
        lines.append(f"    if (!$isunknown({read})) memory_known[{number}]++;")
        lines.append(f"    if ({enabled}) memory_enabled[{number}]++;")
    lines += ["  endtask", ""]
    with open(os.path.join(out_dir, "scan_capture_instances.svh"), "w") as handle:
        handle.write("\n".join(lines))

    with open(os.path.join(out_dir, "flops.txt"), "w") as handle:
        for number, name in enumerate(level.names):
            handle.write(f"{number} {name}\n")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ------------------------------------------------------------------------------
# Verdict from the simulation log
# ------------------------------------------------------------------------------
def verdict(level, excluded, classes, log_path, patterns_wanted):
    problems = []
    for name, kind in sorted(excluded.items()):
        exists = name in level.spares if kind == "spare" else name in level.index
        if not exists:
            problems.append(f"excluded {kind} flop {name} does not exist")
    stale = sorted(set(excluded.items()) ^ set(classes.items()))
    if stale:
        problems.append(f"{len(stale)} differences between the excluded list and the "
                        f"netlist's structure, first {stale[0][0]} ({stale[0][1]})")

    flops = {}
    memory_lines = []
    total = None
    with open(log_path, errors="replace") as handle:
        for line in handle:
            text = line.rstrip("\n")
            if not text.startswith("CAPTURE"):
                continue
            match = FLOP_LINE.fullmatch(text)
            if match:
                number = int(match.group(1))
                if number >= len(level.names):
                    problems.append(f"flop index {number} out of range")
                    continue
                flops[level.names[number]] = [int(match.group(n)) for n in range(2, 6)]
                continue
            match = MEMORY_LINE.fullmatch(text)
            if match:
                memory_lines.append(text)
                continue
            match = TOTAL_LINE.fullmatch(text)
            if match:
                total = [int(value) for value in match.groups()]
                memory_lines.append(text)
                continue
            if text.startswith("CAPTURE-FAIL"):
                problems.append(text)
                continue
            problems.append(f"unparsed line: {text}")
    if total is None:
        problems.append("no CAPTURE-TOTAL line")
        total = [0] * 7
    patterns, flop_count = total[0], total[1]
    if patterns != patterns_wanted:
        problems.append(f"{patterns} patterns run, {patterns_wanted} asked for")
    if total[6] == 0:
        problems.append("no flop of the reference changed at its capture edge")
    if flop_count != len(level.names):
        problems.append(f"bench counted {flop_count} flops, the chains hold {len(level.names)}")

    # Flops on the list are excused from a computed value. Behind a macro the
    # reference still computes one wherever the copied read data is known,
    # and there the two must agree.
    failing = []
    excused = {kind: [0, 0, 0] for kind in CLASSES}
    for name, kind in excluded.items():
        if kind != "spare":
            excused[kind][0] += 1
            excused[kind][1] += patterns
    for name, (mismatches, reference_unknown, dut_unknown, first) in sorted(flops.items()):
        kind = excluded.get(name)
        if kind:
            excused[kind][1] -= reference_unknown
            excused[kind][2] += mismatches
            if kind == "memory" and mismatches:
                failing.append((name, mismatches, reference_unknown, dut_unknown, first))
            continue
        failing.append((name, mismatches, reference_unknown, dut_unknown, first))
    mismatched_bits = sum(item[1] + item[2] for item in failing)
    for name, mismatches, reference_unknown, dut_unknown, first in failing[:20]:
        print(f"  mismatch {name}: {mismatches} of {patterns} patterns differ, "
              f"{reference_unknown} unknown in the reference, {dut_unknown} unknown captured, "
              f"first at pattern {first}")
    for text in memory_lines:
        print("  " + text)
    for text in problems[:20]:
        print(f"  {text}")

    by_class = {kind: sum(1 for value in excluded.values() if value == kind) for kind in CLASSES}
    compared = len(level.names) - by_class["memory"] - by_class["crossing"]
    status = "PASS" if not problems and not failing else "FAIL"
    print(f"scan-capture: {level.name} {status} patterns {patterns} scan flops {level.scan_cells} "
          f"chained {len(level.names)} compared {compared} "
          f"excluded memory {by_class['memory']} crossing {by_class['crossing']} spare {by_class['spare']} "
          f"mismatches {len(failing)} flops {mismatched_bits} captures")
    for kind, label in (("memory", "behind macros"), ("crossing", "crossings")):
        if not patterns:
            break
        count, known, differ = excused[kind]
        print(f"scan-capture: {level.name} {label}: {count} flops, {known} of {count * patterns} "
              f"captures with a known reference, {differ} differ")
    return status == "PASS"


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("bench", "classify", "verdict"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, action="append",
                        help="final netlist of the level first, then its blocks'")
    parser.add_argument("--reference", required=True, action="append",
                        help="netlist before scan insertion of the level first, then its blocks'")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCE:CHAINS:FIRST, a block whose chains pass through")
    parser.add_argument("--cell-model", action="append", required=True)
    parser.add_argument("--excluded")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--patterns", type=int, default=0)
    args = parser.parse_args()

    try:
        level = Level(args)
        if args.command == "bench":
            os.makedirs(args.out, exist_ok=True)
            paired, unpaired = write_reference(level, args.reference,
                                               os.path.join(args.out, "reference.v"))
            write_bench(level, args.out)
            print(f"scan_capture: {args.top} {len(level.order)} chains, {len(level.names)} flops on "
                  f"chains, {len(level.spares)} off them, {paired} paired with reference flops by "
                  f"instance name, {len(unpaired)} reference flops unpaired")
            if unpaired or paired != len(level.names):
                for name in unpaired[:10]:
                    print(f"scan_capture: unpaired reference flop {name}")
                raise BenchError(f"{len(level.names) - paired} scan flops without a reference flop")
        elif args.command == "classify":
            classes = classify(level)
            write_excluded(args.out, args.top, classes)
            print(f"scan_capture: {args.top} classes written to {args.out}")
        else:
            if not args.excluded or not args.log:
                raise BenchError("verdict needs --excluded and --log")
            classes = classify(level)
            excluded = read_excluded(args.excluded, args.top)
            if not verdict(level, excluded, classes, args.log, args.patterns):
                return 1
    except (BenchError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_capture: {args.top} FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
