#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

UTILIZATION = 48.0
ASPECT = 1.3
FROZEN_CORE = (165.51, 216.00)
BAND_WIDTH = 50.0
HALO = 1.0
HALO_ROWS = 1.08
CHAINS = 16
TOP_SIGNAL_LAYER = 7
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"ok: {text}")
        else:
            self.failed += 1
            print(f"error: {text}")
        return condition

    def note(self, text):
        print(f"note: {text}")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


class Def:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        rows = [
            (float(x) / self.units, float(y) / self.units, int(count), float(step) / self.units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
        ]
        self.row_height = 0.27
        self.core = [
            min(r[0] for r in rows),
            min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows),
            max(r[1] for r in rows) + self.row_height,
        ]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
            location = None
            if place:
                location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units, place.group(4))
            self.components[unescape(name)] = (master, location)
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, _, rest = match.groups()
            if "+ SPECIAL" in rest:
                continue
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
            if layer and place:
                self.pins[unescape(name)] = (layer.group(1), float(place.group(1)) / self.units, float(place.group(2)) / self.units)
            else:
                self.pins[unescape(name)] = None
        self.regions = {}
        section = self.section(text, "REGIONS")
        for match in re.finditer(r"- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section):
            self.regions[match.group(1)] = [float(v) / self.units for v in match.groups()[1:]]
        self.groups = {}
        section = self.section(text, "GROUPS")
        for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
            members = [unescape(word) for word in match.group(2).split() if word not in ("+", "REGION")]
            region = re.search(r"\+ REGION (\S+)", match.group(2))
            members = [m for m in members if not region or m != region.group(1)]
            self.groups[match.group(1)] = set(members)
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", self.section(text, "NETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def core_area(layout):
    core = layout.core
    return (core[2] - core[0]) * (core[3] - core[1])


# area by kind of cell
def areas(layout, sizes):
    area = {"cells": 0.0, "macros": 0.0, "physical": 0.0}
    unsized = collections.Counter()
    for master, _ in layout.components.values():
        if master not in sizes:
            unsized[master] += 1
            continue
        width, height = sizes[master]
        if PHYSICAL.match(master):
            area["physical"] += width * height
        elif master.startswith("fakeregfile"):
            area["macros"] += width * height
        else:
            area["cells"] += width * height
    area["unsized"] = unsized
    return area


def box_of(component, sizes):
    master, location = component
    if location is None or master not in sizes:
        return None
    x, y, orientation = location
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def read_netlist(path, outputs):
    instances = {}
    assigns = {}
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+(?:\s*\[\d+\])?)\s*\)", body))
        instances[unescape(name)] = (master, {pin: net.replace(" ", "") for pin, net in pins.items()})
    for lhs, rhs in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns[unescape(lhs)] = unescape(rhs)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            net = unescape(net)
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, net in assigns.items():
        loads[net].append((None, port))
    return instances, drivers, loads


def clock_ports(net, instances, drivers, outputs, memo, depth=0):
    if net in memo:
        return memo[net]
    memo[net] = set()
    ports = set()
    if net not in drivers:
        ports.add(re.sub(r"\[\d+\]$", "", net))
    elif depth < 64:
        name, _ = drivers[net]
        master, pins = instances[name]
        if not SEQUENTIAL.match(master) or master.startswith("ICG"):
            for pin, source in pins.items():
                if pin not in outputs.get(master, ()):
                    ports |= clock_ports(unescape(source), instances, drivers, outputs, memo, depth + 1)
    memo[net] = ports
    return ports


def domain_of(ports):
    if ports & {"clk_a", "clk_b"}:
        return "core"
    for port, domain in (("clk_fab", "fab"), ("rx_clk0", "rx0"), ("rx_clk1", "rx1")):
        if port in ports:
            return domain
    return None


