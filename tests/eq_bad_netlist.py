#!/usr/bin/env python3
import argparse
import re
import sys

# gates whose two named inputs do not commute
ASYMMETRIC = {"AO21": ("A1", "B"), "OA21": ("A1", "B"), "AO22": ("A1", "B1"), "OA22": ("A1", "B1")}

INSTANCE = re.compile(r"^ (\w+) (\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the inputs of one gate swapped.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]

    # a flop whose output is read by more than the next flop of its chain
    loads = {}
    for match, pins in instances:
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "SI"):
                loads[net] = loads.get(net, 0) + 1
    flop_inputs = {pins["D"] for match, pins in instances
                   if match.group(1).startswith("SDF") and loads.get(pins["QN"], 0) > 0}

    for match, pins in instances:
        kind = match.group(1).split("x")[0]
        if kind in ASYMMETRIC and pins.get("Y") in flop_inputs:
            break
    else:
        sys.exit("eq_bad_netlist: no gate to swap")

    first, second = ASYMMETRIC[kind]
    body = match.group(3)
    swapped = (body.replace(f".{first}(", ".@FIRST(").replace(f".{second}(", f".{first}(")
               .replace(".@FIRST(", f".{second}("))
    with open(args.output, "w") as target:
        target.write(text[:match.start(3)] + swapped + text[match.end(3):])
    print(f"swapped {first} and {second} of {match.group(2)} ({match.group(1)}), which drives {pins['Y']}")


if __name__ == "__main__":
    main()
