#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import scan_shift  # noqa: E402

CHAIN = 0
FIRST, SECOND = 100, 200


def swap_scan_inputs(netlist, first, second):
    text = Path(netlist).read_text()
    nets = {}
    for flop in (first, second):
        pattern = re.compile(rf"(\\{re.escape(flop)} +\([^;]*?\.SI\()([^)]+)(\))")
        found = pattern.search(text)
        if not found:
            raise SystemExit(f"no SI pin of {flop} in {netlist}")
        nets[flop] = (pattern, found.group(2))
    for flop, other in ((first, second), (second, first)):
        pattern, _ = nets[flop]
        text = pattern.sub(lambda found: found.group(1) + nets[other][1] + found.group(3), text, 1)
    return text


def rewrite_chains(path, change):
    lines = Path(path).read_text().splitlines()
    return "\n".join(change(lines)) + "\n"


def run(arguments, chains, netlist, out):
    command = [sys.executable, str(Path(scan_shift.__file__)), "--chains", str(chains), "--netlist", str(netlist),
               "--out", str(out)] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    print("".join(line + "\n" for line in result.stdout.splitlines() if "scan shift" in line or "position" in line
                  or "cycle" in line), end="")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    known, arguments = parser.parse_known_args()
    out = Path(known.out)
    out.mkdir(parents=True, exist_ok=True)
    chain = scan_shift.read_chains(known.chains)[CHAIN]
    first, second = chain["flops"][FIRST], chain["flops"][SECOND]

    swapped = out / "isu_swapped.v"
    swapped.write_text(swap_scan_inputs(known.netlist, first, second))

    # two flops of the chain listed in each other's place
    def reorder(lines):
        at = [lines.index(f"  {first}"), lines.index(f"  {second}")]
        lines[at[0]], lines[at[1]] = lines[at[1]], lines[at[0]]
        return lines

    def invert(lines):
        at = next(index for index, line in enumerate(lines) if line.startswith(f"chain {CHAIN} "))
        words = lines[at].split()
        words[3] = str(1 - int(words[3]))
        lines[at] = " ".join(words)
        return lines

    reordered = out / "chains_reordered.txt"
    reordered.write_text(rewrite_chains(known.chains, reorder))
    inverted = out / "chains_inverted.txt"
    inverted.write_text(rewrite_chains(known.chains, invert))

    cases = [
        ("original", known.chains, known.netlist, 0),
        (f"netlist with the SI pins of chain {CHAIN} positions {FIRST} and {SECOND} swapped", known.chains, swapped, 1),
        (f"chain file with positions {FIRST} and {SECOND} of chain {CHAIN} swapped", reordered, known.netlist, 1),
        (f"chain file with chain {CHAIN} inverted wrongly", inverted, known.netlist, 1),
    ]
    failed = 0
    for number, (name, chains, netlist, expected) in enumerate(cases):
        print(f"{name}:")
        code = run(arguments, chains, netlist, out / f"case{number}")
        ok = (code != 0) == bool(expected)
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name} {'fails' if code else 'passes'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
