import argparse
import re
from collections import defaultdict

from layout_picture import TEXT_UM, Picture, lef_sizes, read_def

UNITS = [
    ("queue 0", "#4dd2a0", r"g_queue\\?\[0\\?\]\."),
    ("queue 1", "#ff8c50", r"g_queue\\?\[1\\?\]\."),
    ("queue 2", "#7fa2ff", r"g_queue\\?\[2\\?\]\."),
    ("queue 3", "#f070c8", r"g_queue\\?\[3\\?\]\."),
    ("decode", "#b4e650", r"u_decode\."),
    ("rename", "#ffd835", r"u_(rename|freelist|busy|checkpoint)\."),
    ("dispatch", "#d0a070", r"u_dispatch\."),
    ("errors", "#ff4040", r"u_error\."),
]
PIN_GROUPS = [
    ("slot 0", r"^(dec|iss|res|ret)0_"),
    ("slot 1", r"^(dec|iss|res|ret)1_"),
    ("slot 2", r"^(dec|iss|res|ret)2_"),
    ("slot 3", r"^(dec|iss|res|ret)3_"),
    ("clk, rst", r"^(clk_core|rst_n|dec_ready)$"),
    ("misc", r"."),
]


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description="floorplan picture for the README")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells, pins, straps = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = die
    picture = Picture()

    # cells other than the units' registers in grey, whose shade follows the placement density
    cell_layer = picture.layer("#5a5a5a")
    registers = defaultdict(list)
    srams = []
    islands = {}
    for name, master, x, y, orient in cells:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fake"):
            srams.append((name, x, y, width, height))
            continue
        island = re.match(r"(spare_c\d+_r\d+)_", name)
        if island:
            low_x, low_y, high_x, high_y = islands.get(island.group(1), (x, y, x + width, y + height))
            islands[island.group(1)] = (min(low_x, x), min(low_y, y), max(high_x, x + width), max(high_y, y + height))
            continue
        unit = unit_of(name)
        if unit is not None and not master.startswith(("BUF", "INV", "TAP", "TIE")):
            registers[unit].append((x, y, width, height))
        else:
            picture.box(cell_layer, x, y, x + width, y + height)

    # M7 straps under the registers, so that those stay readable
    strap_layers = {"VDD": picture.layer("#c03030"), "VSS": picture.layer("#3060d0")}
    for net, x0, y0, x1, y1 in straps:
        picture.box(strap_layers[net], x0, y0, x1, y1)

    # registers of each unit, and the SRAMs in their unit's colour
    unit_layers = [picture.layer(colour) for _, colour, _ in UNITS]
    sram_layers = [picture.layer(colour, "#ffffff", 1, 2) for _, colour, _ in UNITS]
    sram_fill = [picture.layer(colour, colour, 5) for _, colour, _ in UNITS]
    for unit, boxes in registers.items():
        for x, y, width, height in boxes:
            picture.box(unit_layers[unit], x, y, x + width, y + height)
    for name, x, y, width, height in srams:
        unit = unit_of(name)
        picture.box(sram_fill[unit], x, y, x + width, y + height)
        picture.box(sram_layers[unit], x, y, x + width, y + height)

    # spare islands, drawn a little larger than they are so that they show at this scale
    spare_layer = picture.layer("#00e5ff", "#ffffff", 0, 1)
    for low_x, low_y, high_x, high_y in islands.values():
        picture.box(spare_layer, low_x - 0.5, low_y - 0.8, high_x + 0.5, high_y + 0.8)

    outline = picture.layer("#ffffff", pattern=1, width=2)
    picture.box(outline, die_x0, die_y0, die_x1, die_y1)

    # signal pins below the south edge, one tick a pin, grouped
    pin_layer = picture.layer("#ffffff")
    text_layer = picture.layer("#e0e0e0", width=0)
    spans = {}
    for name, x0, x1 in pins:
        group = next(label for label, pattern in PIN_GROUPS if re.match(pattern, name))
        low, high = spans.get(group, (x0, x1))
        spans[group] = (min(low, x0), max(high, x1))
        picture.box(pin_layer, x0, -1.2, x1, -0.2)
    for group, (low, high) in spans.items():
        picture.box(pin_layer, low + 0.3, -1.7, high - 0.3, -1.3)
        anchor = "right" if high > die_x1 - 10 else "centre"
        x = high if anchor == "right" else (low + high) / 2
        picture.text(text_layer, group, x, -5.0, anchor)

    # legend
    entries = [(label, layer) for (label, _, _), layer in zip(UNITS, unit_layers)]
    entries += [(f"M7 {net}", layer) for net, layer in strap_layers.items()]
    entries += [("SRAM", sram_layers[0]), ("other cells", cell_layer), ("signal pins", pin_layer)]
    if islands:
        entries.append(("spare islands", spare_layer))
    columns = 7
    step = (die_x1 - die_x0) / columns
    for index, (label, layer) in enumerate(entries):
        x = die_x0 + (index % columns) * step
        y = -10.5 - (index // columns) * (TEXT_UM + 2.0)
        picture.box(layer, x, y, x + 2.0, y + TEXT_UM)
        picture.text(text_layer, label, x + 3.0, y, "left")

    margin = 2.0
    picture.save(args.out, (die_x0 - margin, y - margin, die_x1 + margin, die_y1 + margin), args.width)


if __name__ == "__main__":
    main()
