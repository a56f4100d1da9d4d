#!/usr/bin/env python3
import argparse
import os
import re
import sys

# a writer's figure and the timer's report of it differ by their rounding alone
TRACE_TOLERANCE = 0.02


class Failure(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{what}: {text!r} is no number")


def read_figures(path):
    lines = open(path).read().splitlines()
    title = re.fullmatch(r"clock figures, mode (\S+), corner (\S+), layout (\S+)", lines[0] if lines else "")
    if not title:
        raise Failure(f"{path} has no title line of clock figures")
    figures = {"path": path, "mode": title.group(1), "corner": title.group(2), "layout": title.group(3),
               "clocks": {}, "least": {}, "least_slow": {}, "pulse_checks": None, "period_check": None}
    clocks = figures["clocks"]

    def clock(name):
        if name not in clocks:
            raise Failure(f"{path}: clock {name} appears before its period line")
        return clocks[name]

    for line in lines[1:]:
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "least_period" and len(fields) == 3:
            figures["least"][fields[1]] = number(fields[2], path)
        elif kind == "least_period_slow" and len(fields) == 4:
            figures["least_slow"][fields[1]] = (number(fields[2], path), number(fields[3], path))
        elif kind == "period" and len(fields) == 4:
            clocks[fields[1]] = {"port": fields[2], "period": number(fields[3], path), "paths": {}, "pulse": {}}
        elif kind == "path" and len(fields) == 5 and fields[4] == "none":
            clock(fields[1])["paths"][(fields[2], fields[3])] = None
        elif kind == "path" and len(fields) == 9:
            clock(fields[1])["paths"][(fields[2], fields[3])] = {
                "slack": number(fields[4], path), "launch": number(fields[5], path),
                "capture": number(fields[6], path), "start": fields[7], "end": fields[8]}
        elif kind == "pulse_checks" and len(fields) == 2:
            figures["pulse_checks"] = int(fields[1])
        elif kind == "pulse" and len(fields) == 9 and fields[2] in ("high", "low"):
            clock(fields[1])["pulse"][fields[2]] = {
                "need": number(fields[3], path), "pin": fields[4], "required": number(fields[5], path),
                "source": number(fields[8], path)}
        elif kind == "period_check" and len(fields) in (2, 5):
            figures["period_check"] = fields[1:]
        else:
            raise Failure(f"{path}: unparsed line: {line}")

    if not clocks:
        raise Failure(f"{path} gives no clock")
    if not figures["pulse_checks"]:
        raise Failure(f"{path} gives no pulse width checks")
    if figures["period_check"] is None:
        raise Failure(f"{path} has no period_check line")
    for name, figure in clocks.items():
        missing = [f"{launch} to {capture} path" for launch in ("rise", "fall") for capture in ("rise", "fall")
                   if (launch, capture) not in figure["paths"]]
        missing += [f"{phase} pulse" for phase in ("high", "low") if phase not in figure["pulse"]]
        if any(path is not None for path in figure["paths"].values()):
            missing += [what for what, found in (("least period", figures["least"]),
                                                 ("least period at its largest transition", figures["least_slow"]))
                        if name not in found]
        if missing:
            raise Failure(f"{path}: clock {name} has no {', no '.join(missing)}")
    return figures


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure("a Liberty group does not close")


def pin_span(text, name):
    found = re.search(rf'^    pin\("{re.escape(name)}"\) \{{$', text, re.M)
    if not found:
        raise Failure(f"the view has no pin {name}")
    return found.start(), group_end(text, found.end() - 1)


def timing_groups(body):
    groups = []
    position = 0
    for found in re.finditer(r"^ *timing\(\) \{", body, re.M):
        if found.start() < position:
            continue
        end = group_end(body, found.end() - 1)
        text = body[found.start():end]
        kind = re.search(r"timing_type : (\w+);", text)
        related = re.search(r'related_pin : "([^"]+)";', text)
        groups.append({"start": found.start(), "end": end, "text": text,
                       "type": kind.group(1) if kind else None, "related": related.group(1) if related else None})
        position = end
    return groups


def constraints(group, what):
    tables = {}
    for found in re.finditer(r'(rise|fall)_constraint\((\w+)\) \{\s*values\("([^"]*)"\);?\s*\}', group["text"]):
        texts = [value.strip() for value in found.group(3).split(",")]
        tables[found.group(1)] = (found.group(2), [number(value, what) for value in texts], texts)
    if set(tables) != {"rise", "fall"}:
        raise Failure(f"{what} lacks a rise or fall constraint")
    return tables


def templates(text):
    found = {}
    for match in re.finditer(r"^  lu_table_template\((\w+)\) \{$", text, re.M):
        end = group_end(text, match.end() - 1)
        group = text[match.start():end]
        variable = re.search(r"variable_1 : (\w+);", group)
        index = re.search(r'index_1\("([^"]*)"\);', group)
        found[match.group(1)] = {"text": group, "end": end, "variable": variable.group(1) if variable else None,
                                 "index": [float(value) for value in index.group(1).split(",")] if index else None}
    return found


def writer_bounds(text, pin):
    start, end = pin_span(text, pin)
    body = text[start:end]
    bounds = {}
    for group in timing_groups(body):
        if group["type"] in ("minimum_period", "min_pulse_width"):
            if group["related"] != pin:
                raise Failure(f"the {group['type']} group of {pin} is related to {group['related']}")
            if group["type"] in bounds:
                raise Failure(f"{pin} has two {group['type']} groups")
            bounds[group["type"]] = constraints(group, f"the {group['type']} group of {pin}")
    return bounds


# a half-cycle path counts twice, as for a clock of exactly 50%
def least_period(clock):
    least = None
    for (launch, capture), path in clock["paths"].items():
        if path is None:
            continue
        if launch == capture:
            figure = clock["period"] - path["slack"]
        else:
            figure = clock["period"] - 2 * path["slack"]
        if least is None or figure > least[0]:
            least = (figure, launch, capture, path)
    return least


def check_comment(text):
    if "*/" in text:
        raise Failure(f"a comment would close early: {text}")
    return f"      /* {text} */\n"


def scalar_group(pin, kind, rise, fall):
    return (f'      timing() {{\n        related_pin : "{pin}";\n        timing_type : {kind};\n'
            f'        rise_constraint(scalar) {{\n          values("{rise:.3f}");\n        }}\n'
            f'        fall_constraint(scalar) {{\n          values("{fall:.3f}");\n        }}\n      }}\n')


def table_group(pin, tables):
    lines = [f'      timing() {{\n        related_pin : "{pin}";\n        timing_type : min_pulse_width;\n']
    for edge in ("rise", "fall"):
        template, values = tables[edge]
        lines.append(f'        {edge}_constraint({template}) {{\n'
                     f'          values("{",".join(values)}");\n        }}\n')
    lines.append("      }\n")
    return "".join(lines)


def bounds_for(pin, source, own_mode):
    figures, view_text, view_templates = source
    mode = figures["mode"]
    clock_name, clock = next((name, clock) for name, clock in figures["clocks"].items() if clock["port"] == pin)
    period = clock["period"]
    written = writer_bounds(view_text, pin)
    writer_name = "the writer" if mode == own_mode else f"the writer's {mode} model"

    # minimum period
    traced = least_period(clock)
    if "minimum_period" in written:
        writer = written["minimum_period"]["rise"][1][0]
        if writer > period + 0.0005:
            raise Failure(f"the writer gives {pin} a minimum period of {writer:.3f} ps, above its {mode} period "
                          f"of {period:.3f} ps, so a path between its registers misses setup in {figures['path']}")
        if traced is None or abs(traced[0] - figures["least"][clock_name]) > TRACE_TOLERANCE:
            raise Failure(f"the least period of {clock_name} in {figures['path']} is not what its paths give")
        slow, transition = figures["least_slow"][clock_name]
        if abs(max(traced[0], slow) - writer) > TRACE_TOLERANCE:
            raise Failure(f"the writer's minimum period of {pin}, {writer:.3f} ps, is neither the {traced[0]:.3f} ps "
                          f"nor the {slow:.3f} ps that {figures['path']} gives at 0 and {transition:.3f} ps of transition")
        figure, launch, capture, path = traced
        how = "less the" if launch == capture else "less twice the"
        kind = "" if launch == capture else "half-cycle "
        was = (f"{writer_name} gave {writer:.3f} ps, the period {how} {path['slack']:.3f} ps setup slack of the "
               f"{kind}path {path['start']} to {path['end']}")
        if slow > figure + TRACE_TOLERANCE:
            was = (f"{writer_name} gave {writer:.3f} ps, the least period at {transition:.3f} ps of input transition, "
                   f"where at 0 ps the period {how} {path['slack']:.3f} ps setup slack of the {kind}path "
                   f"{path['start']} to {path['end']} gives {figure:.3f} ps")
    elif traced is None:
        was = f"{writer_name} gave none, as no path joins its registers"
    else:
        raise Failure(f"the writer gives {pin} no minimum period, though {figures['path']} has paths of {clock_name}")
    if figures["period_check"][0] != "none" and number(figures["period_check"][3], figures["path"]) < 0:
        raise Failure(f"the cells' own minimum period at {figures['period_check'][0]} fails in {figures['path']}")
    origin = "" if mode == own_mode else f", since {own_mode} clocks nothing from it"
    text = check_comment(f"minimum period set after the writer to the {mode} period of {clock_name}, {period:.3f} ps "
                         f"(create_clock of the mode){origin}; {was}")
    text += scalar_group(pin, "minimum_period", period, period)

    # pulse width: the writer's register figure, raised where a half-cycle path needs more
    half = {"high": clock["paths"][("rise", "fall")], "low": clock["paths"][("fall", "rise")]}
    needs = {}
    raised = {}
    notes = []
    for phase, edge in (("high", "rise"), ("low", "fall")):
        pulse = clock["pulse"][phase]
        needs[phase] = pulse["need"]
        if "min_pulse_width" in written:
            template, values, _ = written["min_pulse_width"][edge]
            index = view_templates.get(template, {}).get("index")
            if view_templates.get(template, {}).get("variable") != "related_pin_transition" or not index or index[0] != 0:
                raise Failure(f"the pulse width table of {pin} is not indexed from 0 ps of transition")
            if abs(values[0] - pulse["need"]) > TRACE_TOLERANCE:
                raise Failure(f"the writer's {phase} pulse width of {pin}, {values[0]:.3f} ps, is not the "
                              f"{pulse['need']:.3f} ps that the pulse width checks of {figures['path']} give")
        path = half[phase]
        if path is not None:
            need = path["capture"] - path["launch"] - path["slack"]
            if need > pulse["need"]:
                needs[phase] = need
                raised[phase] = need
                notes.append(f"{phase} raised to {need:.3f} ps, the {path['capture'] - path['launch']:.3f} ps "
                             f"phase less the {path['slack']:.3f} ps setup slack of the half-cycle path "
                             f"{path['start']} to {path['end']}")
                continue
        notes.append(f"{phase} {pulse['need']:.3f} ps at 0 ps transition, the {pulse['required']:.3f} ps that "
                     f"{pulse['pin']} needs plus the part of the phase that the clock tree takes")
    for phase in ("high", "low"):
        source_phase = clock["pulse"][phase]["source"]
        if needs[phase] > source_phase + 0.0005:
            raise Failure(f"{pin} needs a {phase} phase of {needs[phase]:.3f} ps, longer than the "
                          f"{source_phase:.3f} ps of its {mode} clock")

    if "min_pulse_width" in written:
        tables = {}
        for phase, edge in (("high", "rise"), ("low", "fall")):
            template, values, texts = written["min_pulse_width"][edge]
            if phase in raised:
                texts = [f"{max(value, raised[phase]):.3f}" for value in values]
            tables[edge] = (template, texts)
        origin_note = f"tables of the {mode} model" if mode != own_mode else "the writer's tables"
    else:
        tables = None
        origin_note = "the writer gave none"
    text += check_comment(f"minimum pulse width from {origin_note} and the {mode} clock figures: " + "; ".join(notes))
    if tables is None:
        text += scalar_group(pin, "min_pulse_width", needs["high"], needs["low"])
        used = set()
    else:
        text += table_group(pin, tables)
        used = {template for template, _ in tables.values()}
    return text, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the writer's model of the view's mode and corner")
    parser.add_argument("--figures", required=True, help="clock figures of the same session")
    parser.add_argument("--shift-view", required=True, help="the writer's scan_shift model of the same corner")
    parser.add_argument("--shift-figures", required=True, help="clock figures of the scan_shift session")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        own = read_figures(args.figures)
        shift = read_figures(args.shift_figures)
        view = open(args.view).read()
        shift_view = open(args.shift_view).read()
        library = re.search(r"^library \((\S+)\) \{$", view, re.M)
        if not library or not library.group(1).endswith(f"_{own['mode']}_{own['corner']}"):
            raise Failure(f"{args.view} is not the view of mode {own['mode']} at {own['corner']}")
        if shift["mode"] != "scan_shift" or shift["corner"] != own["corner"]:
            raise Failure(f"{args.shift_figures} is not the scan_shift figures of {own['corner']}")
        if own["layout"] != shift["layout"]:
            raise Failure(f"the two sessions timed different layouts, {own['layout']} and {shift['layout']}")

        sources = {}
        for figures, text in ((shift, shift_view), (own, view)):
            for clock in figures["clocks"].values():
                sources[clock["port"]] = (figures, text, templates(text))
        marked = []
        for found in re.finditer(r'^    pin\("([^"]+)"\) \{$', view, re.M):
            body = view[found.start():group_end(view, found.end() - 1)]
            groups = timing_groups(body)
            if "      clock : true;\n" in body[:groups[0]["start"] if groups else len(body)]:
                marked.append(found.group(1))
        unclocked = [pin for pin in marked if pin not in sources]
        if unclocked:
            raise Failure(f"no session clocks the clock pins {', '.join(unclocked)}")

        output = view
        copied = {}
        own_ports = {clock["port"] for clock in own["clocks"].values()}
        for pin in sorted(sources, key=lambda name: (name not in own_ports, name)):
            bounds, used = bounds_for(pin, sources[pin], own["mode"])
            start, end = pin_span(output, pin)
            body = output[start:end]
            kept = [group for group in timing_groups(body) if group["type"] not in ("minimum_period", "min_pulse_width")]
            head_end = min([group["start"] for group in timing_groups(body)] + [len(body) - len("    }")])
            head = body[:head_end]
            if "clock : true;" not in head:
                head = head.replace("      direction : input;\n", "      direction : input;\n      clock : true;\n", 1)
                if "clock : true;" not in head:
                    raise Failure(f"pin {pin} is no input")

            # a table from another mode's model brings its template under a name of its own
            if sources[pin][1] is not view:
                for template in used:
                    copied[template] = sources[pin][2][template]
                    bounds = bounds.replace(f"_constraint({template})", f"_constraint(scan_shift_{template})")
            if not body.endswith("\n    }"):
                raise Failure(f"pin {pin} does not end as the writer ends a pin")
            body = head + bounds + "".join(group["text"] + "\n" for group in kept) + "    }"
            output = output[:start] + body + output[end:]

        if copied:
            last = max(template["end"] for template in templates(output).values())
            added = "".join("\n" + template["text"].replace("lu_table_template(", "lu_table_template(scan_shift_", 1)
                            for template in copied.values())
            output = output[:last] + added + output[last:]
        note = (f"clock pin bounds set after the writer by scripts/clock_bounds.py from {os.path.basename(args.figures)} "
                f"and {os.path.basename(args.shift_figures)}, see the comment at each clock pin")
        if '  comment : "";' not in output:
            raise Failure(f"{args.view} has no empty library comment to take the note")
        output = output.replace('  comment : "";', f'  comment : "{note}";', 1)
    except (Failure, OSError) as problem:
        print(f"error: {problem}")
        return 1

    with open(args.output, "w") as channel:
        channel.write(output)
    print(f"{args.output}: minimum period and pulse width of {len(sources)} clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
