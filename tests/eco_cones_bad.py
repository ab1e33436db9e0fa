#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Swap two inputs of one gate in the first register's cone of a copy of the ECO's netlist; "
                    "the cone check must fail on it.")
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = [line.split()[0] for line in Path(args.registers).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
    text = Path(args.eco).read_text()
    flop = re.search(r"^\s*\S+\s+\\" + re.escape(registers[0]) + r"\s*\((.*?)\);", text, re.S | re.M)
    net = re.search(r"\.D\(([^()]*?)\)", flop.group(1)).group(1).strip()
    gate = re.search(r"^(\s*\w+\s+\S+\s*\()([^;]*?\.Y\(" + re.escape(net) + r"\)[^;]*?)\);", text, re.S | re.M)
    pins = re.findall(r"\.(\w+)\(([^()]*?)\)", gate.group(2))
    inputs = [(pin, value) for pin, value in pins if pin != "Y"]
    first, second = next((a, b) for a in inputs for b in inputs if a[1] != b[1])
    body = gate.group(2)
    body = body.replace(f".{first[0]}({first[1]})", ".@FIRST@").replace(f".{second[0]}({second[1]})", ".@SECOND@")
    body = body.replace(".@FIRST@", f".{first[0]}({second[1]})").replace(".@SECOND@", f".{second[0]}({first[1]})")
    bad = text[:gate.start(2)] + body + text[gate.end(2):]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "isu_bad.v").write_text(bad)
    print(f"eco cones bad copy: {first[0]} and {second[0]} swapped on the gate that drives {net}")

    command = [sys.executable, str(Path(__file__).resolve().parent.parent / "scripts" / "eco_cones.py"),
               "--release", args.release, "--eco", str(out / "isu_bad.v"), "--changes", args.changes]
    for register in registers:
        command += ["--register", register]
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr.strip())
    if run.returncode == 0:
        print("eco cones bad copy: FAIL, the check passed a swapped gate")
        return 1
    print("eco cones bad copy: PASS, the check failed as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
