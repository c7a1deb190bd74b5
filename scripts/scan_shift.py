#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_models  # noqa: E402

PROJECT = Path(__file__).resolve().parent.parent

# A short irregular pattern, then a lone 1 as a marker. Any error of one
# cycle in a chain's length moves some bit of it onto a different value.
PATTERN = "00110101" + "00000000" + "1" + "0000000"
MARGIN = 16
SHIFT_PERIOD_NS = 5.0
CLOCK_OFFSET_NS = 1.0


class TraceError(Exception):
    pass


# NETLIST READING
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([A-Za-z_][A-Za-z0-9_$]*)|(\S)", re.S)


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, number, name, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif number is not None:
            tokens.append(("number", number))
        elif name is not None:
            tokens.append(("name", name))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    return [f"1'b{bit}" for bit in format(int(digits, base), f"0{width}b")[-int(width):]]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections   # pin name to bits, most significant first
        self.pins = {}                   # pin bit to net bit


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name to (direction, msb, lsb), lsb None for a scalar
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            if len(select) == 1:
                return [f"{name}[{select[0]}]"]
            step = -1 if select[0] >= select[1] else 1
            return [f"{name}[{index}]" for index in range(select[0], select[1] + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        return self.bits(name) if lsb is not None else [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise TraceError("netlist ends early")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise TraceError(f"netlist has {value!r} where {expected!r} belongs")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = (keyword, span[0] if span else None, span[1] if span else None)
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                if self.peek() == "#":
                    depth = 0
                    while True:
                        token = self.take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(keyword, name, connections))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        select = None
        if self.peek() == "[":
            self.take("[")
            select = [int(self.take())]
            if self.peek() == ":":
                self.take(":")
                select.append(int(self.take()))
            self.take("]")
        return module.bits(value, select)


# CONNECTIVITY
class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.links = {}
        for module in modules.values():
            self.connect(module)

    def pin_bits(self, instance, pin, bits):
        child = self.modules.get(instance.cell)
        if child is not None and pin in child.ports and child.ports[pin][2] is not None:
            names = child.port_bits(pin)
        elif len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        if len(names) != len(bits):
            raise TraceError(f"{instance.name}: pin {pin} has {len(bits)} bits, its module {len(names)}")
        return dict(zip(names, bits))

    def pin_direction(self, instance, pin):
        child = self.modules.get(instance.cell)
        base = pin.split("[")[0]
        if child is not None:
            return child.ports.get(base, ("input",))[0]
        cell = self.library.get(instance.cell)
        if cell is not None:
            return dict(cell.pins).get(pin, "input")
        return "input"

    def connect(self, module):
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for target, source in module.assigns:
            for left, right in zip(target, source):
                if not right.startswith("1'b"):
                    parent[root(left)] = root(right)

        loads = {}
        drivers = {}
        ports = {}
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                for pin_bit, net_bit in self.pin_bits(instance, pin, bits).items():
                    net = root(net_bit)
                    instance.pins[pin_bit] = net
                    if self.pin_direction(instance, pin_bit) == "output":
                        drivers[net] = (instance, pin_bit)
                    else:
                        loads.setdefault(net, []).append((instance, pin_bit))
        for name in module.ports:
            for bit in module.port_bits(name):
                ports.setdefault(root(bit), []).append(bit)
        self.links[module.name] = (root, loads, drivers, ports)

    def repeater(self, instance):
        cell = self.library.get(instance.cell)
        return cell.repeater() if cell is not None else None

    def next_stages(self, module, net, inversions=0, visited=None):
        root, loads, drivers, ports = self.links[module.name]
        visited = set() if visited is None else visited
        visited.add(net)
        found = []
        for instance, pin in loads.get(net, []):
            kind = self.repeater(instance)
            if kind is not None:
                output = self.library[instance.cell].outputs()[0]
                if instance.pins.get(output, net) not in visited:
                    found += self.next_stages(module, instance.pins[output], inversions + (kind == "inverter"), visited)
            elif instance.cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif instance.cell in self.modules and pin.startswith("scan_in"):
                found.append(("block", instance, pin, inversions))
        for bit in ports.get(net, []):
            if bit.startswith("scan_out") and module.ports[bit.split("[")[0]][0] == "output":
                found.append(("port", None, bit, inversions))
        return found

    # Follows a chain from an input port bit of the module to a scan output
    # port, into blocks on the way. Each flop comes with the instance path
    # that leads to it, and each block's part of the chain is kept apart.
    def trace(self, module, start, path=()):
        root, loads, drivers, ports = self.links[module.name]
        net = root(start)
        flops = []
        segments = [(module.name, start, [])]
        inversions = 0
        seen = set()
        while True:
            stages = self.next_stages(module, net)
            if len(stages) != 1:
                where = flops[-1][1].name if flops else start
                raise TraceError(f"{module.name}: chain from {start} reaches {len(stages)} scan inputs after {where}")
            kind, instance, pin, count = stages[0]
            inversions += count
            if kind == "port":
                return flops, inversions, pin, segments
            if (id(instance), pin) in seen:
                raise TraceError(f"{module.name}: chain from {start} loops at {instance.name}")
            seen.add((id(instance), pin))
            if kind == "flop":
                flops.append((path, instance))
                segments[0][2].append(instance.name)
                net = instance.pins.get("QN")
                if net is None:
                    raise TraceError(f"{module.name}: {instance.name} has no QN")
                continue
            child = self.modules[instance.cell]
            inner, inner_inversions, exit_pin, inner_segments = self.trace(child, pin, path + ((module, instance),))
            flops += inner
            inversions += inner_inversions
            segments += [(name, f"{instance.name}/{port}", names) for name, port, names in inner_segments]
            if exit_pin not in instance.pins:
                raise TraceError(f"{instance.name}: {exit_pin} is not connected")
            net = instance.pins[exit_pin]

    def clock_port(self, path, flop, module):
        stack = list(path)
        root, loads, drivers, ports = self.links[module.name]
        net = flop.pins.get("CLK")
        inverted = False
        for _ in range(1000):
            if net is None:
                break
            inputs = [bit for bit in ports.get(net, []) if module.ports[bit.split("[")[0]][0] == "input"]
            if inputs:
                if not stack:
                    return inputs[0] + (" inverted" if inverted else "")
                module, instance = stack.pop()
                root, loads, drivers, ports = self.links[module.name]
                net = instance.pins.get(inputs[0])
                continue
            if net not in drivers:
                break
            instance, pin = drivers[net]
            kind = self.repeater(instance)
            if instance.cell.startswith("ICG"):
                net = instance.pins.get("CLK")
            elif kind is not None:
                inverted ^= kind == "inverter"
                net = instance.pins.get(self.library[instance.cell].inputs()[0])
            else:
                break
        raise TraceError(f"clock of {flop.name} does not trace to a port")


# CHAIN REPORTS
def read_report(path):
    design = None
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "design":
            design = fields[1]
        elif fields[0] == "chain":
            current = {"clock": fields[3], "length": int(fields[5]), "flops": []}
            chains[f"scan_in[{fields[1]}]"] = current
        elif current is not None:
            current["flops"].append(fields[0].replace("\\", ""))
    if design is None:
        raise TraceError(f"{path} names no design")
    for port, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise TraceError(f"{path}: {port} gives length {chain['length']} for {len(chain['flops'])} flops")
    return design, chains


# TESTBENCH
def testbench(top, chains, clock_ports):
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, msb, lsb) in top.ports.items():
        width = f"[{msb}:{lsb}] " if lsb is not None else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        else:
            value = "1'b1" if name in ("scan_en", "test_mode", "rst_n", "presetn") else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("")

    # Each further clock starts a little later, so that no chain can pass
    # on another chain's edges.
    half = SHIFT_PERIOD_NS / 2
    for index, clock in enumerate(sorted(clock_ports)):
        offset = CLOCK_OFFSET_NS * index
        lines.append(f"  initial begin #{offset + half}; forever #{half} {clock} = ~{clock}; end")
    lines.append("")

    pattern = "".join(reversed(PATTERN))
    lines.append(f"  localparam [{len(PATTERN) - 1}:0] PATTERN = {len(PATTERN)}'b{pattern};")
    lines.append("  integer finished = 0;")
    for number, chain in enumerate(chains):
        cycles = chain["length"] + len(PATTERN) + MARGIN
        lines += [
            "",
            f"  initial begin : chain_{number}",
            "    integer cycle;",
            f"    reg [0:{cycles - 1}] samples;",
            f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
            f"      @(negedge {chain['clock']});",
            f"      samples[cycle] = {chain['output']};",
            f"      {chain['input']} = cycle < {len(PATTERN)} ? PATTERN[cycle] : 1'b0;",
            "    end",
            f"    $write(\"SAMPLES {number} \");",
            f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) $write(\"%b\", samples[cycle]);",
            "    $write(\"\\n\");",
            "    finished = finished + 1;",
            "  end",
        ]
    lines += ["", f"  initial begin wait (finished == {len(chains)}); $finish; end", "endmodule", ""]
    return "\n".join(lines)


def judge(samples, length, inverted):
    expected = "".join(str(int(bit) ^ inverted) for bit in PATTERN)
    if samples[length:length + len(PATTERN)] == expected:
        return None
    for polarity in (inverted, 1 - inverted):
        shifted = "".join(str(int(bit) ^ polarity) for bit in PATTERN)
        found = samples.find(shifted)
        if found >= 0:
            return (f"pattern {'inverted' if polarity else 'true'} after {found} cycles, "
                    f"{'inverted' if inverted else 'true'} after {length} expected")
    return "pattern never seen"


# MAIN
def main():
    arguments = argparse.ArgumentParser(description="Scan shift simulation of every chain of a level, in Icarus.")
    arguments.add_argument("--top", required=True, help="module of the level")
    arguments.add_argument("--netlist", action="append", required=True, help="gate-level netlist, the level's and its blocks'")
    arguments.add_argument("--chains", action="append", required=True, help="scan_chains.rpt of the level and of each block")
    arguments.add_argument("--work", required=True, help="folder for the models, testbench and simulation")
    arguments.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    arguments.add_argument("--models", default=str(PROJECT / "rtl/models"), help="simulation models of the macros")
    options = arguments.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # NETLISTS AND CELLS
    modules = {}
    for path in options.netlist:
        try:
            modules.update(Parser(verilog_tokens(Path(path).read_text())).modules())
        except TraceError as error:
            sys.exit(f"scan_shift: {path}: {error}")
    if options.top not in modules:
        sys.exit(f"scan_shift: no module {options.top} in the netlists")
    macros = {path.stem: path for path in Path(options.models).glob("*.sv")}
    used = {instance.cell for module in modules.values() for instance in module.instances}
    cells = sorted(used - set(modules) - set(macros))
    tags = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    vts = {tags.get(cell.rsplit("_", 1)[-1], "") for cell in cells}
    files = [path for path in liberty_models.liberty_files(options.liberty) if any(f"_{vt}_" in path.name for vt in vts)]
    library = liberty_models.read_cells(files, cells)

    # Cells that are only physical (taps, fill) have no Liberty entry and no pins.
    connected = {instance.cell for module in modules.values() for instance in module.instances if instance.connections}
    models = []
    for cell in cells:
        if cell in library:
            models.append(liberty_models.verilog_model(library[cell]))
        elif cell not in connected:
            models.append(f"module {cell} ();\nendmodule\n")
        else:
            sys.exit(f"scan_shift: no Liberty model for {cell}")
    (work / "cells.v").write_text("".join(models))
    design = Design(modules, library)

    # REPORTS
    reports = {}
    for path in options.chains:
        name, chains = read_report(path)
        reports[name] = chains

    # CHAINS
    top = modules[options.top]
    chains = []
    ports = sorted(top.port_bits("scan_in"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    for port in ports:
        try:
            flops, inversions, output, segments = design.trace(top, port)
            if not flops:
                raise TraceError("no flops")
            path, first = flops[0]
            inner = path[-1][1].cell if path else options.top
            clock = design.clock_port(path, first, modules[inner])
        except TraceError as error:
            failures.append(port)
            print(f"chain {port}: not traced, {error}")
            continue

        # The netlist must hold each block's part of the chain as its report
        # lists it. The simulation still runs on the report's length.
        differences = []
        if output != port.replace("scan_in", "scan_out"):
            differences.append(f"ends on {output}")
        length = 0
        for module_name, start, names in segments:
            if module_name not in reports:
                differences.append(f"no chains report for {module_name}")
                continue
            listed = reports[module_name].get(start.split("/")[-1], {"flops": []})["flops"]
            length += len(listed)
            if names != listed:
                order = ", in another order" if len(names) == len(listed) else ""
                differences.append(f"{start} has {len(names)} flops in the netlist, {len(listed)} in the report{order}")
        chains.append({"input": port, "output": output, "clock": clock, "length": length,
                       "inversions": inversions, "differences": differences})

    # SIMULATION
    clock_ports = {chain["clock"] for chain in chains}
    unknown = [clock for clock in clock_ports if clock not in top.ports]
    if unknown:
        sys.exit(f"scan_shift: chains clocked by {', '.join(unknown)}")
    (work / "scan_shift_tb.v").write_text(testbench(top, chains, clock_ports))
    sources = [str(work / "scan_shift_tb.v"), str(work / "cells.v")] + options.netlist
    sources += [str(macros[name]) for name in sorted(used & set(macros))]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        sys.exit("scan_shift: iverilog failed")
    run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
    (work / "scan_shift.log").write_text(run.stdout + run.stderr)
    samples = dict(re.findall(r"^SAMPLES (\d+) ([01xz]+)$", run.stdout, re.M))

    # RESULTS
    for number, chain in enumerate(chains):
        inverted = (chain["length"] + chain["inversions"]) % 2
        seen = samples.get(str(number))
        faults = chain["differences"] + [judge(seen, chain["length"], inverted) if seen else "no samples"]
        faults = [fault for fault in faults if fault]
        if faults:
            failures.append(chain["input"])
        print(f"chain {chain['input']} to {chain['output']}: clock {chain['clock']}, length {chain['length']}, "
              f"{chain['inversions']} inverters, {'inverted' if inverted else 'true'}: "
              f"{'FAIL, ' + '; '.join(faults) if faults else 'pass'}")
    print(f"scan shift {options.top}: {len(ports)} chains, {len(set(failures))} failing")
    return 1 if failures or run.returncode != 0 else 0


if __name__ == "__main__":
    sys.exit(main())
