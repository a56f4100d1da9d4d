#!/usr/bin/env python3
import argparse
import re
import sys

# a spoiled copy of a routed netlist, for the cases of the cone proof


INSTANCE = re.compile(r"(\n\s*)(\w+)(\s+)(\\\S+\s|\w+)(\s*\()([^;]*?)(\);)")
COMPLEMENT = {"XOR2": "XNOR2", "XNOR2": "XOR2"}


def instances(text):
    for match in INSTANCE.finditer(text):
        name = match.group(4).strip().lstrip("\\")
        yield match, match.group(2), name, dict(re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", match.group(6)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--complement-xor", metavar="REGISTER",
                        help="the first XOR2 or XNOR2 cell behind the register's D pin becomes its complement")
    parser.add_argument("--swap-d", nargs=2, metavar="REGISTER", help="the two registers exchange their D nets")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    cells = list(instances(text))
    by_name = {name: (match, cell, pins) for match, cell, name, pins in cells}
    driver = {}
    for match, cell, name, pins in cells:
        for pin in ("Y", "QN", "CON", "SN"):
            if pin in pins:
                driver[pins[pin]] = name

    def register(prefix):
        found = [name for name in by_name if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit("spoil: %d registers named %s" % (len(found), prefix))
        return found[0]

    if arguments.complement_xor:
        net = by_name[register(arguments.complement_xor)][2]["D"]
        for _ in range(20):
            name = driver.get(net)
            if name is None:
                sys.exit("spoil: no XOR cell behind %s" % arguments.complement_xor)
            match, cell, pins = by_name[name]
            kind = cell.split("x")[0]
            if kind in COMPLEMENT:
                start, end = match.start(2), match.end(2)
                text = text[:start] + cell.replace(kind, COMPLEMENT[kind], 1) + text[end:]
                print("spoil: %s %s is now %s" % (cell, name, cell.replace(kind, COMPLEMENT[kind], 1)))
                break
            inputs = [pins[p] for p in sorted(pins) if p not in ("Y", "QN", "CON", "SN")]
            net = inputs[0]
        else:
            sys.exit("spoil: no XOR cell within 20 cells of %s" % arguments.complement_xor)

    if arguments.swap_d:
        first, second = (register(name) for name in arguments.swap_d)
        spans = []
        for name in (first, second):
            match = by_name[name][0]
            body_start = match.start(6)
            pin = re.search(r"\.D\(\s*(\\?\S+?)\s*\)", match.group(6))
            spans.append((body_start + pin.start(1), body_start + pin.end(1), pin.group(1)))
        (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans)
        text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
        print("spoil: %s and %s exchange their D nets" % (first, second))

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
