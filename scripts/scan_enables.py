#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from clock_gates import BUFFER, INVERTER, read_modules

SCAN_FLOP = re.compile(r"^SDF")
GATE_CELL = re.compile(r"^ICG")
SCAN_ENABLE = "scan_en"


def main():
    parser = argparse.ArgumentParser(description="scan enable pins of a layout netlist, traced back to the scan_en port")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="materon_pcs")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlist)
    except OSError as error:
        print(f"scan enables: FAIL, cannot read the netlist: {error}")
        return 1
    if arguments.top not in modules:
        print(f"scan enables: FAIL, no module {arguments.top} in {arguments.netlist}")
        return 1
    instances = modules[arguments.top]

    # each buffer or inverter output back to its input
    buffered = {}
    for master, name, pins in instances:
        if "A" in pins and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
            buffered[pins["Y"]] = (pins["A"], bool(INVERTER.match(master)), name)

    def source_of(net):
        seen = set()
        inversions = 0
        stages = 0
        while net in buffered and net not in seen:
            seen.add(net)
            net, flip, _ = buffered[net]
            inversions += flip
            stages += 1
        return net, inversions, stages

    # the scan_shift case analysis holds SE at 1 only where scan_en reaches it with an even number of inversions
    errors = []
    counts = collections.Counter()
    deepest = 0
    for master, name, pins in instances:
        if SCAN_FLOP.match(master):
            kind = "scan flop"
        elif GATE_CELL.match(master):
            kind = "clock gate"
        else:
            continue
        net = pins.get("SE")
        if net is None:
            errors.append(f"{kind} {name} ({master}) has no SE connection")
            continue
        source, inversions, stages = source_of(net)
        if source != SCAN_ENABLE:
            errors.append(f"{kind} {name} has SE on net {net}, which comes from {source}, not from {SCAN_ENABLE} through buffers and inverters")
        elif inversions % 2:
            errors.append(f"{kind} {name} has SE on net {net}, which is {SCAN_ENABLE} inverted ({inversions} inverters)")
        else:
            counts[kind] += 1
            deepest = max(deepest, stages)

    scan_flops = sum(1 for master, _, _ in instances if SCAN_FLOP.match(master))
    gates = sum(1 for master, _, _ in instances if GATE_CELL.match(master))
    if not scan_flops:
        errors.append(f"no scan flop in {arguments.top}")
    print(f"{counts['scan flop']} of {scan_flops} scan flops and {counts['clock gate']} of {gates} clock gates "
          f"take SE from {SCAN_ENABLE}, through at most {deepest} buffers and inverters")
    for error in errors[:20]:
        print(f"error: {error}")
    if len(errors) > 20:
        print(f"error: and {len(errors) - 20} more")
    if errors:
        print(f"scan enables: FAIL, {len(errors)} SE pins not held by {SCAN_ENABLE}")
        return 1
    print(f"scan enables: PASS, every SE pin follows {SCAN_ENABLE} through buffers and inverter pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
