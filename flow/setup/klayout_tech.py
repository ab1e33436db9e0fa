#!/usr/bin/env python3
"""Copy the kit's KLayout technology with its LEF list replaced, so that a DEF streams against the trimmed stack."""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the kit's .lyt")
    parser.add_argument("copy")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then the cells and macros")
    args = parser.parse_args()

    text = open(args.source).read()
    if len(re.findall(r"<lef-files>.*?</lef-files>", text)) != 1:
        raise SystemExit(f"{args.source}: expected one <lef-files> entry")

    # absolute paths, since KLayout reads relative ones from the DEF's folder
    lefs = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in args.lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", lefs, text)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{os.path.dirname(os.path.abspath(args.source))}</base-path>", text)
    open(args.copy, "w").write(text)
    print(f"{args.copy}: LEF files {' '.join(args.lefs)}")


if __name__ == "__main__":
    main()
