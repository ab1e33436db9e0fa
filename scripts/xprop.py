#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

TESTBENCH = Path(__file__).resolve().parent.parent / "tests" / "xprop_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    missing = [path for path in args.files if not Path(path).is_file()]
    if missing:
        print(f"xprop: FAIL, missing {' '.join(missing)}")
        return 1

    # packages ahead of the modules that import them
    files = sorted((Path(path).resolve() for path in args.files), key=lambda path: not path.stem.endswith("_pkg"))
    (out / "files.f").write_text("".join(f"{path}\n" for path in files + [TESTBENCH]))

    log = out / "xprop.log"
    with open(log, "w") as stream:
        run = subprocess.run(f"{args.sim} xprop_tb {out / 'files.f'}", shell=True, stdout=stream,
                             stderr=subprocess.STDOUT)
    text = log.read_text()
    print("".join(line + "\n" for line in text.splitlines() if re.search(r"^cycle|xprop: ", line)), end="")
    if run.returncode != 0 or "xprop: PASS" not in text:
        print(f"xprop: FAIL (simulator exit {run.returncode}, log {log})")
        if "xprop: FAIL" not in text:
            print("\n".join(text.splitlines()[-10:]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
