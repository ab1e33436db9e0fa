#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_floorplan  # noqa: E402

MOVED_PIN = "dec0_valid"
CUT_CHAIN = 0
BROKEN = {"signal pins", "scan chains", "slvt share", "pin table"}
SWAPPED_PINS = ("res1_tag[2]", "res1_tag[3]")
SWAPPED_BROKEN = {"pin table"}
REMOVED_SPARE = "spare_c3_r1_nand2_0"
HALO_ISLAND = "spare_c1_r0"
HALO_SPARE = "spare_c1_r0_inv_0"
TAKEN_SPARE = ("spare_c5_r2_nand2_0", "A")
STITCHED_SPARE = "spare_c0_r0_flop_0"
SITE = 0.054
ROW = 0.27


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def failures(checker, arguments, defin):
    run = subprocess.run([sys.executable, checker, "--def", defin] + arguments, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL ([^:]+):", run.stdout, re.M))
    return run.stdout, run.returncode, failed


def chain_order(floorplan, terminals, chain):
    order = []
    net = f"scan_in[{chain}]"
    while True:
        found = floorplan.trace(net, terminals)
        if len(found) != 1 or found[0][0] != "flop":
            return order
        order.append(found[0][1])
        net = terminals[(order[-1], "QN")]


def direct_hop(design, terminals, order):
    # a flop whose QN drives the next flop's SI with no buffer between
    for flop, after in zip(order[1:], order[2:]):
        if (after, "SI") in design["nets"][terminals[(flop, "QN")]]:
            return flop, after
    return None


def shortened(floorplan, terminals):
    found = direct_hop(floorplan.placed, terminals, chain_order(floorplan, terminals, CUT_CHAIN))
    if not found:
        raise SystemExit(f"no flop of chain {CUT_CHAIN} can be cut out")
    flop, after = found
    return flop, after, terminals[(flop, "SI")], terminals[(flop, "QN")]


def rewired(text, net, old, new):
    found = re.search(rf"^    - {re.escape(escaped(net))} \(.*?;$", text, re.S | re.M) or \
        re.search(rf"^    - {re.escape(net)} \(.*?;$", text, re.S | re.M)
    if not found:
        raise SystemExit(f"no net {net}")
    statement = found.group(0)
    changed = statement.replace(old, new, 1)
    if changed == statement:
        raise SystemExit(f"{old} not on net {net}")
    return text[:found.start()] + changed + text[found.end():]


def with_net(text, name, connections):
    pins = " ".join(f"( {escaped(inst)} {pin} )" for inst, pin in connections)
    text, count = re.subn(r"^(NETS \d+ ;\n)", rf"\g<1>    - {name} {pins} + USE SIGNAL ;\n", text, 1, re.M)
    if count != 1:
        raise SystemExit("no NETS section")
    return text


def removed(text, name):
    text, count = re.subn(rf"^    - {re.escape(name)} .*?;\n", "", text, 1, re.S | re.M)
    if count != 1:
        raise SystemExit(f"no component {name}")
    return re.sub(rf" \( {re.escape(name)} \w+ \)", "", text)


def into_halo(text, design, lef, settings):
    # the spare goes beside the SRAM nearest its island, half a halo off the SRAM's side and on a row
    # of the same orientation
    component = design["components"][HALO_SPARE]
    width = lef[component["master"]]["size"][0]
    macros = [(name, check_floorplan.macro_box(item, lef[item["master"]]["size"]))
              for name, item in design["components"].items() if lef[item["master"]]["block"]]
    macro, box = min(macros, key=lambda item: abs(item[1][0] - component["x"]) + abs(item[1][1] - component["y"]))
    core_x = core_y = float(settings["core_margin"])
    halo = float(settings["macro_pin_halo"])
    x = core_x + int((box[0] - halo / 2 - core_x) / SITE) * SITE
    row = int((box[1] + 2 * ROW - core_y) / ROW) + 1
    row += (row % 2) != (0 if component["orient"] == "N" else 1)
    y = core_y + row * ROW
    if x + width > box[0]:
        raise SystemExit(f"{HALO_SPARE} does not fit beside {macro}")
    statement = rf"(^    - {re.escape(HALO_SPARE)} \S+ \+ FIXED \( )-?\d+ -?\d+( \))"
    text, count = re.subn(statement, rf"\g<1>{round(1000 * x)} {round(1000 * y)}\g<2>", text, 1, re.M)
    if count != 1:
        raise SystemExit(f"{HALO_SPARE} not fixed")
    return text, f"{HALO_SPARE} of {HALO_ISLAND} to ({x:.3f}, {y:.3f}), beside {macro}"


def logic_net(design, terminals):
    for name, component in design["components"].items():
        if component["master"].startswith("NAND2") and not name.startswith("spare_") and (name, "Y") in terminals:
            return terminals[(name, "Y")]
    raise SystemExit("no NAND2 drives a net")


def without_eco_report(arguments):
    if "--eco-report" not in arguments:
        return arguments
    at = arguments.index("--eco-report")
    return arguments[:at] + arguments[at + 2:]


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
    views = argparse.ArgumentParser()
    views.add_argument("--lef", nargs="+", required=True)
    views.add_argument("--settings", nargs="+", required=True)
    views = views.parse_known_args(arguments)[0]
    checker = str(Path(check_floorplan.__file__))
    out = Path(known.out)
    out.mkdir(parents=True, exist_ok=True)

    floorplan = check_floorplan.Floorplan(argparse.Namespace(defin=known.defin))
    design = floorplan.placed
    terminals = floorplan.terminals()
    lef = check_floorplan.read_lef(views.lef)
    settings = check_floorplan.read_settings(views.settings)
    flop, after, si_net, qn_net = shortened(floorplan, terminals)
    height = round(1000 * design["die"][3])
    original = Path(known.defin).read_text()
    text = original

    # one signal pin to the north edge, same x
    pin = re.compile(rf"(- {re.escape(MOVED_PIN)} \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ )(\d+)( \) N ;)", re.S)
    text, moved = pin.subn(lambda found: f"{found.group(1)}{height - int(found.group(2))}{found.group(3)}", text, 1)
    if moved != 1:
        raise SystemExit(f"pin {MOVED_PIN} not found")

    # the next flop takes the cut flop's scan input, so the chain is one shorter
    text = rewired(text, si_net, f"( {escaped(flop)} SI )", f"( {escaped(after)} SI )")
    text = rewired(text, qn_net, f" ( {escaped(after)} SI )", "")

    # every low-Vt inverter and NAND outside the spares becomes its SLVT twin, which passes a quarter of the cells
    text, swapped_cells = re.subn(r"^(    - (?!spare_)\S+ (?:INV|NAND2|NOR2|AO|OA)\w*_ASAP7_75t_)L\b", r"\1SL", text,
                                  flags=re.M)
    copies = [("bad copy", text, BROKEN, arguments,
               f"{MOVED_PIN} on the north edge, {flop} cut out of chain {CUT_CHAIN}, {swapped_cells} cells made SLVT"),
              ("swapped copy", swapped(original), SWAPPED_BROKEN, arguments,
               f"{SWAPPED_PINS[0]} and {SWAPPED_PINS[1]} trade places")]

    copies.append(("spare removed", removed(original, REMOVED_SPARE), {"spare cells"}, arguments,
                   f"{REMOVED_SPARE} taken out with its connections"))

    text, where = into_halo(original, design, lef, settings)
    copies.append(("spare in a halo", text, {"keep-outs", "spare cells"}, arguments, where))

    # a spare input joins a logic net with no ECO report to excuse it
    spare, pin = TAKEN_SPARE
    net = logic_net(design, terminals)
    text = rewired(original, terminals[(spare, pin)], f" ( {spare} {pin} )", "")
    text = rewired(text, net, " (", f" ( {spare} {pin} ) (")
    copies.append(("spare taken", text, {"spare cells"}, without_eco_report(arguments),
                   f"{spare} {pin} moved from {terminals[(spare, pin)]} to {net}"))

    # a spare flop goes into the shortest chain between two flops joined directly
    chains = sorted(range(check_floorplan.SPEC_CHAINS),
                    key=lambda chain: len(chain_order(floorplan, terminals, chain)))
    hop = next((found for found in (direct_hop(design, terminals, chain_order(floorplan, terminals, chain))
                                    for chain in chains) if found), None)
    if not hop:
        raise SystemExit("no two flops of a chain are joined directly")
    before, behind = hop
    text = rewired(original, terminals[(before, "QN")], f"( {escaped(behind)} SI )", f"( {STITCHED_SPARE} SI )")
    text = rewired(text, terminals[(STITCHED_SPARE, "SI")], f" ( {STITCHED_SPARE} SI )", "")
    text = with_net(text, "spare_stitch", [(STITCHED_SPARE, "QN"), (behind, "SI")])
    copies.append(("spare stitched", text, {"spare cells"}, arguments,
                   f"{STITCHED_SPARE} between {before} and {behind}"))

    runs = [("original", known.defin, arguments)]
    for label, text, _, options, description in copies:
        path = out / f"isu_{label.replace(' ', '_')}.def"
        path.write_text(text)
        print(f"{label}: {description}")
        runs.append((label, str(path), options))

    # four runs at a time, each one thread
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda run: failures(checker, run[2], run[1]), runs))
    for (label, _, _), (stdout, _, _) in zip(runs, results):
        print(f"{label}:")
        print(stdout, end="")

    _, _, good_failed = results[0]
    ok = True
    for (label, _, broken, _, _), (_, code, failed) in zip(copies, results[1:]):
        ok &= verdict(label, code, failed, good_failed, broken)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
