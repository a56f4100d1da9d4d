#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from clock_gates import BUFFER, INVERTER, read_modules

CELL = re.compile(r"^( +)(\w+?)_ASAP7_75t_(?:R|L|SL) ", re.M)
CELL_TYPE = re.compile(r'\(CELLTYPE "(\w+?)_ASAP7_75t_(?:R|L|SL)"\)')
FLOP = re.compile(r"^(DFF|SDF)")
CORE_ROOT = "u_clocks/u_core_root/"
# the flops that sample an asynchronous input by design: the first stage of every two-flop synchronizer, and
# both stages of each reset synchronizer of u_clocks, whose reset is released at any time
ASYNC_DATA = re.compile(r"^(\S*[./])?u_\w*sync\w*\.stage1(\[\d+\])?\$")
ASYNC_RESET = re.compile(r"^u_clocks/u_\w+_reset\.stage[12]_n\$")
SELECT_SYNCHRONIZERS = ["u_clocks/u_sync_a.stage1[1]", "u_clocks/u_sync_b.stage1[1]", "u_clocks/u_sync_core.stage1[2]"]
EXPECTED_ASYNC_DATA = 65
EXPECTED_ASYNC_RESET = 14
PROBES = 64


def fail(text):
    print(f"timed copy: FAIL, {text}")
    sys.exit(1)


def escaped(name):
    return "\\" + name + " "


def sdf_name(name):
    # the delay file escapes every character of a flat name that is not a letter, digit or underscore
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def core_leaves(instances):
    root = [cell for cell in instances if cell[1].startswith(CORE_ROOT)]
    if len(root) != 1 or "Y" not in root[0][2]:
        fail(f"{len(root)} cells named {CORE_ROOT}*, expected one with a Y pin")
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads[net].append((master, name, pin, pins))
    leaves = []
    seen = set()
    nets = [root[0][2]["Y"]]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, pins in loads[net]:
            if pin == "A" and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                nets.append(pins["Y"])
            elif pin == "CLK" and FLOP.match(master):
                leaves.append(name)
    return root[0][1], sorted(leaves)


def main():
    parser = argparse.ArgumentParser(description="timed simulation copy of a layout netlist and its delay file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="materon_pcs")
    parser.add_argument("--scope", default="pcs_clocks_timed_tb.dut.netlist", help="the netlist's instance in the bench")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlist)
        with open(arguments.netlist) as source:
            netlist_text = source.read()
        with open(arguments.sdf) as source:
            sdf_text = source.read()
    except OSError as error:
        fail(f"cannot read an input: {error}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    instances = modules[arguments.top]
    names = {name for _, name, _ in instances}

    root, leaves = core_leaves(instances)
    if not leaves:
        fail(f"no flop clock pin is reached from {root} through buffers and inverters")
    step = max(1, len(leaves) // PROBES)
    probes = leaves[::step][:PROBES]

    synchronizers = []
    for prefix in SELECT_SYNCHRONIZERS:
        found = [name for name in names if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            fail(f"{len(found)} cells named {prefix}*, expected one")
        synchronizers.append(found[0])

    # the delay file, one cell entry at a time
    entries = re.split(r"(?=^ \(CELL\n)", sdf_text, flags=re.M)
    header, cells = entries[0], entries[1:]
    if not cells or not sdf_text.rstrip().endswith(")"):
        fail(f"no cell entries in {arguments.sdf}")
    instance_pattern = re.compile(r"^  \(INSTANCE ?(.*?)\)$", re.M)
    async_data = async_reset = 0
    kept = []
    for cell in cells:
        match = instance_pattern.search(cell)
        if not match:
            fail("a cell entry of the delay file has no INSTANCE line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if ASYNC_DATA.match(name):
            cell, count = re.subn(r"^  \(TIMINGCHECK\n.*?^  \)\n", "", cell, flags=re.S | re.M)
            async_data += count
        elif ASYNC_RESET.match(name):
            cell, count = re.subn(r"^    \((RECOVERY|REMOVAL|RECREM) [^\n]*\n", "", cell, flags=re.M)
            async_reset += bool(count)
        kept.append(CELL_TYPE.sub(r'(CELLTYPE "\1_ASAP7_75t_R")', cell))
    if async_data != EXPECTED_ASYNC_DATA or async_reset != EXPECTED_ASYNC_RESET:
        fail(f"timing checks left out at {async_data} synchronizer first stages (expected {EXPECTED_ASYNC_DATA}) "
             f"and reset release checks at {async_reset} reset synchronizer flops (expected {EXPECTED_ASYNC_RESET})")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "netlist.v"), "w") as copy:
        copy.write(f"// written by scripts/timed_copy.py from {arguments.netlist}, every cell mapped to its RVT model\n")
        copy.write(CELL.sub(lambda match: f"{match.group(1)}{match.group(2)}_ASAP7_75t_R ", netlist_text))
    with open(os.path.join(arguments.out, "timed.sdf"), "w") as copy:
        copy.write(header + "".join(kept))
    with open(os.path.join(arguments.out, "probes.svh"), "w") as include:
        include.write(f"// written by scripts/timed_copy.py from {arguments.netlist}: {len(probes)} of the "
                      f"{len(leaves)} core clock leaves reached from {root} through buffers and inverters, and the "
                      f"clock pins of the select synchronizers\n")
        include.write(f"localparam int LEAVES = {len(probes)};\n")
        include.write(f"logic [LEAVES-1:0] leaf;\n")
        include.write("localparam string LEAF_NAMES [LEAVES] = '{\n")
        include.write(",\n".join(f'  "{name}"' for name in probes) + "\n};\n")
        for index, name in enumerate(probes):
            include.write(f"assign leaf[{index}] = {arguments.scope}.{escaped(name)}.CLK;\n")
        include.write("logic [2:0] select_clock;\n")
        for index, name in enumerate(synchronizers):
            include.write(f"assign select_clock[{index}] = {arguments.scope}.{escaped(name)}.CLK;\n")
    print(f"timed copy: PASS, {len(instances)} instances, {len(leaves)} core clock leaves ({len(probes)} watched), "
          f"checks left out at {async_data} synchronizer first stages and {async_reset} reset synchronizer flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
