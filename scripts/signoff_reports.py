import argparse
import csv
import hashlib
import json
import re
import statistics
from collections import defaultdict
from pathlib import Path

from layout_picture import TEXT_UM, Picture, lef_sizes, read_def

CORNER_ORDER = ["SS", "TT", "FF"]
DROP_COLOURS = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4", "#24eca6", "#61fc6c", "#a4fc3b",
                "#d1e834", "#f3c63a", "#fe9b2d", "#f36315", "#d93806", "#b11901", "#7a0402"]
BIN_UM = 1.08


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def read_summary(path):
    summary = {"worst": {}, "tns": {}, "port": {}, "member": defaultdict(list), "latency": defaultdict(list)}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind in ("worst", "tns"):
            summary[kind][fields[1]] = float(fields[2])
        elif kind == "port":
            group, count, constant, setup, hold = fields[1:]
            summary["port"][group] = (int(count), int(constant),
                                      None if setup == "none" else float(setup),
                                      None if hold == "none" else float(hold))
        elif kind == "member":
            summary["member"][fields[1]].append((fields[2], fields[3]))
        elif kind == "latency":
            early, late = float(fields[4]), float(fields[5])
            summary["latency"][fields[2]].append((fields[3], (early + late) / 2))
    return summary


def read_signoff_facts(path):
    worst = {}
    sinks = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst":
            worst[{"max": "setup", "min": "hold"}[fields[1]]] = float(fields[2]) * 1000
        elif fields[0] == "sink":
            sinks.append(float(fields[3]) * 1000)
    return worst, sinks


def port_budgets(sdc):
    budgets = defaultdict(dict)
    pattern = re.compile(r"^set_(input|output)_delay (\S+) .*?-(min|max)\b.*\[get_ports (?:\{([^}]+)\}|(\S+))\]\s*$")
    for line in open(sdc):
        found = pattern.match(line)
        if found:
            direction, value, side, braced, bare = found.groups()
            for port in (braced or bare).split():
                budgets[port][side] = float(value) * 1000
    return budgets


def span(values):
    values = sorted(set(round(value, 1) for value in values))
    if not values:
        return "-"
    if len(values) == 1:
        return f"{values[0]:g}"
    return f"{values[0]:g} to {values[-1]:g}"


def timing_reports(signoff, timing, out):
    cases = [(path.parent.parent.name, path.parent.name) for path in (signoff / "timing").glob("*/*/sta.tcl")]
    if not cases:
        raise SystemExit(f"no timing sessions in {signoff / 'timing'}")
    cases.sort(key=lambda case: (case[0] != "func", case[0], CORNER_ORDER.index(case[1])
                                 if case[1] in CORNER_ORDER else len(CORNER_ORDER)))
    summaries = {case: read_summary(timing / case[0] / case[1] / "summary.tsv") for case in cases}
    facts = {case: read_signoff_facts(signoff / "timing" / case[0] / case[1] / "sta.tsv") for case in cases}

    rows = []
    for case in cases:
        summary = summaries[case]
        worst, _ = facts[case]
        rows.append([*case, signed(summary["worst"]["setup"]), f"{summary['tns']['setup']:.1f}",
                     signed(summary["worst"]["hold"]), f"{summary['tns']['hold']:.1f}",
                     signed(worst.get("setup")), signed(worst.get("hold"))])
    worst_table = table(["mode", "corner", "setup", "setup TNS", "hold", "hold TNS", "sign-off setup", "sign-off hold"],
                        rows)
    (out / "timing.txt").write_text(
        "Worst slack in ps of the sign-off's final netlist with its extracted parasitics, timed again in each mode\n"
        "and corner with the sign-off's libraries and SDC. The last two columns are the sign-off's own figures.\n"
        f"The worst paths are in timing/MODE/CORNER/setup.rpt and hold.rpt.\n\n{worst_table}\n")

    port_text = ["Worst slack in ps of each port group against its budget. Inputs count to the first register,",
                 "outputs from the last. The budget is the SDC's maximum delay outside the block, counted from",
                 "the mean clock arrival at the registers; every minimum delay is 0. A group held constant by",
                 "case analysis has no path.", ""]
    port_tables = {}
    for mode in dict.fromkeys(case[0] for case in cases):
        corners = [case[1] for case in cases if case[0] == mode]
        first = summaries[(mode, corners[0])]
        budgets = port_budgets(signoff / "timing" / mode / corners[0] / "effective.sdc")
        rows = []
        for group, (count, constant, _, _) in first["port"].items():
            members = first["member"][group]
            directions = "/".join(sorted(set({"input": "in", "output": "out"}.get(direction, direction)
                                             for _, direction in members)))
            budget = span(budgets[port]["max"] for port, _ in members if "max" in budgets[port])
            row = [group, directions, count, budget]
            for side in (2, 3):
                for corner in corners:
                    entry = summaries[(mode, corner)]["port"][group]
                    row.append("constant" if entry[1] == entry[0] and entry[side] is None else signed(entry[side]))
            rows.append(row)
        header = ["group", "dir", "ports", "budget"] + [f"setup {corner}" for corner in corners] \
            + [f"hold {corner}" for corner in corners]
        port_tables[mode] = table(header, rows)
        port_text += [f"Mode {mode}", "", port_tables[mode], ""]
    (out / "ports.txt").write_text("\n".join(port_text))

    rows = []
    for case in cases:
        latency = summaries[case]["latency"]
        registers = [time for _, time in latency["register"]]
        srams = [time for _, time in latency.get("sram", [])]
        _, sinks = facts[case]
        row = [*case, len(registers), f"{min(registers):.1f}", f"{statistics.mean(registers):.1f}",
               f"{max(registers):.1f}", f"{max(registers) - min(registers):.1f}"]
        if srams:
            row += [len(srams), f"{min(srams):.1f}", f"{statistics.mean(srams):.1f}", f"{max(srams):.1f}"]
        else:
            row += [0, "-", "-", "-"]
        row.append(f"{statistics.mean(sinks):.1f}" if sinks else "-")
        rows.append(row)
    header = ["mode", "corner", "registers", "min", "mean", "max", "skew", "SRAM pins", "min", "mean", "max",
              "sign-off mean"]
    clock_table = table(header, rows)
    clock_tables = {mode: table(header, [row for row in rows if row[0] == mode]) for mode in port_tables}
    (out / "clock.txt").write_text(
        "Clock insertion delay in ps from the clk_core port to each rising-edge clock pin, midway between the\n"
        "early and the late arrival, with the on-chip derates. Skew is the spread over the registers. The\n"
        "top level's tree must deliver clk_core so that the mean insertion lines up with its own registers.\n"
        "The last column is the sign-off's mean over the same registers.\n\n"
        f"{clock_table}\n")
    return worst_table, port_tables, clock_tables


