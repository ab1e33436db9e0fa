#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Write the design description of an ECO's patched copy: the same design with its sources "
                    "in the copy and the ECO's own bench runs added.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--runs", help="file of bench runs to add, one plusarg line a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    source = args.source.rstrip("/")

    def moved(path):
        target = f"{source}/{path}"
        if not Path(target).exists():
            sys.exit(f"eco_design: {target} is missing from the copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    if args.runs:
        for line in Path(args.runs).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#") and line not in design["bench"]["plusargs"]:
                design["bench"]["plusargs"].append(line)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
