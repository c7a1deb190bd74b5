#!/usr/bin/env python3
"""Write the netlist patch of the statistics-record ECO as Tcl data for eco.tcl.

The base netlist keeps the decision stage as a module of its own, so each of
its ports is found as a pin of a cell inside it. The patch netlist names its
ports after those ports (base_X for an output X of the frozen stage).
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def modules(text):
    found = {}
    for match in re.finditer(r"^module\s+(\\?\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        found[match.group(1).lstrip("\\")] = match.group(3)
    return found


def cells(body):
    result = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "reg", "inout"):
            continue
        connections = {pin: net.replace("\\", "").strip() for pin, net in PIN.findall(pins)}
        result.append((master.lstrip("\\"), name.lstrip("\\"), connections))
    return result


def directions(body):
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    return ports


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="hierarchical synthesized netlist of the base bank")
    parser.add_argument("--module", required=True, help="kept decision module, or its name before the elaborated suffix")
    parser.add_argument("--patch", required=True, help="mapped netlist of the patch")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = modules(open(args.base).read())
    names = [name for name in base if name == args.module or name.startswith(args.module + "$")]
    if len(names) != 1:
        sys.exit(f"patch_plan: {args.module} names {len(names)} modules of {args.base}")
    args.module = names[0]
    stage = base[args.module]
    stage_ports = directions(stage)
    # The flow removes the buffers that synthesis puts on the stage's
    # outputs, so a port's driver is the first cell behind them.
    net_driver = {}
    net_loads = {}
    buffers = {}
    buffer_outputs = {}
    output_pins = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
    for master, name, connections in cells(stage):
        for pin, net in connections.items():
            if pin in output_pins:
                net_driver[net] = (name, pin)
            else:
                net_loads.setdefault(net, []).append((name, pin))
        if master.startswith("BUF"):
            buffers[name] = connections["A"]
            buffer_outputs[name] = [(pin, net) for pin, net in connections.items() if pin == "Y"]
    drivers = {}
    loads = {}
    for port, kind in stage_ports.items():
        if kind == "output":
            net = port
            while net in net_driver and net_driver[net][0] in buffers:
                net = buffers[net_driver[net][0]]
            if net in net_driver:
                drivers[port] = net_driver[net]
        else:
            # A buffer on an input goes too, so a load behind it serves.
            pending = [port]
            while pending and port not in loads:
                net = pending.pop(0)
                for name, pin in net_loads.get(net, []):
                    if name in buffers:
                        pending.append(next(out for out_pin, out in buffer_outputs[name]))
                    elif port not in loads:
                        loads[port] = (name, pin)
    assigned = re.findall(r"^\s*assign\s+(\S+)\s*=", stage, re.M)
    if assigned:
        sys.exit(f"patch_plan: ports of {args.module} driven by assign: {assigned}")

    patch_text = open(args.patch).read()
    patch_modules = modules(patch_text)
    if len(patch_modules) != 1:
        sys.exit("patch_plan: the patch netlist must hold one module")
    patch = next(iter(patch_modules.values()))
    patch_ports = directions(patch)
    if re.search(r"^\s*assign\s", patch, re.M):
        sys.exit("patch_plan: the patch netlist connects ports by assign")

    # Each patch port resolves to a reference that eco.tcl finds on the database.
    references = {}
    for port, kind in patch_ports.items():
        if kind == "input" and port.startswith("base_"):
            stage_port = port[len("base_"):]
            if stage_port not in drivers:
                sys.exit(f"patch_plan: no driver of {stage_port} inside {args.module}")
            references[port] = ("driver",) + drivers[stage_port]
        elif kind == "input" and port in ("record_unchecked_n", "statistics_n"):
            references[port] = ("flop",)
        elif kind == "input" and port in drivers:
            references[port] = ("driver",) + drivers[port]
        elif kind == "input":
            if port not in loads:
                sys.exit(f"patch_plan: no load of {port} inside {args.module}")
            references[port] = ("load",) + loads[port]
        elif port == "status_unchecked":
            references[port] = ("status",)
        else:
            if port not in drivers:
                sys.exit(f"patch_plan: no driver of {port} inside {args.module}")
            references[port] = ("replace",) + drivers[port]

    with open(args.output, "w") as out:
        out.write("set patch_ports {\n")
        for port in sorted(references):
            out.write(f"  {tcl_word(port)} {tcl_word(' '.join(references[port]))}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for master, name, connections in cells(patch):
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {tcl_word(master)} {tcl_word(name)} {{{pins}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
