#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_floorplan  # noqa: E402

MOVED_PIN = "dec0_valid"
CUT_CHAIN = 0
BROKEN = {"signal pins", "scan chains", "slvt share"}


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def failures(checker, arguments, defin):
    run = subprocess.run([sys.executable, checker, "--def", defin] + arguments, capture_output=True, text=True)
    print(run.stdout, end="")
    failed = set(re.findall(r"^FAIL ([^:]+):", run.stdout, re.M))
    return run.returncode, failed


def shortened(defin):
    # a flop whose QN drives the next flop's SI with no buffer between
    floorplan = check_floorplan.Floorplan(argparse.Namespace(defin=defin))
    design = floorplan.placed
    terminals = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            terminals[(inst, pin)] = net
    order = []
    net = f"scan_in[{CUT_CHAIN}]"
    while True:
        found = floorplan.trace(net, terminals)
        if len(found) != 1 or found[0][0] != "flop":
            break
        order.append(found[0][1])
        net = terminals[(order[-1], "QN")]
    for flop, after in zip(order[1:], order[2:]):
        si_net = terminals[(flop, "SI")]
        qn_net = terminals[(flop, "QN")]
        if (after, "SI") in design["nets"][qn_net]:
            return design, flop, after, si_net, qn_net
    raise SystemExit(f"no flop of chain {CUT_CHAIN} can be cut out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--out", required=True)
    known, arguments = parser.parse_known_args()
    checker = str(Path(check_floorplan.__file__))
    out = Path(known.out)
    out.mkdir(parents=True, exist_ok=True)

    design, flop, after, si_net, qn_net = shortened(known.defin)
    height = round(1000 * design["die"][3])
    text = Path(known.defin).read_text()

    # one signal pin to the north edge, same x
    pin = re.compile(rf"(- {re.escape(MOVED_PIN)} \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ )(\d+)( \) N ;)", re.S)
    text, moved = pin.subn(lambda found: f"{found.group(1)}{height - int(found.group(2))}{found.group(3)}", text, 1)

    # the next flop takes the cut flop's scan input, so the chain is one shorter
    def rewire(net, old, new):
        nonlocal text
        found = re.search(rf"^    - {re.escape(escaped(net))} \(.*?;$", text, re.S | re.M) or \
            re.search(rf"^    - {re.escape(net)} \(.*?;$", text, re.S | re.M)
        statement = found.group(0)
        changed = statement.replace(old, new, 1)
        if changed == statement:
            raise SystemExit(f"{old} not on net {net}")
        text = text[:found.start()] + changed + text[found.end():]

    rewire(si_net, f"( {escaped(flop)} SI )", f"( {escaped(after)} SI )")
    rewire(qn_net, f" ( {escaped(after)} SI )", "")
    if moved != 1:
        raise SystemExit(f"pin {MOVED_PIN} not found")

    # every low-Vt inverter and NAND becomes its SLVT twin, which passes a quarter of the cells
    text, swapped = re.subn(r"\b((?:INV|NAND2|NOR2|AO|OA)\w*_ASAP7_75t_)L\b", r"\1SL", text)
    bad = out / "isu_bad.def"
    bad.write_text(text)
    print(f"bad copy: {MOVED_PIN} on the north edge, {flop} cut out of chain {CUT_CHAIN}, {swapped} cells made SLVT")

    print("original:")
    good_code, good_failed = failures(checker, arguments, known.defin)
    print("bad copy:")
    bad_code, bad_failed = failures(checker, arguments, str(bad))

    expected = good_failed | BROKEN
    ok = bad_code != 0 and bad_failed == expected and not (good_failed & BROKEN)
    new = ", ".join(sorted(bad_failed - good_failed)) or "nothing new"
    before = ", ".join(sorted(good_failed)) or "nothing"
    print(f"{'PASS' if ok else 'FAIL'} bad copy fails on {new} (expected {', '.join(sorted(BROKEN))}, "
          f"the original fails on {before})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
