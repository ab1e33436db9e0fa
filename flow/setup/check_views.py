#!/usr/bin/env python3
"""Hold the trimmed technology LEF, RC settings and SRAM Liberty copies to the kit's files."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as xml

from views import UPPER_LAYERS, is_power, lef_blocks, lef_parts, parse_liberty, timing_tables, uses_upper, without_power

KEPT_LAYERS = [f"M{n}" for n in range(1, 8)] + [f"V{n}" for n in range(1, 7)]


def statements(parts):
    return [part.split("#")[0].strip() for part in parts if isinstance(part, str) and part.split("#")[0].strip()]


def check_lef(kit_path, lef_path):
    problems = []
    kit_text, text = open(kit_path).read(), open(lef_path).read()
    kit_parts, parts = lef_parts(kit_text), lef_parts(text)
    kit = [block for block in lef_blocks(kit_text) if not uses_upper(block)]
    ours = lef_blocks(text)

    for block in ours:
        if uses_upper(block):
            problems.append(f"{lef_path}: {block.kind} {block.name} is above M7 or uses a layer there")
    for word in sorted(set(re.findall(r"\b(?:M8|M9|V7|V8|V9)\b", text))):
        problems.append(f"{lef_path}: names {word}")

    layers = [block.name for block in ours if block.kind == "LAYER"]
    for name in KEPT_LAYERS:
        if name not in layers:
            problems.append(f"{lef_path}: LAYER {name} is missing")

    expected = {(block.kind, block.name): block for block in kit}
    found = {(block.kind, block.name): block for block in ours}
    for key, block in expected.items():
        if key not in found:
            problems.append(f"{lef_path}: {' '.join(key)} of the kit is missing")
        elif found[key].body() != block.body():
            problems.append(f"{lef_path}: {' '.join(key)} differs from the kit's")
    for key in found:
        if key not in expected and not uses_upper(found[key]):
            problems.append(f"{lef_path}: {' '.join(key)} is not in the kit")
    order = [key for key in expected if key in found]
    if order != [key for key in found if key in expected]:
        problems.append(f"{lef_path}: the blocks are not in the kit's order, which sets the layer stack")
    if statements(kit_parts) != statements(parts):
        problems.append(f"{lef_path}: statements outside the blocks differ from the kit's")
    return problems, f"{lef_path}: {len(ours)} blocks equal to the kit's, layers {' '.join(layers)}"


def check_rc(kit_path, rc_path):
    upper = re.compile(rf"-(layer|via)\s+({'|'.join(UPPER_LAYERS)})\b")
    kit = [line.strip() for line in open(kit_path) if not (line.lstrip().startswith("set_layer_rc") and upper.search(line))]
    ours = [line.strip() for line in open(rc_path)]
    problems = [f"{rc_path}: {line}" for line in ours if upper.search(line)]
    if [line for line in ours if not upper.search(line)] != kit:
        problems.append(f"{rc_path}: other lines differ from the kit's")
    return problems, f"{rc_path}: {len([line for line in ours if line.startswith('set_layer_rc')])} set_layer_rc lines, none above M7"


def check_liberty(kit_path, lib_path):
    problems = []
    kit = parse_liberty(open(kit_path).read())
    ours = parse_liberty(open(lib_path).read())

    for node in ours.walk():
        if is_power(node):
            problems.append(f"{lib_path}:{node.line}: {node.name} is left")

    kit_tables = timing_tables(kit)
    tables = timing_tables(ours)
    for key, table in kit_tables.items():
        if key not in tables:
            problems.append(f"{lib_path}: timing table {' / '.join(' '.join(step).strip() for step in key[2:])} is missing")
        elif tables[key] != table:
            problems.append(f"{lib_path}: timing table {' / '.join(' '.join(step).strip() for step in key[2:])} differs from the kit's")
    for key in tables:
        if key not in kit_tables:
            problems.append(f"{lib_path}: timing table {' / '.join(' '.join(step).strip() for step in key[2:])} is not in the kit")

    if without_power(kit).key() != without_power(ours).key():
        problems.append(f"{lib_path}: apart from power, the library differs from the kit's")
    return problems, f"{lib_path}: {len(tables)} timing tables equal to the kit's, no power data"


def check_lyt(kit_path, lyt_path, lef_path):
    problems = []
    kit, ours = xml.parse(kit_path).getroot(), xml.parse(lyt_path).getroot()
    lefs = [element.text for element in ours.iter("lef-files")]
    if not lefs or os.path.realpath(lefs[0]) != os.path.realpath(lef_path):
        problems.append(f"{lyt_path}: the first LEF is {lefs[0] if lefs else 'missing'}, not {lef_path}")
    kit_lefs = [os.path.basename(element.text) for element in kit.iter("lef-files")]
    for lef in lefs:
        if os.path.basename(lef) in kit_lefs:
            problems.append(f"{lyt_path}: reads the kit's technology LEF {lef}")
        elif not os.path.isfile(lef):
            problems.append(f"{lyt_path}: {lef} does not exist")

    def rest(root):
        return [(element.tag, (element.text or "").strip()) for element in root.iter() if element.tag not in ("lef-files", "base-path")]

    if rest(kit) != rest(ours):
        problems.append(f"{lyt_path}: differs from the kit's beyond its LEF files")
    return problems, f"{lyt_path}: the kit's technology with {len(lefs)} LEF files, {os.path.basename(lefs[0]) if lefs else ''} first"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, metavar=("KIT", "COPY"))
    parser.add_argument("--rc", nargs=2, metavar=("KIT", "COPY"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("KIT", "COPY"))
    parser.add_argument("--lyt", nargs=3, metavar=("KIT", "COPY", "LEF"), help="a KLayout technology and the LEF it must read first")
    args = parser.parse_args()

    checks = []
    if args.lef:
        checks.append((check_lef, args.lef))
    if args.rc:
        checks.append((check_rc, args.rc))
    checks += [(check_liberty, pair) for pair in args.lib]
    if args.lyt:
        checks.append((check_lyt, args.lyt))
    if not checks:
        sys.exit("nothing to check")

    failed = False
    for check, (kit, copy, *more) in checks:
        try:
            problems, summary = check(kit, copy, *more)
        except (OSError, ValueError, xml.ParseError) as error:
            problems, summary = [f"{copy}: {error}"], ""
        for problem in problems:
            print(f"FAIL {problem}")
        if problems:
            failed = True
        else:
            print(f"ok   {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
