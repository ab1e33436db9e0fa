#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

SPEC_ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
SPEC_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
SPEC_CHAINS = 16
SIGNAL_LAYERS = {"M3", "M5"}
GROUP_ORDER = ["slot0", "slot1", "centre", "slot2", "slot3", "east"]
CENTRE_ORDER = ["clk_core", "rst_n", "dec_ready"]
EAST_ORDER = ["br", "rel", "err_report", "scan"]
FLOP = re.compile(r"^(S?DFF?|DHL|DLL|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
PHYSICAL_CELLS = r"^(TAPCELL|FILLER|DECAP)"
FILL_CELLS = r"^(FILLER|DECAP)"
SLVT_SHARE = 0.25
SPARE = re.compile(r"^spare_c(\d+)_r(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_SUFFIX = "_ASAP7_75t_L"
SPARE_FLOP_REACH = 25.0
TABLE_FIELDS = ["pin", "use", "edge", "layer", "x", "y", "width", "length", "index"]
EDGES = ["south", "east", "north", "west", "inside"]


def read_settings(paths):
    # later files override earlier ones, as the flow sources a release's overlay after the common settings
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        lines = iter(Path(path).read_text().splitlines())
        for line in lines:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not found:
                continue
            value = found.group(2)
            while value.startswith("{") and value.count("{") > value.count("}"):
                value += " " + next(lines, "}").strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[found.group(1)] = " ".join(value.split())
    return settings


def number(settings, name):
    if name not in settings:
        raise ValueError(f"no {name} in the settings")
    return float(settings[name])


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "block": False, "pins": [], "inputs": [], "outputs": [], "clocks": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                macros[name]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                direction = None
            elif words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE" and pin not in ("VDD", "VSS"):
                kind = {"CLOCK": "clocks", "SIGNAL": {"INPUT": "inputs", "OUTPUT": "outputs"}.get(direction)}.get(words[1])
                if kind:
                    macros[name][kind].append(pin)
            elif words[0] == "RECT" and pin not in ("VDD", "VSS"):
                macros[name]["pins"].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and words[1:] == [name]:
                name = None
    if not macros:
        raise ValueError("no macros in the LEF files")
    return macros


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise ValueError(f"no {section} section")
    for statement in found.group(1).split(";"):
        words = statement.replace("\\", "").split()
        if words and words[0] == "-":
            yield words[1:]


def def_header(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return units, die


def def_pins(text, units):
    pins = {}
    for words in statements(text, "PINS"):
        pin = {"use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL", "ports": []}
        layer = None
        for at, word in enumerate(words):
            if word == "LAYER":
                layer = words[at + 1]
                rect = [int(words[at + index]) / units for index in (3, 4, 7, 8)]
            elif word in ("FIXED", "PLACED"):
                x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
                if words[at + 5] != "N":
                    raise ValueError(f"pin {words[0]} is turned {words[at + 5]}")
                pin["ports"].append((layer, [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]))
        pins[words[0]] = pin
    return pins


def read_pins(path):
    text = Path(path).read_text()
    units, die = def_header(text)
    return {"die": die, "pins": def_pins(text, units)}


def read_def(path):
    text = Path(path).read_text()
    units, die = def_header(text)
    design = {"die": die, "components": {}, "pins": def_pins(text, units), "nets": {}}

    for words in statements(text, "COMPONENTS"):
        component = {"master": words[1], "x": None, "status": None}
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                component.update(x=int(words[at + 2]) / units, y=int(words[at + 3]) / units, orient=words[at + 5],
                                 status=keyword)
        design["components"][words[0]] = component

    for words in statements(text, "NETS"):
        head = " ".join(words[1:]).split("+")[0]
        design["nets"][words[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


def read_eco_report(path):
    return {line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith("#")}


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def outline_edge(rect, die):
    for edge, side, value in (("south", 1, die[1]), ("north", 3, die[3]), ("west", 0, die[0]), ("east", 2, die[2])):
        if abs(rect[side] - value) < 1e-6:
            return edge
    return "inside"


def pin_table(design):
    # signal pins and supply ports are counted apart on each edge, west to east or south to north
    ports = []
    for name, pin in design["pins"].items():
        use = pin["use"].lower()
        for layer, rect in pin["ports"]:
            edge = outline_edge(rect, design["die"])
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            extent = rect[2] - rect[0], rect[3] - rect[1]
            along, (width, length) = ((y, x), extent[::-1]) if edge in ("west", "east") else ((x, y), extent)
            ports.append({"pin": name, "use": use, "edge": edge, "layer": layer, "x": f"{x:.3f}", "y": f"{y:.3f}",
                          "width": f"{width:.3f}", "length": f"{length:.3f}", "along": along})
    ports.sort(key=lambda port: (port["use"] != "signal", EDGES.index(port["edge"]), port["along"], port["pin"]))
    counts = {}
    for port in ports:
        sequence = (port["use"] == "signal", port["edge"])
        port["index"] = str(counts.get(sequence, 0))
        counts[sequence] = counts.get(sequence, 0) + 1
        del port["along"]
    return ports


def read_pin_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != TABLE_FIELDS:
        raise ValueError(f"{path} has the columns {reader.fieldnames}, not {TABLE_FIELDS}")
    return list(reader)


def write_pin_table(rows, path, source):
    with open(path, "w", newline="") as table:
        table.write(f"# written by scripts/pin_order.py from {source}\n")
        table.write("# index counts west to east on each edge, "
                    "signal pins and supply ports (VDD and VSS together) apart\n")
        writer = csv.DictWriter(table, TABLE_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def pin_changes(rows, committed):
    # a pin is keyed by its name and the place of the port among that pin's rows
    def keyed(table):
        found = {}
        ports = {}
        for row in table:
            ports[row["pin"]] = ports.get(row["pin"], -1) + 1
            found[(row["pin"], ports[row["pin"]])] = row
        return found

    built, table = keyed(rows), keyed(committed)
    changes = {
        "added": [name for name, _ in sorted(built.keys() - table.keys())],
        "missing": [name for name, _ in sorted(table.keys() - built.keys())],
        "moved": [], "resized": [], "on another layer": [], "out of order": [],
    }
    common = sorted(built.keys() & table.keys())
    for key in common:
        new, old = built[key], table[key]
        if (new["edge"], new["x"], new["y"]) != (old["edge"], old["x"], old["y"]):
            changes["moved"].append(f"{key[0]} from {old['edge']} ({old['x']}, {old['y']}) to "
                                    f"{new['edge']} ({new['x']}, {new['y']})")
        if (new["width"], new["length"]) != (old["width"], old["length"]):
            changes["resized"].append(f"{key[0]} from {old['width']} x {old['length']} to "
                                      f"{new['width']} x {new['length']}")
        if new["layer"] != old["layer"]:
            changes["on another layer"].append(f"{key[0]} from {old['layer']} to {new['layer']}")

    # order among the pins that stay on their edge, so that one pin taken away does not shift the rest
    def sequence(key):
        return table[key]["use"] == "signal", table[key]["edge"]

    stay = [key for key in common if (built[key]["edge"], built[key]["use"]) == (table[key]["edge"], table[key]["use"])]
    for along in {sequence(key) for key in stay}:
        keys = [key for key in stay if sequence(key) == along]
        old = sorted(keys, key=lambda key: int(table[key]["index"]))
        new = sorted(keys, key=lambda key: int(built[key]["index"]))
        changes["out of order"] += [f"{key[0]} at {at}, was {old.index(key)}" for at, key in enumerate(new)
                                    if key != old[at]]
    return changes


def macro_box(component, size):
    x, y = component["x"], component["y"]
    width, height = size if component["orient"] in ("N", "S", "FN", "FS") else size[::-1]
    return [x, y, x + width, y + height]


def pin_edge(component, master):
    # the edge that carries a macro's signal pins, after its orientation
    width, _ = master["size"]
    centres = [(rect[0] + rect[2]) / 2 for rect in master["pins"]]
    west = sum(centres) / len(centres) < width / 2
    orient = component["orient"]
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"turned {orient}")
    if orient in ("S", "FN"):
        west = not west
    return "west" if west else "east"


def pin_group(name):
    if re.match(r"^(dec|iss|res|ret)\d_", name):
        return "slot" + re.match(r"^\w+?(\d)_", name).group(1)
    if name in CENTRE_ORDER:
        return "centre"
    if re.match(r"^(br_|rel_|err_report|scan_)", name):
        return "east"
    raise ValueError(f"port {name} belongs to no group")


class Floorplan:
    def __init__(self, args):
        self.args = args
        self.cache = {}

    def load(self, reader, path):
        paths = path if isinstance(path, list) else [path]
        for name in paths:
            if not Path(name).is_file():
                raise FileNotFoundError(f"missing {name}")
        key = (reader.__name__, tuple(paths))
        if key not in self.cache:
            self.cache[key] = reader(path)
        return self.cache[key]

    @property
    def settings(self):
        return self.load(read_settings, self.args.settings)

    @property
    def lef(self):
        return self.load(read_lef, self.args.lef)

    @property
    def placed(self):
        return self.load(read_def, self.args.defin)

    @property
    def floorplan(self):
        return self.load(read_def, self.args.floorplan)

    @property
    def committed_pins(self):
        return self.load(read_pin_table, self.args.pin_table)

    @property
    def taken(self):
        if not getattr(self.args, "eco_report", None):
            return set()
        return self.load(read_eco_report, self.args.eco_report)

    def master(self, name):
        if name not in self.lef:
            raise ValueError(f"no LEF view of {name}")
        return self.lef[name]

    def core(self, design):
        margin = number(self.settings, "core_margin")
        x0, y0, x1, y1 = design["die"]
        return [x0 + margin, y0 + margin, x1 - margin, y1 - margin]

    def signal_pins(self):
        pins = {name: pin for name, pin in self.placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        if not pins:
            raise ValueError("no signal pins")
        return pins

    def utilization(self, design):
        area = 0.0
        for component in design["components"].values():
            if re.match(FILL_CELLS, component["master"]):
                continue
            width, height = self.master(component["master"])["size"]
            area += width * height
        x0, y0, x1, y1 = self.core(design)
        return area / ((x1 - x0) * (y1 - y0))

    def check_aspect(self):
        x0, y0, x1, y1 = self.placed["die"]
        width, height = x1 - x0, y1 - y0
        ratio = width / height
        settings = (number(self.settings, "die_width"), number(self.settings, "die_height"))
        ok = abs(ratio / SPEC_ASPECT - 1) <= ASPECT_TOLERANCE and width > height and settings == (width, height)
        return ok, f"die {width:.2f} x {height:.2f} um, {ratio:.4f}:1, settings {settings[0]:.2f} x {settings[1]:.2f}"

    def check_utilization(self):
        target = number(self.settings, "target_utilization")
        start = self.utilization(self.floorplan)
        placed = self.utilization(self.placed)
        ok = target == SPEC_UTILIZATION and abs(start - SPEC_UTILIZATION) <= UTILIZATION_TOLERANCE
        return ok, f"{100 * start:.2f}% at the floorplan (target {100 * target:.0f}%), {100 * placed:.2f}% placed"

    def check_keepouts(self):
        halo_x = number(self.settings, "macro_pin_halo")
        halo_y = number(self.settings, "macro_halo")
        components = self.placed["components"]
        halos = []
        for component in components.values():
            master = self.master(component["master"])
            if master["block"]:
                x0, y0, x1, y1 = macro_box(component, master["size"])
                halos.append([x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y])
        inside = []
        unplaced = 0
        for name, component in components.items():
            master = self.master(component["master"])
            if master["block"]:
                continue
            if component["x"] is None:
                unplaced += 1
                continue
            x0, y0, x1, y1 = macro_box(component, master["size"])
            for halo in halos:
                if x0 < halo[2] - 1e-6 and halo[0] < x1 - 1e-6 and y0 < halo[3] - 1e-6 and halo[1] < y1 - 1e-6:
                    inside.append(name)
                    break
        ok = len(halos) > 0 and not inside and not unplaced
        text = f"{len(inside)} cells inside the halos of {len(halos)} macros ({halo_x} um in x, {halo_y} um in y)"
        return ok, text + (f", first {inside[0]}" if inside else "") + (f", {unplaced} unplaced" if unplaced else "")

    def check_signal_pins(self):
        layers = set(self.settings["pin_layers"].split())
        south = self.placed["die"][1]
        wrong = []
        pins = self.signal_pins()
        for name, pin in pins.items():
            if not pin["ports"]:
                wrong.append(f"{name} unplaced")
            for layer, rect in pin["ports"]:
                if layer not in SIGNAL_LAYERS or abs(rect[1] - south) > 1e-6:
                    wrong.append(f"{name} on {layer} at y {rect[1]:.3f}")
        ok = not wrong and layers <= SIGNAL_LAYERS
        return ok, f"{len(pins)} pins, {len(wrong)} off the south edge or off M3 and M5" + (
            f": {', '.join(wrong[:3])}" if wrong else "")

    def check_supply_pins(self):
        _, south, _, north = self.placed["die"]
        counts = {}
        wrong = []
        for name in ("VDD", "VSS"):
            ports = self.placed["pins"].get(name, {"ports": []})["ports"]
            counts[name] = len(ports)
            for layer, rect in ports:
                if layer != "M7" or (abs(rect[1] - south) > 1e-6 and abs(rect[3] - north) > 1e-6):
                    wrong.append(f"{name} on {layer} at y {rect[1]:.3f}")
        ok = not wrong and all(counts.values())
        return ok, f"VDD {counts['VDD']}, VSS {counts['VSS']} on M7, {len(wrong)} elsewhere" + (
            f": {', '.join(wrong[:3])}" if wrong else "")

    def check_pin_order(self):
        pins = self.signal_pins()
        order = sorted(pins, key=lambda name: pins[name]["ports"][0][1][0])
        runs = []
        for name in order:
            group = pin_group(name)
            if not runs or runs[-1] != group:
                runs.append(group)
        centre = [name for name in order if pin_group(name) == "centre"]
        east = [re.sub(r"_.*", "", name) if not name.startswith("err_") else "err_report" for name in order
                if pin_group(name) == "east"]
        east_runs = [kind for at, kind in enumerate(east) if at == 0 or east[at - 1] != kind]
        ok = runs == GROUP_ORDER and centre == CENTRE_ORDER and east_runs == EAST_ORDER
        return ok, f"west to east {' '.join(runs)}; centre {' '.join(centre)}; east {' '.join(east_runs)}"

    def check_pin_table(self):
        committed = self.committed_pins
        signal = [row for row in committed if row["use"] == "signal"]
        floorplan = [row for row in pin_table(self.floorplan) if row["use"] == "signal"]
        failed = []
        for stage, changes in (("", pin_changes(pin_table(self.placed), committed)),
                               ("floorplan ", pin_changes(floorplan, signal))):
            failed += [f"{stage}{len(items)} {kind} ({'; '.join(items[:2])})"
                       for kind, items in changes.items() if items]
        table = Path(self.args.pin_table).name
        if failed:
            return False, f"against {table}: {', '.join(failed)}"
        return True, (f"{len(signal)} signal pins and {len(committed) - len(signal)} supply ports as in {table}, "
                      "the floorplan's signal pins too")

    def check_macros(self):
        pins = self.signal_pins()
        components = self.placed["components"]
        core_x0, core_y0, core_x1, core_y1 = self.core(self.placed)
        column = (core_x1 - core_x0) / 4
        centre = (core_x0 + core_x1) / 2
        band_low = core_y0 + number(self.settings, "edge_band") - number(self.settings, "macro_grid_y")
        band_high = core_y0 + number(self.settings, "edge_band") + number(self.settings, "payload_band")
        north = core_y1 - number(self.settings, "macro_grid_y")
        slots = {}
        for name, pin in pins.items():
            group = pin_group(name)
            x = pin["ports"][0][1][0]
            low, high = slots.get(group, (x, x))
            slots[group] = (min(low, x), max(high, x))

        wrong = []
        payloads = checkpoints = 0
        for name, component in components.items():
            master = self.master(component["master"])
            if not master["block"]:
                continue
            x0, y0, x1, y1 = macro_box(component, master["size"])
            middle = (x0 + x1) / 2
            edge = pin_edge(component, master)
            queue = re.search(r"g_queue\[(\d)\].*u_payload_(lo|hi)", name)
            word = re.search(r"g_word\[(\d)\]", name)
            if component["master"].startswith("fakeregfile") and queue:
                payloads += 1
                q = int(queue.group(1))
                low, high = slots[f"slot{q}"]
                logic = core_x0 + (q + 0.5) * column
                if x1 <= low or high <= x0:
                    wrong.append(f"{name} not above slot {q}")
                if not (band_low <= y0 and y1 <= band_high):
                    wrong.append(f"{name} outside the payload band")
                if edge != ("west" if logic < middle else "east"):
                    wrong.append(f"{name} pins face {edge}, away from queue {q}")
            elif component["master"].startswith("fakeram") and word:
                checkpoints += 1
                if y1 < north:
                    wrong.append(f"{name} not on the north edge")
                if edge != ("west" if centre < middle else "east"):
                    wrong.append(f"{name} pins face {edge}, away from the centre")
            else:
                wrong.append(f"{name} is an unknown macro")
        ok = not wrong and payloads == 8 and checkpoints == 6
        return ok, f"{payloads} payload and {checkpoints} checkpoint SRAMs, {len(wrong)} misplaced" + (
            f": {'; '.join(wrong[:3])}" if wrong else "")

    def trace(self, net, terminals):
        # scan targets a net reaches through buffers and inverters, with the inversions on the way
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.placed["nets"].get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions))
                    continue
                master = self.placed["components"][inst]["master"]
                if FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif PASS_THROUGH.match(master) and pin == "A" and (inst, "Y") in terminals:
                    pending.append((terminals[(inst, "Y")], inversions + master.startswith("INV")))
        return found

    def terminals(self):
        if "terminals" not in self.cache:
            terminals = {}
            for net, connections in self.placed["nets"].items():
                for inst, pin in connections:
                    if inst != "PIN":
                        terminals[(inst, pin)] = net
            self.cache["terminals"] = terminals
        return self.cache["terminals"]

    def spares(self):
        # every spare_* instance as free, taken (in the ECO report) or loose (neither)
        if "spares" in self.cache:
            return self.cache["spares"]
        components = self.placed["components"]
        nets = self.placed["nets"]
        terminals = self.terminals()
        tie_nets = {}
        for name in components:
            found = SPARE.match(name)
            if found and found.group(3) == "low" and (name, "L") in terminals:
                tie_nets[terminals[(name, "L")]] = name

        def island(name):
            found = SPARE.match(name)
            return found and (found.group(1), found.group(2))

        spares = {}
        for name, component in components.items():
            if not name.startswith("spare_"):
                continue
            master = self.master(component["master"])
            reasons = []
            if island(name) is None:
                reasons.append("name has no island")
            elif SPARE.match(name).group(3) == "low":
                for output in master["outputs"]:
                    net = terminals.get((name, output))
                    outside = [f"{inst}/{pin}" for inst, pin in nets.get(net, [])
                               if (inst, pin) != (name, output) and island(inst) != island(name)]
                    if outside:
                        reasons.append(f"tie net {net} reaches {outside[0]} outside the island")
            else:
                for pin in master["inputs"]:
                    net = terminals.get((name, pin))
                    if net not in tie_nets or island(tie_nets[net]) != island(name):
                        reasons.append(f"{pin} on {net or 'nothing'}, not a tie net of its island")
                for pin in master["outputs"]:
                    net = terminals.get((name, pin))
                    if net and len(nets.get(net, [])) > 1:
                        reasons.append(f"{pin} drives {net}")
            state = "free" if not reasons else "taken" if name in self.taken else "loose"
            spares[name] = {"state": state, "reasons": reasons, "island": island(name)}
        self.cache["spares"] = spares
        self.cache["tie_nets"] = tie_nets
        return spares

    def scan_enable_nets(self, terminals):
        port = [net for net, connections in self.placed["nets"].items() if ("PIN", "scan_en") in connections]
        found = set()
        pending = list(port)
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            for inst, pin in self.placed["nets"].get(net, []):
                if inst != "PIN" and pin == "A" and PASS_THROUGH.match(self.placed["components"][inst]["master"]) \
                        and (inst, "Y") in terminals:
                    pending.append(terminals[(inst, "Y")])
        return found

    def check_scan(self):
        chains = int(number(self.settings, "scan_chains"))
        terminals = self.terminals()
        spares = self.spares()
        components = self.placed["components"]
        enable = self.scan_enable_nets(terminals)
        all_flops = [name for name, component in components.items() if FLOP.match(component["master"])]
        spare_flops = [name for name in all_flops if name in spares]
        free = [name for name in spare_flops if spares[name]["state"] == "free"]
        taken = [name for name in spare_flops if spares[name]["state"] == "taken"]
        loose = [name for name in spare_flops if spares[name]["state"] == "loose"]

        # a flop that left the spares is scanned once its SE is on the scan enable tree
        unscanned = [name for name in taken + loose if terminals.get((name, "SE")) not in enable]
        flops = [name for name in all_flops if name not in free and name not in unscanned]
        visits = {name: 0 for name in all_flops}
        lengths = []
        broken = []
        for chain in range(SPEC_CHAINS):
            net = f"scan_in[{chain}]"
            length = 0
            while True:
                found = self.trace(net, terminals)
                if len(found) != 1:
                    broken.append(f"chain {chain} splits or stops after {length} flops")
                    break
                kind, name, _ = found[0]
                if kind == "port":
                    if name != f"scan_out[{chain}]":
                        broken.append(f"chain {chain} ends at {name}")
                    break
                visits[name] += 1
                length += 1
                if visits[name] > 1:
                    broken.append(f"chain {chain} loops at {name}")
                    break
                if name in free:
                    broken.append(f"free spare {name} on chain {chain}")
                net = terminals.get((name, "QN"))
            lengths.append(length)
        off = [name for name in flops if visits[name] == 0]
        missing = len(off)
        shared = sum(1 for count in visits.values() if count > 1)

        scan_x = [pin["ports"][0][1][0] for name, pin in self.signal_pins().items() if name.startswith("scan_")]
        other_x = [pin["ports"][0][1][0] for name, pin in self.signal_pins().items() if not name.startswith("scan_")]
        east = bool(scan_x) and min(scan_x) > max(other_x)
        spread = max(lengths) - min(lengths)
        # a spare flop that an ECO took is a register like any other, and must be scanned
        taken_unscanned = [name for name in unscanned if name in taken]
        ok = (chains == SPEC_CHAINS and not broken and not missing and not shared and spread <= 1 and east
              and not taken_unscanned)
        text = (f"{SPEC_CHAINS} chains (settings {chains}), lengths {min(lengths)} to {max(lengths)}, "
                f"{len(flops) - missing} of {len(flops)} flops on a chain, {shared} on two, "
                f"scan ports {'at' if east else 'not at'} the east end; {len(spare_flops)} spare flops, "
                f"{len(free)} free and off the chains, {len(taken)} taken")
        if unscanned:
            text += f", {len(unscanned)} taken, not scanned ({', '.join(unscanned[:3])})"
        if loose:
            text += f", {len(loose)} not free and not in the ECO report"
        if off:
            text += f"; off the chains {', '.join(off[:3])}"
        return ok, text + (f": {'; '.join(broken[:3])}" if broken else "")

    def check_spares(self):
        settings = self.settings
        components = self.placed["components"]
        placed = sorted(name for name in components if name.startswith("spare_"))
        columns = int(number(settings, "spare_columns"))
        if columns == 0:
            if placed:
                return False, f"no spare cells planned, but {len(placed)} spare_* cells placed"
            return True, "no spare cells planned"
        rows = int(number(settings, "spare_rows"))
        words = settings["spare_mix"].split()
        mix = {kind: int(count) for kind, count in zip(words[::2], words[1::2])}
        words = settings["spare_cells"].split()
        cells = {kind: cell + SPARE_SUFFIX for kind, cell in zip(words[::2], words[1::2])}
        if set(mix) - set(cells):
            raise ValueError(f"spare_mix names {' '.join(sorted(set(mix) - set(cells)))}, not in spare_cells")
        spares = self.spares()
        terminals = self.terminals()
        tie_nets = self.cache["tie_nets"]
        nets = self.placed["nets"]
        wrong = []

        # islands and their mix
        expected = {(str(column), str(row)) for column in range(columns) for row in range(rows)}
        islands = {}
        for name in placed:
            islands.setdefault(spares[name]["island"], []).append(name)
        for key in sorted(expected - set(islands)):
            wrong.append(f"island spare_c{key[0]}_r{key[1]} missing")
        for key in sorted(set(islands) - expected, key=str):
            wrong.append(f"{islands[key][0]} outside the {columns} x {rows} grid" if key else
                         f"{len(islands[key])} spares named off the plan, first {islands[key][0]}")
        for key in sorted(expected & set(islands)):
            counts = {}
            for name in islands[key]:
                kind = SPARE.match(name).group(3)
                counts[kind] = counts.get(kind, 0) + 1
                if cells.get(kind) != components[name]["master"]:
                    wrong.append(f"{name} is {components[name]['master']}, not {cells.get(kind)}")
            if counts != mix:
                diff = [f"{kind} {counts.get(kind, 0)} of {count}" for kind, count in mix.items()
                        if counts.get(kind, 0) != count]
                diff += [f"{kind} {count} extra" for kind, count in counts.items() if kind not in mix]
                wrong.append(f"island spare_c{key[0]}_r{key[1]} has {', '.join(diff)}")

        # placement: fixed, clear of the halos, the pin band and each other
        halo_x = number(settings, "macro_pin_halo")
        halo_y = number(settings, "macro_halo")
        halos = {}
        for name, component in components.items():
            master = self.master(component["master"])
            if master["block"]:
                x0, y0, x1, y1 = macro_box(component, master["size"])
                halos[name] = [x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y]
        band_top = self.core(self.placed)[1] + number(settings, "spare_pin_band")
        boxes = {}
        for name in placed:
            component = components[name]
            if component["status"] != "FIXED":
                wrong.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")
            if component["x"] is None:
                continue
            box = macro_box(component, self.master(component["master"])["size"])
            boxes[name] = box
            for macro, halo in halos.items():
                if box[0] < halo[2] - 1e-6 and halo[0] < box[2] - 1e-6 and box[1] < halo[3] - 1e-6 \
                        and halo[1] < box[3] - 1e-6:
                    wrong.append(f"{name} inside the halo of {macro}")
            if box[1] < band_top - 1e-6:
                wrong.append(f"{name} at y {box[1]:.2f}, in the pin band below {band_top:.2f}")
        ordered = sorted(boxes, key=lambda name: (round(boxes[name][1], 3), boxes[name][0]))
        for first, second in zip(ordered, ordered[1:]):
            a, b = boxes[first], boxes[second]
            if abs(a[1] - b[1]) < 1e-6 and b[0] < a[2] - 1e-6:
                wrong.append(f"{first} and {second} overlap")

        # connections
        for name in placed:
            spare = spares[name]
            if spare["state"] == "loose":
                wrong.append(f"{name} not free and not in the ECO report: {spare['reasons'][0]}")
        for name in sorted(self.taken - set(placed)):
            wrong.append(f"ECO report names {name}, which is no spare")
        for name in placed:
            for pin in self.master(components[name]["master"])["clocks"]:
                clock = terminals.get((name, pin))
                if clock is None or len(nets.get(clock, [])) < 2:
                    wrong.append(f"{name} {pin} open")
                elif clock in tie_nets:
                    wrong.append(f"{name} {pin} on tie net {clock}")
        taken = sum(1 for name in placed if spares[name]["state"] == "taken")

        # reach of the islands
        island_boxes = {}
        for name, box in boxes.items():
            key = spares[name]["island"]
            old = island_boxes.get(key, box)
            island_boxes[key] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
        worst = {"flop": (0.0, None), "cell": (0.0, None)}
        for name, component in components.items():
            if name.startswith("spare_") or component["x"] is None:
                continue
            master = self.master(component["master"])
            if master["block"] or re.match(PHYSICAL_CELLS, component["master"]):
                continue
            x0, y0, x1, y1 = macro_box(component, master["size"])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distance = min((box_distance(x, y, box) for box in island_boxes.values()), default=float("inf"))
            for kind in ("flop", "cell") if FLOP.match(component["master"]) else ("cell",):
                if distance > worst[kind][0] or worst[kind][1] is None:
                    worst[kind] = (distance, name)
        if worst["flop"][0] > SPARE_FLOP_REACH:
            wrong.append(f"flop {worst['flop'][1]} {worst['flop'][0]:.2f} um from an island, "
                         f"more than {SPARE_FLOP_REACH:.0f} um")

        text = (f"{len(islands)} islands ({columns} x {rows} planned), {len(placed)} spares, {taken} taken; "
                f"farthest flop {worst['flop'][0]:.2f} um ({worst['flop'][1]}), "
                f"farthest cell {worst['cell'][0]:.2f} um ({worst['cell'][1]})")
        return not wrong, text + (f"; {len(wrong)} faults: {'; '.join(wrong[:3])}" if wrong else "")

    def check_flavours(self):
        counts = {}
        for component in self.placed["components"].values():
            master = component["master"]
            if self.master(master)["block"] or re.match(PHYSICAL_CELLS, master):
                continue
            flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
            counts[flavour.group(1) if flavour else "other"] = counts.get(flavour.group(1) if flavour else "other", 0) + 1
        total = sum(counts.values())
        if not total:
            raise ValueError("no standard cells")
        share = counts.get("SL", 0) / total
        shown = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        return share <= SLVT_SHARE, f"SLVT {100 * share:.1f}% of {total} cells (at most {100 * SLVT_SHARE:.0f}%): {shown}"

    def check_layers(self):
        ranges = []
        for path in sorted(Path(self.args.flow).glob("*.tcl")):
            for line in path.read_text().splitlines():
                for option, low, high in re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", line):
                    if "set_routing_layers" in line:
                        ranges.append((option, low, high))
                for option, layer in re.findall(r"-(bottom|top)_routing_layer\s+(M\d)", line):
                    ranges.append((option, layer, layer))
        signal = {(low, high) for option, low, high in ranges if option == "signal"}
        levels = [int(layer[1:]) for _, low, high in ranges for layer in (low, high)]
        text = Path(self.args.tech_lef).read_text()
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.M)
        upper = [layer for layer in layers if layer in ("M8", "M9", "V7", "V8")]
        ok = signal == {("M2", "M7")} and bool(levels) and min(levels) >= 2 and max(levels) <= 7 \
            and "M7" in layers and not upper
        shown = ", ".join(sorted({f"{option} {low}-{high}" for option, low, high in ranges}))
        return ok, f"flow {shown or 'sets none'}; technology LEF {'has ' + ' '.join(upper) if upper else 'stops at M7'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-table", required=True)
    parser.add_argument("--eco-report")
    args = parser.parse_args()

    floorplan = Floorplan(args)
    checks = [
        ("aspect", floorplan.check_aspect),
        ("utilization", floorplan.check_utilization),
        ("keep-outs", floorplan.check_keepouts),
        ("signal pins", floorplan.check_signal_pins),
        ("supply pins", floorplan.check_supply_pins),
        ("pin order", floorplan.check_pin_order),
        ("pin table", floorplan.check_pin_table),
        ("macros", floorplan.check_macros),
        ("scan chains", floorplan.check_scan),
        ("spare cells", floorplan.check_spares),
        ("routing layers", floorplan.check_layers),
        ("slvt share", floorplan.check_flavours),
    ]
    failures = 0
    for name, check in checks:
        try:
            ok, text = check()
        except Exception as error:
            ok, text = False, f"could not run: {error}"
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    print(f"floorplan: {failures} of {len(checks)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
