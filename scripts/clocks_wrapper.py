#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(")

# ports of pcs_clocks that the flat netlist has as tile ports
PORT_INPUTS = ["clk_a", "clk_b", "clk_fab", "scan_clk", "rx_clk0", "rx_clk1", "test_mode",
               "rst_core_n", "rst_fab_n", "rst_rx0_n", "rst_rx1_n"]

# tile inputs outside u_clocks, held idle
IDLE_INPUTS = {"scan_en": "1'b0", "scan_in": "16'd0", "rx0_data": "64'd0", "rx0_valid": "1'b0",
               "rx1_data": "64'd0", "rx1_valid": "1'b0", "ring_in_data": "16'd0", "ring_in_sop": "1'b0",
               "ring_in_valid": "1'b0", "pbus_in": "576'd0"}

# the synchronizer inputs that carry select_b, by the RTL's bit order of async_in
SELECT_INPUTS = ["u_clocks/u_sync_a.stage1[1]", "u_clocks/u_sync_b.stage1[1]", "u_clocks/u_sync_core.stage1[2]"]

# flops whose inverted output is a reset output of the unit (sync_rst = ~stage2_n)
RESET_FLOPS = {
    "core_reset": "u_clocks/u_core_reset.stage2_n",
    "core_lane_reset[0]": "u_clocks/u_core_lane0_reset.stage2_n",
    "core_lane_reset[1]": "u_clocks/u_core_lane1_reset.stage2_n",
    "rx_rst[0]": "u_clocks/u_rx0_reset.stage2_n",
    "rx_rst[1]": "u_clocks/u_rx1_reset.stage2_n",
    "fab_rst": "u_clocks/u_fab_reset.stage2_n",
    "fab_core_rst": "u_clocks/u_fab_core_reset.stage2_n",
}

ROOTS = {
    "core_clk": "u_clocks/u_core_root/",
    "fab_clk": "u_clocks/u_fab_root/u_output/",
    "rx0_clk": "u_clocks/u_rx0_root/u_output/",
    "rx1_clk": "u_clocks/u_rx1_root/u_output/",
}


def fail(text):
    print(f"clocks wrapper: FAIL, {text}")
    sys.exit(1)


def read_instances(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name.lstrip("\\").strip()] = (master, set(PIN.findall(body)))
    return instances


def one(instances, prefix, exact_base=False):
    if exact_base:
        # a register keeps its RTL name, with the synthesis suffix after a dollar sign
        found = [name for name in instances if name == prefix or name.startswith(prefix + "$")]
    else:
        found = [name for name in instances if name.startswith(prefix)]
    if len(found) != 1:
        fail(f"{len(found)} cells named {prefix}*, expected one")
    return found[0]


def reference(name, pin):
    return f"netlist.\\{name} .{pin}"


def flop_output(instances, name, inverted):
    # the value of the register named name, or its complement when inverted
    _, pins = instances[name]
    if "QN" in pins:
        return reference(name, "QN") if inverted else "~" + reference(name, "QN")
    if "Q" in pins:
        return "~" + reference(name, "Q") if inverted else reference(name, "Q")
    fail(f"{name} has neither Q nor QN")


def main():
    parser = argparse.ArgumentParser(description="pcs_clocks as a thin wrapper around the flat tile netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    instances = read_instances(arguments.netlist)
    if not any(name.startswith("u_clocks/") for name in instances):
        fail(f"no cell of u_clocks in {arguments.netlist}")

    lines = ["module pcs_clocks (",
             "  input  logic       clk_a,", "  input  logic       clk_b,", "  input  logic       clk_fab,",
             "  input  logic       scan_clk,", "  input  logic       rx_clk0,", "  input  logic       rx_clk1,",
             "  input  logic       test_mode,", "  input  logic       select_b,",
             "  input  logic       rst_core_n,", "  input  logic       rst_fab_n,",
             "  input  logic       rst_rx0_n,", "  input  logic       rst_rx1_n,",
             "  output logic       core_clk,", "  output logic       fab_clk,",
             "  output logic       rx0_clk,", "  output logic       rx1_clk,",
             "  output logic       b_selected,", "  output logic       core_rst,",
             "  output logic [1:0] core_lane_rst,", "  output logic [1:0] rx_rst,",
             "  output logic       fab_rst,", "  output logic       fab_core_rst", ");", ""]

    lines.append("  logic       core_reset;")
    lines.append("  logic [1:0] core_lane_reset;")
    lines.append("  logic       core_hold;")
    lines.append("")
    connections = [f"    .{port} ({port})" for port in PORT_INPUTS]
    connections += [f"    .{port} ({value})" for port, value in IDLE_INPUTS.items()]
    lines.append("  materon_pcs netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # select_b reaches the mux only through these three flops, so it is forced at their inputs
    lines.append("  initial begin")
    for prefix in SELECT_INPUTS:
        name = one(instances, prefix, exact_base=True)
        if "D" not in instances[name][1]:
            fail(f"{name} has no D pin")
        lines.append(f"    force {reference(name, 'D')} = select_b;")
    lines.append("  end")
    lines.append("")

    for signal, prefix in ROOTS.items():
        name = one(instances, prefix)
        if "Y" not in instances[name][1]:
            fail(f"{name} has no Y pin")
        lines.append(f"  assign {signal} = {reference(name, 'Y')};")
    lines.append(f"  assign b_selected = {flop_output(instances, one(instances, 'u_clocks/enable_b', True), False)};")
    lines.append(f"  assign core_hold = {flop_output(instances, one(instances, 'u_clocks/core_hold', True), False)};")
    for signal, prefix in RESET_FLOPS.items():
        lines.append(f"  assign {signal} = {flop_output(instances, one(instances, prefix, True), True)};")
    lines.append("  assign core_rst = core_reset | core_hold;")
    lines.append("  assign core_lane_rst = core_lane_reset | {2{core_hold}};")
    lines.append("")
    lines.append("endmodule")

    with open(arguments.out, "w") as wrapper:
        wrapper.write(f"// written by scripts/clocks_wrapper.py from {arguments.netlist}\n")
        wrapper.write("\n".join(lines) + "\n")
    print(f"clocks wrapper: {arguments.out}, select_b forced at {len(SELECT_INPUTS)} synchronizer inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
