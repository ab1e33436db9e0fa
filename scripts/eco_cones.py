#!/usr/bin/env python3
"""Hold the fan-in cones of registers in an ECO's netlist to the same cones in the release's netlist."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def read(path):
    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        cells[name.lstrip("\\")] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name.lstrip("\\")
    return cells, drivers


def cone(cells, drivers, register, skip):
    # gates between the register's D and the registers, SRAMs and ports that feed it
    seen = set()
    pending = [cells[register][1]["D"]]
    while pending:
        net = pending.pop()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, pins = cells[name]
        if "SDF" in cell or "DFF" in cell or cell.startswith("fake"):
            continue
        pending += [net for pin, net in pins.items() if pin not in OUTPUTS and (name, pin) not in skip]
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's final netlist")
    parser.add_argument("--eco", required=True, help="the ECO's final netlist")
    parser.add_argument("--changes", required=True, help="the ECO's change list")
    parser.add_argument("--register", action="append", required=True, help="register instance, as in the netlist")
    args = parser.parse_args()

    release, release_drivers = read(args.release)
    eco, eco_drivers = read(args.eco)
    moved = set()
    for line in open(args.changes):
        words = line.split()
        if words[:1] == ["move"]:
            instance, _, pin = words[1].rpartition("/")
            moved.add((instance, pin))

    failed = 0
    for register in args.register:
        if register not in release or register not in eco:
            print(f"eco cones: FAIL {register} is missing from a netlist")
            failed += 1
            continue
        gates = cone(eco, eco_drivers, register, moved)
        changed = []
        for name in sorted(gates | {register}):
            if name not in release:
                changed.append(f"{name} is new")
                continue
            (old_cell, old_pins), (new_cell, new_pins) = release[name], eco[name]
            if old_cell != new_cell:
                changed.append(f"{name} is {new_cell}, was {old_cell}")
            for pin in sorted(set(old_pins) | set(new_pins)):
                if pin in OUTPUTS or (name, pin) in moved or pin in ("SI", "SE"):
                    continue
                if old_pins.get(pin) != new_pins.get(pin):
                    changed.append(f"{name}/{pin} on {new_pins.get(pin)}, was {old_pins.get(pin)}")
        cut = sorted(f"{name}/{pin}" for name, pin in moved if name in gates | {register})
        if changed:
            failed += 1
            print(f"eco cones: FAIL {register}: {'; '.join(changed[:4])}")
        else:
            print(f"eco cones: {register}: {len(gates)} gates as in the release"
                  + (f", moved pins {' '.join(cut)}" if cut else ""))
    print(f"eco cones: {'FAIL' if failed else 'PASS'}, {len(args.register) - failed} of {len(args.register)} cones")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