def check_settings(report, flow_dir):
    with open(os.path.join(flow_dir, "floorplan.tcl")) as source:
        floorplan = source.read()
    width = re.search(r"^set core_width (\S+)", floorplan, re.M)
    height = re.search(r"^set core_height (\S+)", floorplan, re.M)
    frozen = width and height and abs(float(width.group(1)) - FROZEN_CORE[0]) < 1e-6 \
        and abs(float(height.group(1)) - FROZEN_CORE[1]) < 1e-6
    report.check(frozen, f"the flow takes the core of {FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f} um fixed at RTL freeze")
    layers = []
    for path in glob.glob(os.path.join(flow_dir, "*.tcl")):
        with open(path) as source:
            layers += re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", source.read())
    report.check(layers and all(int(low) >= 1 and int(high) <= TOP_SIGNAL_LAYER for low, high in layers),
                 f"signals route on M1 to M{TOP_SIGNAL_LAYER} in every stage")


def check_layout(report, floorplan, placed, sizes):
    die = placed.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check(abs(height / width - ASPECT) < 0.01, f"die {width:.2f} x {height:.2f} um, aspect {height / width:.4f}")

    core = floorplan.core
    area = areas(floorplan, sizes)
    utilization = 100 * (area["cells"] + area["macros"]) / core_area(floorplan)

    # a netlist too small for the west column and the bands gets the least die that holds them
    fifo_height = sizes["fakeregfile_128x64"][1]
    bands = sum(r[3] - r[1] for r in placed.regions.values())
    least = 4 * fifo_height + bands + 2 * HALO_ROWS + 2 * floorplan.row_height
    grown = utilization < UTILIZATION and core[3] - core[1] <= least + floorplan.row_height + 0.01
    if grown:
        report.note(f"utilization at the start {utilization:.2f}%, the die grown to the least height "
                    f"for the west column ({core[3] - core[1]:.2f} um)")
    else:
        report.check(abs(utilization - UTILIZATION) < 0.5, f"utilization at the start {utilization:.2f}%")

    # macros: columns, orientation and the side their pins face
    macros = {name: box_of(c, sizes) + (c[1][2],) for name, c in placed.components.items()
              if c[0].startswith("fakeregfile") and c[1]}
    faces = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
    fifos = [next((m for m in macros if re.match(rf"u_lane_fifo{lane}[./]", m)), None) for lane in range(4)]
    if report.check(all(fifos), "four lane FIFO macros"):
        for name in fifos:
            report.check(faces.get(macros[name][4]) == "east", f"{name} pins face east")
        report.check(max(macros[n][2] for n in fifos) < BAND_WIDTH and
                     len({round(macros[n][0], 3) for n in fifos}) == 1, "lane FIFOs form one column in the west")
        report.check(min(macros[n][1] for n in fifos[:2]) >= max(macros[n][3] for n in fifos[2:]) - 0.001,
                     "lane 0's FIFOs lie above lane 1's")
    buffer = sorted(m for m in macros if re.match(r"u_codeword_buffer[./]", m))
    if report.check(len(buffer) == 4, "four codeword buffer macros"):
        columns = collections.defaultdict(list)
        for name in buffer:
            columns[round(macros[name][0], 3)].append(name)
        if report.check(len(columns) == 2 and all(len(c) == 2 for c in columns.values()), "codeword buffer is a 2 x 2 block"):
            west, east = (columns[x] for x in sorted(columns))
            report.check(all(faces.get(macros[n][4]) == "east" for n in west) and
                         all(faces.get(macros[n][4]) == "west" for n in east),
                         "codeword buffer columns face their shared channel")
    mac = [m for m in macros if re.match(r"u_mac_fifo[./]", m)]
    if report.check(len(mac) == 3, "three MAC FIFO macros"):
        report.check(all(faces.get(macros[n][4]) == "west" for n in mac), "MAC FIFO pins face west")
        report.check(len({round(macros[n][0], 3) for n in mac}) == 1 and min(macros[n][0] for n in mac) > width / 2,
                     "MAC FIFOs form one column in the east")

    # macros clear of each other, cells clear of the macros' halos
    names = sorted(macros)
    clear = all(not overlaps(macros[a], macros[b], -0.001) for i, a in enumerate(names) for b in names[i + 1:])
    report.check(clear, "macros overlap nothing")
    crowded = []
    for name, component in placed.components.items():
        if component[0].startswith("fakeregfile") or PHYSICAL.match(component[0]):
            continue
        box = box_of(component, sizes)
        if box and any(overlaps(box, macros[m], HALO - 0.01) for m in names):
            crowded.append(name)
    report.check(not crowded, f"no cell within {HALO} um of a macro ({len(crowded)} found, such as {crowded[:3]})")

    # feedthrough bands: only their own cells, along their own edge
    for side in ("north", "south"):
        region = placed.regions.get(f"feedthrough_{side}")
        members = placed.groups.get(f"feedthrough_{side}", set())
        if not report.check(region is not None, f"{side} feedthrough band exists"):
            continue
        edge = region[3] if side == "north" else region[1]
        report.check(abs(edge - (core[3] if side == "north" else core[1])) < 0.01 and region[2] <= BAND_WIDTH + 0.01,
                     f"{side} band lies along its edge within the west {BAND_WIDTH:.0f} um")
        intruders = []
        strays = []
        for name, component in placed.components.items():
            box = box_of(component, sizes)
            if box is None or PHYSICAL.match(component[0]):
                continue
            inside = overlaps(box, region, -0.001)
            if inside and name not in members:
                intruders.append(name)
            if name in members and not (region[0] - 0.01 <= box[0] and box[2] <= region[2] + 0.01 and
                                        region[1] - 0.01 <= box[1] and box[3] <= region[3] + 0.01):
                strays.append(name)
        report.check(not intruders, f"{side} band free of other cells ({len(intruders)} found, such as {intruders[:3]})")
        report.check(not strays, f"{side} band cells inside it ({len(strays)} outside)")

    solver = [n for n, c in placed.components.items() if n.startswith(("u_kes.", "u_kes/")) and c[1] and c[1][0] < BAND_WIDTH]
    report.note(f"{len(solver)} registers of the solver lie in the west {BAND_WIDTH:.0f} um")

    # pins
    pins = placed.pins
    missing = [name for name, pin in pins.items() if pin is None]
    report.check(not missing, f"every port has a placed pin ({len(missing)} without)")
    pins = {name: pin for name, pin in pins.items() if pin}
    high = [name for name, pin in pins.items() if int(pin[0][1:]) > TOP_SIGNAL_LAYER]
    report.check(not high, f"signal pins on M{TOP_SIGNAL_LAYER} or below ({len(high)} above)")
    wires = [layer for layer in placed.wire_layers if int(layer[1:]) > TOP_SIGNAL_LAYER]
    report.check(not wires, f"signal wires on M{TOP_SIGNAL_LAYER} or below")

    tolerance = 0.5

    def side_of(pin):
        _, x, y = pin
        if x < die[0] + tolerance:
            return "west"
        if x > die[2] - tolerance:
            return "east"
        if y > die[3] - tolerance:
            return "north"
        if y < die[1] + tolerance:
            return "south"
        return "inside"

    def group(pattern):
        return {name: pin for name, pin in pins.items() if re.match(pattern, name)}

    center = (die[1] + die[3]) / 2
    for lane, half in ((0, "upper"), (1, "lower")):
        lane_pins = group(rf"^(rx{lane}_|rx_clk{lane}$|rst_rx{lane}_n$)")
        in_half = all(side_of(p) == "west" and ((p[2] > center) == (half == "upper")) for p in lane_pins.values())
        report.check(lane_pins and in_half, f"lane {lane} pins on the west {half} half")
        data = [p[2] for n, p in lane_pins.items() if n.startswith(f"rx{lane}_data")]
        clock = pins.get(f"rx_clk{lane}")
        report.check(clock and data and min(data) < clock[2] < max(data), f"rx_clk{lane} among its lane's pins")
    central = group(r"^(clk_a|clk_b|clk_fab|scan_clk|rst_core_n|rst_fab_n|test_mode|scan_en|scan_in|scan_out)")
    report.check(all(side_of(p) == "east" and abs(p[2] - center) < 0.1 * height for p in central.values()),
                 "clocks, resets, test and scan pins at the center of the east edge")
    mac = group(r"^mac_")
    report.check(mac and all(side_of(p) == "east" for p in mac.values()), "MAC pins on the east edge")
    inputs = group(r"^(pbus_in|ring_in_)")
    report.check(inputs and all(side_of(p) == "north" and p[1] <= BAND_WIDTH for p in inputs.values()),
                 f"pbus_in and ring inputs on the north edge within the west {BAND_WIDTH:.0f} um")
    outputs = group(r"^(pbus_out|ring_out_)")
    report.check(outputs and all(side_of(p) == "south" for p in outputs.values()), "pbus_out and ring outputs on the south edge")
    askew = []
    for name, pin in inputs.items():
        partner = outputs.get(name.replace("pbus_in", "pbus_out").replace("ring_in_", "ring_out_"))
        if not partner or partner[0] != pin[0] or abs(partner[1] - pin[1]) > 0.001:
            askew.append(name)
    report.check(not askew, f"each output straight below its input on the same layer ({len(askew)} not, such as {askew[:3]})")


