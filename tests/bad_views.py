#!/usr/bin/env python3
"""Plant one fault at a time in copies of the built views and make sure check_views.py fails on each."""

import argparse
import pathlib
import re
import subprocess
import sys

CHECK = pathlib.Path(__file__).resolve().parent.parent / "flow/setup/check_views.py"


def block(text, kind, name):
    match = re.search(rf"^{kind} {name}\b.*?^END {name}\s*$\n", text, re.M | re.S)
    return match.group()


def after_block(text, kind, name, extra):
    end = text.index(block(text, kind, name)) + len(block(text, kind, name))
    return text[:end] + "\n" + extra + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's platform folder")
    parser.add_argument("--views", required=True, help="the folder of the built views")
    parser.add_argument("--out", required=True, help="a scratch folder for the faulty copies")
    args = parser.parse_args()

    kit, views, out = pathlib.Path(args.kit), pathlib.Path(args.views), pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit_lef = (kit / "lef/asap7_tech_1x_201209.lef").read_text()
    lef = (views / "asap7_tech_m7.lef").read_text()
    rc = (views / "setRC.tcl").read_text()
    ram = (views / "fakeram_32x46.lib").read_text()
    regfile = (views / "fakeregfile_32x46.lib").read_text()
    lyt = (views / "asap7_m7.lyt").read_text()
    kit_tech = str(kit / "lef/asap7_tech_1x_201209.lef")

    # name, file, its text, the kind of view, the words the check must print
    cases = [
        ("M8 left in", "m8_left.lef", after_block(lef, "LAYER", "M7", block(kit_lef, "LAYER", "M8")), "lef", "LAYER M8"),
        ("via to M8 left in", "via78_left.lef", after_block(lef, "VIA", "VIA67", block(kit_lef, "VIA", "VIA78")), "lef", "VIA VIA78"),
        ("M5 width changed", "m5_width.lef", lef.replace(block(lef, "LAYER", "M5"), block(lef, "LAYER", "M5").replace("WIDTH 0.024 ;", "WIDTH 0.026 ;")), "lef", "LAYER M5 differs"),
        ("V6 dropped", "v6_dropped.lef", lef.replace(block(lef, "LAYER", "V6"), ""), "lef", "LAYER V6 is missing"),
        ("V7 resistance left in", "v7_left.tcl", rc + "set_layer_rc -via V7 -resistance 8.20E-03\n", "rc", "-via V7"),
        ("leakage left in", "leakage_left.lib", ram.replace("    area : 61.810;\n", "    area : 61.810;\n    cell_leakage_power : 128.900;\n"), "fakeram_32x46", "cell_leakage_power is left"),
        ("clock to output changed", "clock_to_output.lib", ram.replace('"0.218, 0.218"', '"0.218, 0.219"', 1), "fakeram_32x46", "differs from the kit's"),
        ("kit's LEF streamed", "kit_lef.lyt", re.sub(r"<lef-files>[^<]*asap7_tech_m7.lef</lef-files>", f"<lef-files>{kit_tech}</lef-files>", lyt), "lyt", "asap7_tech_1x_201209.lef"),
        ("setup table dropped", "setup_dropped.lib", re.sub(r"timing\(\) \{\s*related_pin : wclk;\s*timing_type : setup_rising ;.*?\n        \} \n", "", regfile, count=1, flags=re.S), "fakeregfile_32x46", "is missing"),
    ]

    failed = False
    for name, file, text, kind, expected in cases:
        path = out / file
        if text in (lef, rc, ram, regfile, lyt):
            print(f"FAIL {name}: the fault was not planted")
            failed = True
            continue
        path.write_text(text)
        if kind == "lef":
            words = ["--lef", str(kit / "lef/asap7_tech_1x_201209.lef"), str(path)]
        elif kind == "rc":
            words = ["--rc", str(kit / "setRC.tcl"), str(path)]
        elif kind == "lyt":
            words = ["--lyt", str(kit / "KLayout/asap7.lyt"), str(path), str(views / "asap7_tech_m7.lef")]
        else:
            words = ["--lib", str(kit / f"lib/NLDM/{kind}.lib"), str(path)]
        result = subprocess.run([sys.executable, str(CHECK), *words], capture_output=True, text=True)
        caught = result.returncode == 1 and expected in result.stdout
        print(f"{'ok  ' if caught else 'FAIL'} {name}: check exits {result.returncode}")
        for line in result.stdout.splitlines():
            if line.startswith("FAIL"):
                print(f"       {line}")
        failed |= not caught
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
