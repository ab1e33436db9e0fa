#!/usr/bin/env python3
"""The check of an earlier release's derived sources must fail on a copy with one RTL line changed and
on a copy without one bench file, and pass on the copy as derived."""
import argparse
import shutil
import subprocess
import sys
from pathlib import Path


def run_check(sums, release, folder):
    result = subprocess.run([sys.executable, "scripts/base_source.py", "check", "--sums", sums, "--release", release,
                             "--dir", str(folder)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    failures = 0

    code, last = run_check(args.sums, args.release, args.source)
    print(f"as derived: exit {code}: {last}")
    if code != 0:
        failures += 1

    changed = out / "changed_line"
    shutil.copytree(args.source, changed)
    rtl = changed / "rtl" / "isu_error_report.sv"
    lines = rtl.read_text().splitlines(keepends=True)
    index = next(i for i, line in enumerate(lines) if "err_report" in line)
    lines[index] = lines[index].replace("err_report", "err_report ", 1)
    rtl.write_text("".join(lines))
    code, last = run_check(args.sums, args.release, changed)
    print(f"one RTL line changed: exit {code}: {last}")
    if code == 0:
        failures += 1

    missing = out / "missing_file"
    shutil.copytree(args.source, missing)
    (missing / "tb" / "isu_spine.svh").unlink()
    code, last = run_check(args.sums, args.release, missing)
    print(f"a bench file missing: exit {code}: {last}")
    if code == 0:
        failures += 1

    print(f"test-base-source: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
