import re

import klayout.db as db
import klayout.lay as lay

TEXT_UM = 2.6


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        cells.append((name, master, float(x) / scale, float(y) / scale, orient))

    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        box = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        x = float(place.group(1)) / scale
        half = (float(box.group(3)) - float(box.group(1))) / 2 / scale
        pins.append((name, x - half, x + half))

    straps = []
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                r"M7 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / 2
            x0, y0, x1, y1 = float(x0) - half, float(y0), float(x1) + half, float(y1)
            straps.append((net, x0 / scale, y0 / scale, x1 / scale, y1 / scale))
    return die, cells, pins, straps


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, pattern, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, anchor="centre"):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.font = 2
        label.size = TEXT_UM
        label.halign = {"centre": db.HAlign.HAlignCenter, "left": db.HAlign.HAlignLeft,
                        "right": db.HAlign.HAlignRight}[anchor]
        self.top.shapes(layer).insert(label)

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.clear_layers()
        for layer, fill, frame, pattern, line in self.styles:
            props = lay.LayerPropertiesNode()
            props.source_layer_index = layer
            props.fill_color = int(fill[1:], 16)
            props.frame_color = int(frame[1:], 16)
            props.dither_pattern = pattern
            props.width = line
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        x0, y0, x1, y1 = area
        height = round(width * (y1 - y0) / (x1 - x0))
        view.save_image_with_options(path, width, height, 0, 3, 0, db.DBox(x0, y0, x1, y1), False)
