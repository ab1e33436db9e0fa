#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# largest gap allowed between a table's first point and the flat timing of the same arc (ps)
AGREEMENT = 1.0

TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((\w+)\) \{")
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{')


def read_figures(path):
    inputs, outputs = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "input":
            _, port, rf, check, margin = fields
            inputs[port, rf, check] = float(margin)
        elif fields[0] == "output":
            _, port, rf, side, derates, arrival = fields
            outputs.setdefault((port, rf, side), {})[derates] = float(arrival)
    if not inputs or not outputs:
        raise ValueError(f"no flat figures in {path}")
    return inputs, outputs


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read_table(lines):
    rows = re.findall(r'"([^"]*)"', "".join(lines))
    return [[float(value) for value in row.split(",")] for row in rows]


def write_table(rows):
    lines = []
    for index, row in enumerate(rows):
        head = ' values("' if index == 0 else ' "'
        tail = '");' if index == len(rows) - 1 else '",\\'
        lines.append(head + ",".join(number(value) for value in row) + tail)
    return lines


class Mender:
    def __init__(self, inputs, outputs):
        self.inputs = inputs
        self.outputs = outputs
        self.scaled = 0
        self.ratios = []
        self.worst_gap = (0.0, "")
        self.raised = []

    def agree(self, table_value, flat_value, what):
        gap = abs(table_value - flat_value)
        if gap > self.worst_gap[0]:
            self.worst_gap = (gap, what)

    # clock-to-output: each table scaled by the ratio of the flat arrival with the derates to that
    # without, the late groups by the latest arrival and the early ones (with an sdf_cond) by the earliest
    def clock_to_output(self, pin, side, kind, rows):
        if kind not in ("cell_rise", "cell_fall"):
            return rows
        rf = kind.removeprefix("cell_")
        arrivals = self.outputs.get((pin, rf, side))
        if not arrivals or "on" not in arrivals or "off" not in arrivals:
            raise ValueError(f"no flat arrival for {pin} {rf} {side}")
        self.agree(rows[0][0], arrivals["off"], f"{pin} {kind} {side}")
        ratio = arrivals["on"] / arrivals["off"]
        self.scaled += 1
        self.ratios.append(ratio)
        return [[value * ratio for value in row] for row in rows]

    # input checks: raised to the flat margin where the writer missed the worst path
    def check(self, pin, check, kind, rows):
        rf = kind.removesuffix("_constraint")
        margin = self.inputs.get((pin, rf, check))
        if margin is None:
            raise ValueError(f"no flat margin for {pin} {rf} {check}")
        short = margin - rows[0][0]
        if short > 0.01:
            self.raised.append((short, pin, check, rf))
            return [[value + short for value in row] for row in rows]
        self.agree(rows[0][0], margin, f"{pin} {kind}")
        return rows

    def group(self, pin, lines):
        text = "".join(lines)
        kind = re.search(r"timing_type : (\w+);", text)
        kind = kind.group(1) if kind else ""
        if kind == "rising_edge":
            mend = lambda table, rows: self.clock_to_output(pin, "min" if "sdf_cond" in text else "max", table, rows)
        elif kind in ("setup_rising", "hold_rising"):
            mend = lambda table, rows: self.check(pin, kind.removesuffix("_rising"), table, rows)
        else:
            return lines
        result = []
        index = 0
        while index < len(lines):
            line = lines[index]
            result.append(line)
            index += 1
            match = TABLE.match(line)
            if not match:
                continue
            start = index
            while not lines[index].rstrip().endswith(");"):
                index += 1
            index += 1
            rows = mend(match.group(1), read_table(lines[start:index]))
            result += [row + "\n" for row in write_table(rows)]
        return result


def mend(model, mender):
    out = []
    pin = None
    lines = model.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if line.strip() == "timing() {":
            depth = 0
            start = index
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            out += mender.group(pin, lines[start:index])
            continue
        out.append(line)
        index += 1
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs, outputs = read_figures(args.flat)
    mender = Mender(inputs, outputs)
    text = mend(Path(args.model).read_text(), mender)
    Path(args.out).write_text(args.title + "\n" + text.split("\n", 1)[1])

    print(f"{args.out}: {mender.scaled} clock-to-output tables derated, "
          f"by {min(mender.ratios):.4f} to {max(mender.ratios):.4f}")
    for short, pin, check, rf in sorted(mender.raised, reverse=True):
        print(f"{args.out}: {check} {rf} of {pin} raised by {short:.2f} ps to the flat margin")
    gap, what = mender.worst_gap
    print(f"{args.out}: largest gap between the writer and flat timing elsewhere {gap:.2f} ps ({what})")
    if gap > AGREEMENT:
        sys.exit(f"{args.out}: the writer's tables and flat timing part by more than {AGREEMENT} ps")


if __name__ == "__main__":
    main()
