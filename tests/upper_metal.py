#!/usr/bin/env python3
"""Run the deck signoff/decks/no_upper_metal.drc on two tiny layouts, one clean and one with an M8 shape."""

import argparse
import pathlib
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

DECK = pathlib.Path(__file__).resolve().parent.parent / "signoff/decks/no_upper_metal.drc"


def layout(path, top, upper):
    """M7 in a subcell, as a routed block has it, and optionally one M8 box there too."""
    design = db.Layout()
    design.dbu = 0.00025
    cell = design.create_cell(top)
    strap = design.create_cell("strap")
    strap.shapes(design.layer(70, 0)).insert(db.DBox(0, 0, 0.544, 10))
    strap.shapes(design.layer(70, 251)).insert(db.DBox(0, 9, 0.544, 10))
    if upper:
        strap.shapes(design.layer(80, 0)).insert(db.DBox(0, 2, 5, 2.4))
    cell.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(20, 0))))
    design.write(str(path))


def markers(klayout, gds, top, report):
    run = subprocess.run([klayout, "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top}", "-rd", f"report={report}"],
                         capture_output=True, text=True)
    if run.returncode != 0 or not report.exists():
        sys.exit(f"the deck did not run on {gds}:\n{run.stdout}{run.stderr}")
    database = rdb.ReportDatabase()
    database.load(str(report))
    return {category.name(): category.num_items() for category in database.each_category() if category.num_items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    failed = False
    for top, upper, expected in (("clean", False, {}), ("with_m8", True, {"M8": 1})):
        gds = folder / f"{top}.gds"
        layout(gds, top, upper)
        found = markers(args.klayout, gds, top, folder / f"{top}.lyrdb")
        good = found == expected
        print(f"{'ok  ' if good else 'FAIL'} {args.folder}/{top}.gds: markers {found or 'none'}, expected {expected or 'none'}")
        failed |= not good
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
