#!/usr/bin/env python3
import argparse
import glob
import os
import sys

from check_floorplan import ASPECT, UTILIZATION, Def, areas, core_area, read_lefs

UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.01


def stage_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def main():
    parser = argparse.ArgumentParser(description="utilization of the layout at each stage")
    parser.add_argument("--start", required=True, help="DEF after the floorplan and the scan swap")
    parser.add_argument("stages", nargs="*", help="DEFs of later stages")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    lefs = glob.glob(os.path.join(arguments.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(arguments.platform, "lef/fakeregfile_*.lef"))
    if not lefs:
        print(f"utilization: FAIL, no cell LEF under {arguments.platform}")
        return 1
    sizes, _ = read_lefs(lefs)

    errors = []
    figures = []
    die = None
    for path in [arguments.start] + arguments.stages:
        name = stage_name(path)
        try:
            layout = Def(path)
        except OSError as error:
            print(f"utilization: FAIL, cannot read {path} ({error.strerror})")
            return 1
        except (AttributeError, ValueError):
            print(f"utilization: FAIL, {path} lacks the units, the die or the rows of a DEF")
            return 1
        area = areas(layout, sizes)
        if area["unsized"]:
            masters = ", ".join(sorted(area["unsized"])[:3])
            errors.append(f"{name}: {sum(area['unsized'].values())} instances of masters no LEF sizes, such as {masters}")
        core = core_area(layout)
        utilization = 100 * (area["cells"] + area["macros"]) / core
        figures.append((name, utilization))
        print(f"{name}: cells {area['cells']:.2f} um2, macros {area['macros']:.2f} um2, core {core:.2f} um2, "
              f"utilization {utilization:.2f}%, tap, fill and decap cells {area['physical']:.2f} um2 apart")
        if die is None:
            die = layout.die
            width = die[2] - die[0]
            height = die[3] - die[1]
            aspect = height / width
            print(f"{name}: die {width:.3f} x {height:.3f} um, aspect {aspect:.4f}")
            if abs(utilization - UTILIZATION) >= UTILIZATION_TOLERANCE:
                errors.append(f"utilization at the start {utilization:.2f}%, not within {UTILIZATION_TOLERANCE} of {UTILIZATION:.0f}%")
            if abs(aspect - ASPECT) >= ASPECT_TOLERANCE:
                errors.append(f"aspect {aspect:.4f}, not within {ASPECT_TOLERANCE} of {ASPECT}")
        elif layout.die != die:
            errors.append(f"{name}: the die differs from the start")

    for error in errors:
        print(f"error: {error}")
    stages = ", ".join(f"{name} {utilization:.2f}%" for name, utilization in figures)
    verdict = "FAIL" if errors else "PASS"
    print(f"utilization: {verdict}, {stages} (start target {UTILIZATION:.0f}%), aspect {aspect:.4f}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
