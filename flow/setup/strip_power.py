#!/usr/bin/env python3
"""Copy a Liberty file without its power data. Timing, pins and units stay as they are."""

import argparse
import sys

from views import is_power, parse_liberty


def power_spans(node):
    for child in node.children or ():
        if is_power(child):
            yield child.start, child.end
        else:
            yield from power_spans(child)


def cut(text, spans):
    """Remove each span, with its whole line where nothing else stands on it."""
    pieces = []
    done = 0
    for start, end in sorted(spans):
        line_start = text.rfind("\n", 0, start) + 1
        if not text[line_start:start].strip():
            start = line_start
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if not text[end:line_end].strip():
            end = line_end
        pieces.append(text[done:start])
        done = end
    pieces.append(text[done:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.source).read()
    library = parse_liberty(text)
    spans = list(power_spans(library))
    if not spans:
        sys.exit(f"{args.source}: no power data found, which is not the kit's view")
    open(args.copy, "w").write(cut(text, spans))
    print(f"{args.copy}: {len(spans)} power groups and attributes removed")


if __name__ == "__main__":
    main()
