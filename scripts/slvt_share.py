#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
MACRO = re.compile(r"^fakeregfile_")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def def_masters(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return None
    return re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)


def netlist_masters(text):
    if not re.search(r"^\s*module\s", text, re.M):
        return None
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    return [master for master in masters if master not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a layout")
    parser.add_argument("layout", help="a placed or routed DEF, or a netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.layout) as source:
            text = source.read()
    except OSError as error:
        print(f"slvt share: FAIL, cannot read {arguments.layout} ({error.strerror})")
        return 1
    masters = def_masters(text)
    if masters is None:
        masters = netlist_masters(text)
    if not masters:
        print(f"slvt share: FAIL, no components or instances in {arguments.layout}")
        return 1

    flavours = collections.Counter()
    apart = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        kind = next((name for prefix, name in PHYSICAL.items() if master.startswith(prefix)), None)
        flavour = FLAVOUR.search(master)
        if MACRO.match(master):
            apart["macro"] += 1
        elif kind:
            apart[kind] += 1
        elif flavour:
            flavours[FLAVOURS[flavour.group(1)]] += 1
        else:
            unknown[master] += 1

    cells = sum(flavours.values())
    if unknown or not cells:
        names = ", ".join(sorted(unknown)[:3])
        print(f"slvt share: FAIL, {sum(unknown.values())} instances of masters of no known flavour, such as {names}")
        return 1
    for name in FLAVOURS.values():
        print(f"{name}: {flavours[name]} cells, {100 * flavours[name] / cells:.2f}%")
    print(f"apart: {apart['macro']} macros, {apart['tap']} tap, {apart['fill']} fill and {apart['decap']} decap cells")
    share = 100 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt share: {verdict}, {share:.2f}% SLVT ({flavours['SLVT']} of {cells} cells, limit {LIMIT:.0f}%)")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