def read_watts(path):
    text = open(path).read()
    found = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    values = re.findall(r'"([^"]*)"', found.group(1))
    return dict(zip(values[0::2], (float(value) for value in values[1::2])))


def read_sources(path):
    text = open(path).read()
    return [tuple(int(value) for value in box)
            for box in re.findall(r'\[list "M7" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text)]


def read_voltages(path):
    points = []
    with open(path) as table_file:
        for row in csv.DictReader(table_file):
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    return points


def ir_reports(signoff, out, lef):
    ir = signoff / "ir"
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]
    rails = {}
    for net in ("VDD", "VSS"):
        volts = float(re.search(r'^set ::so::volts "([^"]+)"', (ir / f"{net}.tcl").read_text(), re.M).group(1))
        points = read_voltages(ir / f"{net}.voltage.csv")
        drops = [(abs(volts - voltage) if net == "VDD" else abs(voltage), name, x, y)
                 for name, x, y, voltage in points]
        rails[net] = {"volts": volts, "drops": drops, "worst": max(drops),
                      "watts": read_watts(ir / f"{net}.tcl"), "sources": read_sources(ir / f"{net}.tcl")}

    rows = []
    for net, rail in rails.items():
        worst, name, x, y = rail["worst"]
        average = statistics.mean(drop for drop, _, _, _ in rail["drops"])
        rows.append([net, f"{rail['volts']:.2f}", f"{worst * 1000:.1f}", f"{100 * worst / rail['volts']:.2f}",
                     f"{average * 1000:.1f}", len(rail["sources"]), f"{name} ({x:.2f}, {y:.2f})"])
    drop_table = table(["rail", "supply (V)", "worst (mV)", "worst (%)", "mean (mV)", "M7 feeds", "worst point"], rows)

    watts = rails["VDD"]["watts"]
    srams = {name: value for name, value in watts.items() if name.endswith("u_sram")}
    total = sum(watts.values())
    power_rows = [["cells, workload activity", f"{(total - sum(srams.values())) * 1000:.2f}"],
                  [f"SRAMs, {len(srams)} at {1000 * min(srams.values()):.2f} to {1000 * max(srams.values()):.2f} mW"
                   if srams else "SRAMs", f"{sum(srams.values()) * 1000:.2f}"],
                  ["total", f"{total * 1000:.2f}"]]
    power_table = table(["power the drop was solved with", "mW"], power_rows)
    breakdown = [[key[:-3].replace("_", " "), f"{figures[key]:.2f}"] for key in
                 ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if key in figures]
    verdicts = [f"{item['name']}: {item['status']}, {item['text']}" for item in report["checks"]["ir"]["items"]]
    text = ["Static IR drop of each rail as the sign-off solved it at the typical corner, with the workload's",
            "activity and the SRAMs' power. Each rail is fed at its M7 pins on the north and south edges.", "",
            drop_table, "", "The sign-off's own verdict:", "", *verdicts, "", power_table, "",
            "Sign-off power figures", "", table(["figure", "mW"], breakdown), ""]
    (out / "ir.txt").write_text("\n".join(text))

    drop_map(signoff, rails, out / "ir_drop.png", lef)
    return drop_table, power_table, verdicts


def drop_map(signoff, rails, path, lef):
    sizes = lef_sizes(lef)
    die, cells, _, straps = read_def(signoff / "layout" / "final.def")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(signoff / "layout" / "final.def").read(4096)).group(1))
    die_x0, die_y0, die_x1, die_y1 = die
    height = die_y1 - die_y0
    gap = 20.0
    scale_top = max(rail["worst"][0] for rail in rails.values()) * 1000

    picture = Picture()
    levels = [picture.layer(colour) for colour in DROP_COLOURS]
    sram_layer = picture.layer("#ffffff", pattern=1, width=2)
    outline = picture.layer("#ffffff", pattern=1, width=1)
    feed_layer = picture.layer("#ffffff")
    text_layer = picture.layer("#e0e0e0", width=0)
    marker = picture.layer("#ffffff", pattern=1, width=2)

    for index, (net, rail) in enumerate(rails.items()):
        offset = (len(rails) - 1 - index) * (height + gap)
        worst_bins = {}
        for drop, _, x, y in rail["drops"]:
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst_bins[key] = max(worst_bins.get(key, 0.0), drop * 1000)
        for (column, row), drop in worst_bins.items():
            level = min(len(levels) - 1, int(drop / scale_top * len(levels)))
            x = column * BIN_UM
            y = row * BIN_UM
            picture.box(levels[level], x, offset + y, min(x + BIN_UM, die_x1), offset + min(y + BIN_UM, die_y1))
        for name, master, x, y, orient in cells:
            if master.startswith("fake"):
                width, tall = sizes[master]
                picture.box(sram_layer, x, offset + y, x + width, offset + y + tall)
        for x0, y0, x1, y1 in rail["sources"]:
            x0, x1 = x0 / units, x1 / units
            below = y0 / units < height / 2
            picture.box(feed_layer, x0 - 0.3, offset + (-1.6 if below else die_y1 + 0.3),
                        x1 + 0.3, offset + (-0.3 if below else die_y1 + 1.6))
        picture.box(outline, die_x0, offset + die_y0, die_x1, offset + die_y1)

        worst, name, x, y = rail["worst"]
        picture.box(marker, x - 1.5, offset + y - 1.5, x + 1.5, offset + y + 1.5)
        picture.text(text_layer, f"{net}: worst {worst * 1000:.1f} mV ({100 * worst / rail['volts']:.2f}%)",
                     die_x0, offset + die_y1 + 3.0, "left")

    # colour scale
    y = -12.0
    step = (die_x1 - die_x0) * 0.45 / len(levels)
    x = die_x0
    for index, layer in enumerate(levels):
        picture.box(layer, x + index * step, y, x + (index + 1) * step, y + TEXT_UM)
    picture.text(text_layer, "0", x, y - TEXT_UM - 1.0, "left")
    picture.text(text_layer, f"{scale_top:.1f} mV", x + len(levels) * step, y - TEXT_UM - 1.0, "right")
    picture.text(text_layer, f"worst drop in each {BIN_UM} um bin", x + len(levels) * step + 4.0, y, "left")
    picture.text(text_layer, "square at the worst cell, ticks at the M7 feeds", x + len(levels) * step + 4.0,
                 y - TEXT_UM - 1.0, "left")

    top = (len(rails) - 1) * (height + gap) + die_y1 + 3.0 + TEXT_UM + 2.0
    picture.save(str(path), (die_x0 - 3.0, y - TEXT_UM - 3.0, die_x1 + 3.0, top), 1000)


