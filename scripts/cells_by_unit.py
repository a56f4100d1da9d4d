#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_modules(path):
    modules = {}
    name = None
    body = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*module\s+([A-Za-z_][\w$]*)", line)
            if match:
                name = match.group(1)
                body = []
                continue
            if re.match(r"\s*endmodule", line):
                modules[name] = "".join(body)
                name = None
                continue
            if name is not None:
                body.append(line)
    return modules


def instances(body):
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports))
        yield master, name.lstrip("\\"), pins


def unit_of(name):
    match = re.match(r"(u_[A-Za-z0-9_]+?)(\d*)[./\[]", name + ".")
    if not match:
        return "top level"
    return match.group(1) + match.group(2) if match.group(1) in ("u_lane", "u_lane_fifo") else match.group(1)


def leaf_count(modules, master, cache):
    if master not in modules:
        return 1
    if master not in cache:
        cache[master] = sum(leaf_count(modules, child, cache) for child, _, _ in instances(modules[master]))
    return cache[master]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="materon_pcs")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"error: no module {arguments.top} in {arguments.netlist}")

    counts = collections.Counter()
    registers = collections.Counter()
    driver_of = {}
    inputs_of = {}
    seeds = []
    cache = {}
    gates = 0
    for master, name, pins in instances(modules[arguments.top]):
        if master in modules:
            counts[unit_of(name)] += leaf_count(modules, master, cache)
            continue
        sequential = master.startswith(("DFF", "SDF", "fakeregfile")) or master.startswith("ICG")
        if sequential:
            counts[unit_of(name)] += 1
            registers[unit_of(name)] += 1
            seeds.append((name, unit_of(name), [net for pin, net in pins.items() if pin not in OUTPUT_PINS]))
            continue
        gates += 1
        inputs_of[name] = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_of[net] = name

    # a gate belongs to the nearest register or macro that it feeds, found backwards from all of them at once,
    # so a gate shared by two units counts once, with the nearer
    owner = {}
    queue = collections.deque()
    for _, unit, nets in seeds:
        for net in nets:
            queue.append((net, unit))
    while queue:
        net, unit = queue.popleft()
        gate = driver_of.get(net)
        if gate is None or gate in owner:
            continue
        owner[gate] = unit
        for source in inputs_of[gate]:
            queue.append((source, unit))
    for gate in inputs_of:
        counts[owner.get(gate, "ports only")] += 1

    total = sum(counts.values())
    print(f"{'unit':<16} {'cells':>8} {'registers':>10} {'share':>7}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:<16} {count:>8} {registers[unit]:>10} {100.0 * count / total:>6.1f}%")
    print(f"{'total':<16} {total:>8} {sum(registers.values()):>10}")


if __name__ == "__main__":
    main()