def check_scan(report, netlist, outputs):
    instances, drivers, loads = netlist
    memo = {}

    # the next scan input or scan output behind a net, through the buffers and inverter pairs that repairs add
    def follow(net):
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            seen.add(net)
            if net.startswith("scan_out["):
                return ("port", net)
            for name, pin in loads.get(net, ()):
                if name is None:
                    if pin.startswith("scan_out"):
                        return ("port", pin)
                    continue
                master, pins = instances[name]
                if pin == "SI":
                    return ("flop", name)
                if BUFFER.match(master):
                    following = [unescape(v) for p, v in pins.items() if p in outputs.get(master, ())]
                    frontier += [n for n in following if n not in seen]
        return (None, None)

    on_chain = collections.Counter()
    chains = 0
    mixed = []
    for index in range(CHAINS):
        kind, target = follow(f"scan_in[{index}]")
        domains = set()
        length = 0
        while kind == "flop" and length <= len(instances):
            on_chain[target] += 1
            length += 1
            master, pins = instances[target]
            domains.add(domain_of(clock_ports(unescape(pins["CLK"]), instances, drivers, outputs, memo)))
            kind, target = follow(unescape(pins["QN"]))
        ended = kind == "port" and target == f"scan_out[{index}]"
        if report.check(ended and length > 0, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] over {length} flops"):
            chains += 1
        if len(domains) != 1 or None in domains:
            mixed.append(index)
        else:
            report.note(f"chain {index} in the {domains.pop()} domain")
    report.check(chains == CHAINS, f"{CHAINS} chains stitched")
    report.check(not mixed, f"each chain within one clock domain ({mixed} are not)")

    flops = [name for name, (master, _) in instances.items() if SEQUENTIAL.match(master) and not master.startswith("ICG")]
    eligible = [name for name in flops if not re.match(r"^u_clocks[./]", name)]
    off = [name for name in eligible if on_chain[name] == 0]
    twice = [name for name in eligible if on_chain[name] > 1]
    outside = [name for name in flops if name not in eligible and on_chain[name]]
    report.check(not off, f"every flop outside u_clocks on a chain ({len(off)} not, such as {off[:3]})")
    report.check(not twice, f"no flop on two chains ({len(twice)} found)")
    report.check(not outside, f"u_clocks flops stay out of the chains ({len(outside)} found)")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan rules of the placed tile")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--netlist", required=True, help="the placed netlist, with the chains")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    lefs = glob.glob(os.path.join(arguments.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(arguments.platform, "lef/fakeregfile_*.lef"))
    sizes, outputs = read_lefs(lefs)

    report = Report()
    check_settings(report, arguments.flow)
    floorplan = Def(arguments.floorplan_def)
    placed = Def(arguments.placed_def)
    check_layout(report, floorplan, placed, sizes)
    check_scan(report, read_netlist(arguments.netlist, outputs), outputs)
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
