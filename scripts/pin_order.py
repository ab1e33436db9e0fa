#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import pin_table, read_pins, write_pin_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = pin_table(read_pins(args.defin))
    write_pin_table(rows, args.out, args.defin)
    signal = sum(1 for row in rows if row["use"] == "signal")
    edges = sorted({row["edge"] for row in rows})
    print(f"pin order: {signal} signal pins and {len(rows) - signal} supply ports on {', '.join(edges)} to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
