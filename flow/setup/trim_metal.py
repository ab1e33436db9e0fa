#!/usr/bin/env python3
"""Cut V7, M8, V8, M9 and V9 out of the kit's technology LEF and RC settings. Nothing else changes."""

import argparse
import re

from views import UPPER_LAYERS, LefBlock, lef_parts, uses_upper


def trim_lef(text):
    kept = []
    removed = []
    skip_blank = False
    for part in lef_parts(text):
        if isinstance(part, LefBlock):
            if uses_upper(part):
                removed.append(f"{part.kind} {part.name}")
                skip_blank = True
                continue
            kept.extend(part.lines)
        elif not (skip_blank and not part.strip()):
            kept.append(part)
        skip_blank = False
    return "".join(kept), removed


def trim_rc(text):
    upper = "|".join(UPPER_LAYERS)
    pattern = re.compile(rf"^\s*set_layer_rc\b.*-(layer|via)\s+({upper})\b")
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not pattern.match(line)]
    return "".join(kept), len(lines) - len(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--rc", required=True, help="the kit's setRC.tcl")
    parser.add_argument("--out-lef", required=True)
    parser.add_argument("--out-rc", required=True)
    args = parser.parse_args()

    lef, removed = trim_lef(open(args.lef).read())
    open(args.out_lef, "w").write(lef)
    print(f"{args.out_lef}: removed {', '.join(removed)}")

    rc, count = trim_rc(open(args.rc).read())
    open(args.out_rc, "w").write(rc)
    print(f"{args.out_rc}: removed {count} set_layer_rc lines")


if __name__ == "__main__":
    main()
