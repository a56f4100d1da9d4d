#!/usr/bin/env python3
import argparse
import re
import sys


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"error: no module {top} in {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(module.group(0)):
        for name in names.split(","):
            for bit in bits(name.strip().lstrip("\\"), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        sys.exit(f"error: no ports read from {path}")
    return ports


def lef_pins(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"error: no macro {top} in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[name] = direction.group(1).lower() if direction else "none"
    return pins


def liberty_pins(path, top):
    text = open(path).read()
    start = re.search(rf'^\s*cell\s*\(\s*"?{top}"?\s*\)\s*\{{', text, re.M)
    if not start:
        sys.exit(f"error: no cell {top} in {path}")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{([^{}]*)', text[start.end():]):
        direction = re.search(r"direction\s*:\s*(\w+)", match.group(2))
        pins[match.group(1)] = direction.group(1) if direction else "none"
    return pins


def compare(label, ports, found):
    problems = []
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(name for name in set(ports) & set(found) if ports[name] != found[name])
    if missing:
        problems.append(f"{label} lacks {len(missing)} ports, such as {', '.join(missing[:5])}")
    if extra:
        problems.append(f"{label} has {len(extra)} pins that the netlist lacks, such as {', '.join(extra[:5])}")
    if turned:
        problems.append(f"{label} gives another direction to {len(turned)} ports, such as {', '.join(turned[:5])}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="materon_pcs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.top)
    problems = compare(f"LEF {args.lef}", ports, lef_pins(args.lef, args.top))
    for path in args.liberty:
        problems += compare(f"Liberty {path}", ports, liberty_pins(path, args.top))

    for problem in problems:
        print(f"error: {problem}")
    if problems:
        return 1
    print(f"views agree: {len(ports)} ports in the netlist, the LEF and {len(args.liberty)} Liberty files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
