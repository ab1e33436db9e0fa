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
BROKEN = {"signal pins", "scan chains", "slvt share", "pin table"}
SWAPPED_PINS = ("res1_tag[2]", "res1_tag[3]")
SWAPPED_BROKEN = {"pin table"}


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


def swapped(text):
    # the two pins trade layer, size and place
    ports = []
    for name in SWAPPED_PINS:
        statement = rf"^    - {re.escape(name)} \+ NET .*?\+ PORT\s+(\+ LAYER .*?) ;$"
        found = list(re.finditer(statement, text, re.S | re.M))
        if len(found) != 1:
            raise SystemExit(f"pin {name} found {len(found)} times")
        ports.append(found[0].span(1))
    (first_start, first_end), (second_start, second_end) = sorted(ports)
    return (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])


def verdict(label, code, failed, good_failed, broken):
    ok = code != 0 and failed == good_failed | broken and not (good_failed & broken)
    new = ", ".join(sorted(failed - good_failed)) or "nothing new"
    before = ", ".join(sorted(good_failed)) or "nothing"
    print(f"{'PASS' if ok else 'FAIL'} {label} fails on {new} (expected {', '.join(sorted(broken))}, "
          f"the original fails on {before})")
    return ok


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
    text, swapped_cells = re.subn(r"\b((?:INV|NAND2|NOR2|AO|OA)\w*_ASAP7_75t_)L\b", r"\1SL", text)
    bad = out / "isu_bad.def"
    bad.write_text(text)
    print(f"bad copy: {MOVED_PIN} on the north edge, {flop} cut out of chain {CUT_CHAIN}, "
          f"{swapped_cells} cells made SLVT")

    swap = out / "isu_swapped.def"
    swap.write_text(swapped(Path(known.defin).read_text()))
    print(f"swapped copy: {SWAPPED_PINS[0]} and {SWAPPED_PINS[1]} trade places")

    print("original:")
    good_code, good_failed = failures(checker, arguments, known.defin)
    print("bad copy:")
    bad_code, bad_failed = failures(checker, arguments, str(bad))
    print("swapped copy:")
    swap_code, swap_failed = failures(checker, arguments, str(swap))

    ok = verdict("bad copy", bad_code, bad_failed, good_failed, BROKEN)
    ok &= verdict("swapped copy", swap_code, swap_failed, good_failed, SWAPPED_BROKEN)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
