#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "xprop.py"
FILE = "isu_error_report.sv"
RESET_LINE = re.compile(r"^\s*err_report <= '0;\n", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    copies = out / "rtl"
    copies.mkdir(parents=True, exist_ok=True)

    # err_report keeps its power-up value through the reset
    files = []
    for path in map(Path, args.files):
        copy = copies / path.name
        shutil.copyfile(path, copy)
        files.append(str(copy))
    text, removed = RESET_LINE.subn("", (copies / FILE).read_text())
    if removed != 1:
        print(f"FAIL the reset of err_report was not found in {FILE}")
        return 1
    (copies / FILE).write_text(text)

    run = subprocess.run([sys.executable, str(CHECK), "--files", *files, "--out", str(out), "--sim", args.sim],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    ok = run.returncode != 0 and "x or z on a control output" in run.stdout
    outcome = "fails" if run.returncode else "passes"
    print(f"{'PASS' if ok else 'FAIL'} {FILE} without the reset of err_report {outcome}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
