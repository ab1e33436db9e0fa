#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def hold_scan(netlist, target):
    # the testbench leaves the scan ports open, and a floating scan_en would make every scan flop x
    text = Path(netlist).read_text()
    text, count = re.subn(r"^(\s*input scan_en;)$", r"\1\n  pulldown (scan_en);", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"no scan_en input in {netlist}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--run", default="test=workload")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    plusargs = [entry for entry in bench["plusargs"] if entry.lstrip("+").startswith(args.run)]
    if len(plusargs) != 1:
        print(f"workload: FAIL, no single bench run named {args.run}")
        return 1
    period = design["clocks"][0]["period_ns"]

    netlist = out / "isu_layout.v"
    hold_scan(args.netlist, netlist)
    files = cell_models(args.kit_models, out / "cells")
    files += [Path(path).resolve() for path in args.models] + [netlist]
    files += [(ROOT / path).resolve() for path in bench["files"]]
    vcd = out / "workload.vcd"
    words = [str(path) for path in files] + plusargs[0].split() + [f"+period_ns={period}", "-vcd", str(vcd)]
    (out / "files.f").write_text("".join(f"{word}\n" for word in words))

    log = out / "workload.log"
    includes = " ".join(str((ROOT / path).resolve()) for path in bench["inc"])
    command = f"{args.sim} --gate {bench['top']} {out / 'files.f'} {includes}"
    with open(log, "w") as stream:
        run = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    print("".join(line + "\n" for line in lines if re.match(r"(FIGURE|run |BENCH)", line)), end="")
    if run.returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines or not vcd.is_file():
        print(f"workload: FAIL (simulator exit {run.returncode}, log {log})")
        print("\n".join(lines[-15:]))
        return 1
    print(f"workload: {vcd}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