def changed_inputs(signoff):
    if not (signoff / "report.json").exists():
        raise SystemExit(f"no report.json in {signoff}")
    report = json.loads((signoff / "report.json").read_text())
    changed = []
    for path, digest in report["inputs"].items():
        if not (path.startswith("constraints/") or path.endswith(".lib")):
            continue
        if not Path(path).exists() or hashlib.sha256(Path(path).read_bytes()).hexdigest() != digest:
            changed.append(path)
    return changed


def main():
    parser = argparse.ArgumentParser(description="timing and IR reports from a sign-off folder")
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--check-inputs", action="store_true",
                        help="only compare the SDC and Liberty files with those that the sign-off read")
    parser.add_argument("--timing", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--lef", nargs="+")
    args = parser.parse_args()

    # the timing sessions read the SDC and the SRAM views from the work tree, so they must be the sign-off's
    changed = changed_inputs(args.signoff)
    if changed:
        raise SystemExit(f"changed since the sign-off in {args.signoff}: {' '.join(changed)}")
    if args.check_inputs:
        return
    if not (args.timing and args.out and args.lef):
        parser.error("--timing, --out and --lef are needed for the reports")
    args.out.mkdir(parents=True, exist_ok=True)

    worst_table, port_tables, clock_tables = timing_reports(args.signoff, args.timing, args.out)
    drop_table, power_table, verdicts = ir_reports(args.signoff, args.out, args.lef)

    excerpt = [f"Reports from {args.signoff}", "", "Worst slack (ps)", "", worst_table, "",
               "Port groups, func mode (ps)", "", port_tables.get("func", "none"), "",
               "Clock insertion delay, func mode (ps)", "", clock_tables.get("func", "none"), "",
               "Static IR drop", "", drop_table, "", *verdicts, "", power_table, ""]
    (args.out / "excerpt.txt").write_text("\n".join(excerpt))


if __name__ == "__main__":
    main()
