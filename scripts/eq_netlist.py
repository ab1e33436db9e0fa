#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"eq_netlist: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eq_netlist: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the port stays as a wire, so its drivers keep a net
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eq_netlist: {port} is not declared as an output")
    return text


def drop_cells(text, masters):
    for master in masters:
        instance = re.compile(r"^[ \t]*" + re.escape(master) + r"\s+(\S+)\s*\((.*?)\);\n", re.S | re.M)
        connected = [match.group(1) for match in instance.finditer(text) if match.group(2).strip()]
        if connected:
            sys.exit(f"eq_netlist: {master} {connected[0]} has connections")
        text, count = instance.subn("", text)
        print(f"eq_netlist: {count} {master} removed")
    return text


def rename_cells(text, pairs):
    # a register that an ECO built from a spare flip-flop takes the name of the RTL register it holds
    for pair in pairs:
        old, _, new = pair.partition("=")
        instance = re.compile(r"^([ \t]*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        escaped = "\\" + new + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", new) else new
        text, count = instance.subn(lambda match: match.group(1) + escaped + match.group(2), text)
        if count != 1:
            sys.exit(f"eq_netlist: {old} names {count} instances, not one")
        print(f"eq_netlist: {old} renamed {new}")
    return text


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist for the equivalence check, with output ports left out and unconnected cells removed.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port to leave out")
    parser.add_argument("--cell", action="append", default=[], help="master of physical-only cells to remove")
    parser.add_argument("--rename", action="append", default=[], help="OLD=NEW, an instance to rename")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.port:
        text = drop_ports(text, args.top, args.port)
    text = drop_cells(text, args.cell)
    text = rename_cells(text, args.rename)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
