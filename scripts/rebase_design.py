#!/usr/bin/env python3
import argparse
import json
import os
import sys


def rebase(value, folder):
    if isinstance(value, list):
        return [rebase(item, folder) for item in value]
    return os.path.join(folder, value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design file inside the copy")
    parser.add_argument("output", help="design file to write, read from the project's root")
    arguments = parser.parse_args()

    # the sign-off reads a design file's paths from the project's root
    folder = os.path.relpath(os.path.dirname(os.path.abspath(arguments.source)))
    with open(arguments.source) as handle:
        design = json.load(handle)

    for key in ("files", "inc", "spec", "model"):
        if design.get(key):
            design[key] = rebase(design[key], folder)
    for key in ("files", "inc", "data"):
        if design["bench"].get(key):
            design["bench"][key] = rebase(design["bench"][key], folder)
    for key in ("config", "sdc"):
        if design["flow"].get(key):
            design["flow"][key] = rebase(design["flow"][key], folder)

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        print(f"error: the copy lacks {', '.join(missing)}")
        sys.exit(1)

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
