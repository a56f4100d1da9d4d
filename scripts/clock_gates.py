#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
GATE_CELL = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
WRAPPER = "pcs_clock_gate"
WRAPPER_PINS = {"clk": "CLK", "enable": "ENA", "test_enable": "SE", "gated_clk": "GCLK"}
SCAN_ENABLE = "scan_en"


def unescape(name):
    return name.replace("\\", "")


def read_modules(path):
    with open(path) as source:
        text = source.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.groups()
        instances = []
        for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            master, instance, pins = cell.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            connections = {pin: unescape(net.replace(" ", ""))
                           for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
            instances.append((master, unescape(instance), connections))
        modules[name] = instances
    return modules


def wrapper_errors(modules):
    if WRAPPER not in modules:
        return []
    cells = [cell for cell in modules[WRAPPER] if GATE_CELL.match(cell[0])]
    if len(cells) != 1 or len(modules[WRAPPER]) != 1:
        return [f"{WRAPPER} holds {len(modules[WRAPPER])} cells, not one clock gate cell"]
    _, _, pins = cells[0]
    wrong = [port for port, pin in WRAPPER_PINS.items() if pins.get(pin) != port]
    if wrong:
        return [f"{WRAPPER} leaves its ports {wrong} off their cell pins"]
    return []


def gates_of(instances):
    gates = {}
    for master, name, pins in instances:
        if master == WRAPPER:
            gates[name] = {pin: pins.get(port) for port, pin in WRAPPER_PINS.items()}
        elif GATE_CELL.match(master):
            gates[name] = {pin: pins.get(pin) for pin in WRAPPER_PINS.values()}
    return gates


def common_prefix(names):
    parts = [re.split(r"(?<=[.\]])", name) for name in names]
    prefix = []
    for column in zip(*parts):
        if len(set(column)) != 1:
            break
        prefix.append(column[0])
    return "".join(prefix).rstrip(".") or "-"


def main():
    parser = argparse.ArgumentParser(description="clock gates of a netlist and the flops behind them")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="materon_pcs")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        print(f"error: no module {arguments.top} in {arguments.netlist}")
        return 1
    instances = modules[arguments.top]
    errors = wrapper_errors(modules)
    gates = gates_of(instances)

    # clock and test enable nets through buffers back to their gate output or port
    # repair may add buffers and inverter pairs, so a source counts only at an even number of inversions
    buffered = {}
    for master, name, pins in instances:
        if "A" in pins and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
            buffered[pins["Y"]] = (pins["A"], bool(INVERTER.match(master)))
    source_gate = {pins["GCLK"]: name for name, pins in gates.items()}

    def source_of(net):
        seen = set()
        inverted = False
        while net in buffered and net not in source_gate and net not in seen:
            seen.add(net)
            net, flip = buffered[net]
            inverted ^= flip
        return None if inverted else net

    behind = collections.defaultdict(list)
    flops = 0
    for master, name, pins in instances:
        if not FLOP.match(master):
            continue
        flops += 1
        net = source_of(pins.get("CLK"))
        if net in source_gate:
            behind[source_gate[net]].append(name)

    print(f"{'gate':44} {'flops':>6}  {'enable':20} {'test enable':12} group")
    for name in sorted(gates):
        pins = gates[name]
        members = behind.get(name, [])
        print(f"{name:44} {len(members):6d}  {pins['ENA'] or '-':20} {pins['SE'] or '-':12} {common_prefix(members)}")
        if source_of(pins["SE"]) != SCAN_ENABLE:
            errors.append(f"{name} has its test enable on {pins['SE']}, not {SCAN_ENABLE}, so scan shift stops at its flops")
        if not members:
            errors.append(f"{name} clocks no flop")
    gated = sum(len(members) for members in behind.values())
    print(f"{len(gates)} clock gates, {gated} of {flops} flops behind them")

    for error in errors:
        print(f"error: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
