#!/usr/bin/env python3
import argparse
import re
import sys

SDF_LINE = re.compile(r"^\[sdf\] .*: cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); .*"
                      r"INTERCONNECT/PORT \d+ \(\d+ applied, (\d+) unresolved\); .*skipped constructs (\d+); "
                      r"parse errors (\d+);")
TCHK_LINE = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation\(s\)")
START_LINE = re.compile(r"^timing checks count from (\d+) ps$")
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser(description="result of a timed rate-switch run")
    parser.add_argument("--log", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()
    errors = []

    try:
        with open(arguments.log) as source:
            log = source.read().splitlines()
    except OSError as error:
        print(f"{arguments.name}: FAIL, cannot read the log: {error}")
        return 1

    sdf = [SDF_LINE.match(line) for line in log if line.startswith("[sdf] ")]
    if len(sdf) != 1 or not sdf[0]:
        errors.append(f"{len(sdf)} delay file summaries in the log, or one that does not parse; expected one")
    else:
        matched, cells, missing, mismatched, unresolved, skipped, parse_errors = map(int, sdf[0].groups())
        if matched != cells or missing or mismatched or unresolved or skipped or parse_errors or not cells:
            errors.append(f"the delay file was not applied whole: {matched} of {cells} cells matched, {missing} not "
                          f"found, {mismatched} type mismatches, {unresolved} unresolved, {skipped} skipped, "
                          f"{parse_errors} parse errors")
    starts = [int(match.group(1)) for match in map(START_LINE.match, log) if match]
    if len(starts) != 1:
        errors.append(f"{len(starts)} lines giving the time from which timing checks count, expected one")
    start = starts[0] if len(starts) == 1 else 0
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        failed = [line for line in log if "check failed" in line][:3]
        errors.append("the bench did not pass" + (": " + "; ".join(failed) if failed else ""))
    summary = [TCHK_LINE.match(line) for line in log if line.startswith("[tchk] ")]
    if len(summary) != 1 or not summary[0]:
        errors.append(f"{len(summary)} timing-check summaries in the log, or one that does not parse; expected one")

    rows = []
    try:
        with open(arguments.violations) as source:
            lines = source.read().splitlines()
    except OSError as error:
        lines = None
        errors.append(f"cannot read the timing-check report: {error}")
    if lines is not None:
        if not lines or lines[0].split("\t") != HEADER:
            errors.append("the timing-check report has no header of the expected columns")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != len(HEADER) or not fields[0].isdigit():
                errors.append(f"line {number} of the timing-check report does not parse: {line[:120]}")
                break
            rows.append((int(fields[0]), fields[1], fields[3]))
        if summary and summary[0] and int(summary[0].group(1)) != len(rows):
            errors.append(f"the log counts {summary[0].group(1)} violations, the report holds {len(rows)}")

    late = [row for row in rows if row[0] >= start]
    for time, instance, check in late[:10]:
        errors.append(f"{check} violation at {time} ps on {instance}")
    if len(late) > 10:
        errors.append(f"and {len(late) - 10} more timing-check violations after {start} ps")

    figures = [line for line in log if line.startswith(("steady phases", "shortest phases", "least margin"))]
    for line in figures:
        print(f"{arguments.name}: {line}")
    print(f"{arguments.name}: {len(rows) - len(late)} timing-check violations before {start} ps (unknown start "
          f"state), {len(late)} after")
    for error in errors:
        print(f"{arguments.name}: error: {error}")
    if errors:
        print(f"{arguments.name}: FAIL")
        return 1
    print(f"{arguments.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
