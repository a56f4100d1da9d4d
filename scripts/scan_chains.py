#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

from check_floorplan import read_lefs, read_netlist, unescape

CHAINS = 16
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
CELL = re.compile(r"^( +)(\w+?)_ASAP7_75t_(?:R|L|SL) ", re.M)
CLOCK_TO_Q_NS = 0.05


def fail(text):
    print(f"scan chains: FAIL, {text}")
    sys.exit(1)


def follow(net, instances, loads, outputs):
    reached = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        net, inversions = frontier.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net):
            reached.append(("port", net, inversions))
        for name, pin in loads.get(net, ()):
            if name is None:
                if pin.startswith("scan_out["):
                    reached.append(("port", pin, inversions))
                elif pin not in seen:
                    seen.add(pin)
                    frontier.append((pin, inversions))
                continue
            master, pins = instances[name]
            if pin == "SI":
                reached.append(("flop", name, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                step = 1 if INVERTER.match(master) else 0
                for output, following in pins.items():
                    following = unescape(following)
                    if output in outputs.get(master, ()) and following not in seen:
                        seen.add(following)
                        frontier.append((following, inversions + step))
    return reached


def trace(index, instances, loads, outputs, on_chain):
    start = f"scan_in[{index}]"
    reached = follow(start, instances, loads, outputs)
    flops = []
    inversions = 0
    where = start
    while True:
        if not reached:
            return None, f"chain {index} stops after {len(flops)} flops at {where}, which reaches no scan input"
        if len(reached) > 1:
            names = ", ".join(target for _, target, _ in reached[:3])
            return None, f"chain {index} forks after {len(flops)} flops at {where}, to {names}"
        kind, target, step = reached[0]
        inversions += step
        if kind == "port":
            if target != f"scan_out[{index}]":
                return None, f"chain {index} ends at {target} instead of scan_out[{index}]"
            return (len(flops), inversions, flops), None
        if target in on_chain:
            return None, f"chain {index} reaches {target} again, which is on chain {on_chain[target]}"
        on_chain[target] = index
        flops.append(target)
        master, pins = instances[target]
        if "QN" not in pins:
            return None, f"chain {index} stops at {target}, whose QN is unconnected"
        inversions += 1
        where = target
        reached = follow(unescape(pins["QN"]), instances, loads, outputs)


def simulation_copy(netlist, instances, outputs, folder, source):
    with open(netlist) as text:
        text = text.read()
    pins = collections.defaultdict(set)
    for master, connections in instances.values():
        pins[master] |= set(connections)

    # flops get a small clock-to-output delay, so that the zero-delay clock buffers of a tree cannot race the shift
    flops = {}
    for master in pins:
        match = re.match(r"(\w+?)_ASAP7_75t_(?:R|L|SL)$", master)
        if match and FLOP.match(match.group(1)):
            flops.setdefault(match.group(1), set())
            flops[match.group(1)] |= {(pin, pin in outputs.get(master, ())) for pin in pins[master]}

    def rename(match):
        indent, base = match.groups()
        return f"{indent}{base}_clock_to_q " if base in flops else f"{indent}{base}_ASAP7_75t_R "

    with open(os.path.join(folder, "netlist.v"), "w") as copy:
        copy.write(f"// written by scripts/scan_chains.py from {source}, every cell mapped to its RVT model\n")
        copy.write(CELL.sub(rename, text))

    with open(os.path.join(folder, "clock_to_q.v"), "w") as models:
        models.write("// written by scripts/scan_chains.py\n`timescale 1ns/1ps\n")
        for base, ports in sorted(flops.items()):
            ports = sorted(ports)
            names = ", ".join(pin for pin, _ in ports)
            models.write(f"\nmodule {base}_clock_to_q ({names});\n")
            for pin, output in ports:
                models.write(f"  {'output' if output else 'input'} {pin};\n")
            for pin, output in ports:
                if output:
                    models.write(f"  wire {pin}_early;\n")
            connections = ", ".join(f".{pin}({pin}_early)" if output else f".{pin}({pin})" for pin, output in ports)
            models.write(f"  {base}_ASAP7_75t_R flop ({connections});\n")
            for pin, output in ports:
                if output:
                    models.write(f"  assign #{CLOCK_TO_Q_NS} {pin} = {pin}_early;\n")
            models.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="scan chains of a layout netlist, for the scan shift bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the chain list and the simulation copy")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    lefs = glob.glob(os.path.join(arguments.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(arguments.platform, "lef/fakeregfile_*.lef"))
    if not lefs:
        fail(f"no cell LEF under {arguments.platform}")
    _, outputs = read_lefs(lefs)
    try:
        instances, _, loads = read_netlist(arguments.netlist, outputs)
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    if not instances:
        fail(f"no instances in {arguments.netlist}")

    on_chain = {}
    chains = []
    errors = []
    for index in range(CHAINS):
        chain, error = trace(index, instances, loads, outputs, on_chain)
        if error:
            errors.append(error)
        else:
            chains.append((index,) + chain)

    scan_flops = [name for name, (master, pins) in instances.items() if "SI" in pins or master.startswith("SDF")]
    off = sorted(name for name in scan_flops if name not in on_chain)
    plain = [name for name, (master, _) in instances.items() if FLOP.match(master) and not master.startswith("SDF")]

    for index, length, inversions, flops in chains:
        print(f"chain {index}: {length} flops, {inversions} inversions, {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")
    print(f"{len(plain)} flops without a scan input stay off the chains")
    for error in errors:
        print(f"error: {error}")
    if off:
        print(f"error: {len(off)} flops with a scan input lie on no chain, such as {', '.join(off[:3])}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as listing:
        for index, length, inversions, _ in chains:
            listing.write(f"{index} {length} {inversions % 2}\n")

    if errors or off:
        fail(f"{len(chains)} of {CHAINS} chains reach their scan_out, {len(off)} scan flops on no chain")
    simulation_copy(arguments.netlist, instances, outputs, arguments.out, arguments.netlist)
    lengths = [length for _, length, _, _ in chains]
    print(f"scan chains: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
