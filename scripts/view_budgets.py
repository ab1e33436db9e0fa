#!/usr/bin/env python3
import argparse
import re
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


# Port delays of one sign-off session, moved from the reference register's clock pin to the clock edge
# at the block's pin, where the view's arcs start. The flat timer takes that register's late clock
# arrival for the maximum delays and its early one for the minimum delays.
def period(session):
    found = re.search(r"create_clock -name clk_core -period (\S+)", session.joinpath("effective.sdc").read_text())
    if not found:
        raise ValueError(f"no clk_core in {session}/effective.sdc")
    return 1000 * float(found.group(1))


def delays(session, early_ps, late_ps):
    found = []
    for line in (session / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "sdc" or fields[1] not in ("set_input_delay", "set_output_delay"):
            continue
        value = float(fields[2]) * 1000
        side = "-max" if "-max" in fields else "-min"
        arrival = late_ps if side == "-max" else early_ps
        port = fields[-1].removeprefix("ports:")
        shifted = value + arrival if fields[1] == "set_input_delay" else value - arrival
        found.append(f"{fields[1]} -clock clk_core {side} -add_delay {shifted:.1f} [get_ports {{{port}}}]")
    if not found:
        raise ValueError(f"no port delays in {session}/sta.tsv")
    return found


# the sign-off's drivers of the input ports, clock included
def drivers(session):
    found = []
    for line in (session / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "sdc" or fields[1] != "set_driving_cell":
            continue
        options = dict(zip(fields[2:-1:2], fields[3:-1:2]))
        words = [f"-lib_cell {options['-lib_cell']}", f"-pin {options['-pin']}"]
        for option in ("-input_transition_rise", "-input_transition_fall"):
            if float(options.get(option, 0)):
                words.append(f"{option} {float(options[option]) * 1000:.1f}")
        found.append(f"set_driving_cell {' '.join(words)} [get_ports {{{fields[-1].removeprefix('ports:')}}}]")
    return found


# early and late clock arrival (ps) at the register that the session's port delays refer to
def reference(session, timing):
    for line in (session / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            pin = fields[2]
            break
    else:
        raise ValueError(f"no reference register in {session}/sta.tsv")
    for line in (timing / "summary.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "latency" and fields[3] == pin:
            return pin, float(fields[4]), float(fields[5])
    raise ValueError(f"no clock arrival at {pin} in {timing}/summary.tsv")


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    out.joinpath("isu_view.v").write_text(wrapper(liberty_ports(args.lib)))
    for corner in ("SS", "FF"):
        session = Path(args.signoff, "timing", "func", corner)
        pin, early, late = reference(session, Path(args.timing, "func", corner))
        lines = [f"# port delays and drivers of the sign-off's func {corner} session, clock at {pin} "
                 f"from {early:.1f} to {late:.1f} ps",
                 *delays(session, early, late), *drivers(session)]
        out.joinpath(f"delays_{corner}.tcl").write_text("\n".join(lines) + "\n")
        out.joinpath(f"clock_{corner}.tcl").write_text(
            f"create_clock -name clk_core -period {period(session):.1f} [get_ports clk_core]\n")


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
    parser.add_argument("--timing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else table(args)


if __name__ == "__main__":
    main()
