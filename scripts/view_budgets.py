#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ["dec_ready", "dec", "iss", "res", "ret", "br", "rel", "err", "rst_n", "scan_en", "scan_in", "scan_out"]


def group_of(port):
    for group in GROUPS:
        if port.startswith(group):
            return group
    return "other"


def liberty_ports(path):
    text = Path(path).read_text()
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for kind, name, body in re.findall(r'^    (bus|pin)\("([^"]+)"\) \{\s*(?:bus_type : \w+;\s*)?direction : (\w+);', text, re.M):
        if "[" not in name:
            ports.append((name, kind, body))
    if not ports:
        raise ValueError(f"no pins in {path}")
    return [(name, widths.get(name) if kind == "bus" else None, direction) for name, kind, direction in ports]


def wrapper(ports):
    names = ", ".join(name for name, _, _ in ports)
    lines = [f"module isu_view ({names});"]
    for name, width, direction in ports:
        span = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {span}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += ["  isu u_isu (", connections, "  );", "endmodule", ""]
    return "\n".join(lines)


# port delays of one sign-off session, moved from the mean clock arrival at the registers to the clock
# edge at the block's pin, where the view's arcs start
def delays(session, arrival_ps):
    found = []
    for line in (session / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "sdc" or fields[1] not in ("set_input_delay", "set_output_delay"):
            continue
        value = float(fields[2]) * 1000
        side = "-max" if "-max" in fields else "-min"
        port = fields[-1].removeprefix("ports:")
        shifted = value + arrival_ps if fields[1] == "set_input_delay" else value - arrival_ps
        found.append(f"{fields[1]} -clock clk_core {side} -add_delay {shifted:.1f} [get_ports {{{port}}}]")
    if not found:
        raise ValueError(f"no port delays in {session}/sta.tsv")
    return found


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    out.joinpath("isu_view.v").write_text(wrapper(liberty_ports(args.lib)))
    report = json.loads(Path(args.signoff, "report.json").read_text())
    figures = report["figures"]
    for corner in ("SS", "FF"):
        arrival = figures.get(f"clock_arrival_clk_core_func_{corner}_ns")
        if arrival is None:
            sys.exit(f"no mean clock arrival at {corner} in the sign-off's figures")
        session = Path(args.signoff, "timing", "func", corner)
        lines = [f"# port delays of the sign-off's func {corner} session, mean clock arrival {arrival * 1000:.1f} ps",
                 *delays(session, arrival * 1000)]
        out.joinpath(f"delays_{corner}.tcl").write_text("\n".join(lines) + "\n")


def table(args):
    out = Path(args.out)
    signoff = {}
    for line in Path(args.ports).read_text().splitlines():
        words = line.split()
        if len(words) == 10 and words[0] in GROUPS:
            signoff[words[0]] = {"setup": words[4], "hold": words[9]}
        if line.startswith("Mode shift"):
            break
    view = {}
    for corner, side in (("SS", "setup"), ("FF", "hold")):
        for line in out.joinpath(f"view_{corner}.tsv").read_text().splitlines():
            group, slack = line.split("\t")
            view.setdefault(group, {})[side] = slack
    rows = [f"{'group':<10} {'view setup SS':>14} {'sign-off setup SS':>18} {'view hold FF':>13} {'sign-off hold FF':>17}"]
    for group in GROUPS:
        if group not in view:
            continue
        rows.append(f"{group:<10} {view[group]['setup']:>14} {signoff.get(group, {}).get('setup', '-'):>18} "
                    f"{view[group]['hold']:>13} {signoff.get(group, {}).get('hold', '-'):>17}")
    text = "\n".join(rows) + "\n"
    out.joinpath("views.txt").write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "table"])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--lib")
    parser.add_argument("--ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else table(args)


if __name__ == "__main__":
    main()
