#!/usr/bin/env python3
"""Hold the wiring of a patched DEF for a metal-only ECO, and splice the ECO's routes back.

hold:   every routed net that the ECO did not change becomes a special net whose shapes are
        exactly its wires, so that the router can neither reroute nor move it.
splice: the changed nets' routing from the router's DEF replaces their entries in the patched DEF.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_sections(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{path}: no NETS section")
    return text, match


def split_nets(body):
    entries = []
    current = []
    for line in body.splitlines(keepends=True):
        if line.lstrip().startswith("- ") and current:
            entries.append("".join(current))
            current = []
        current.append(line)
    if current:
        entries.append("".join(current))
    return entries


def net_name(entry):
    return entry.split()[1]


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1].rstrip(";") == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def nondefault_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not match:
        return rules
    rule = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule:
            rules[rule][words[2]] = int(words[4])
    return rules


def held_entry(entry, widths, rules):
    """The same net as a special net, one rectangle or via per routing element."""
    head, _, routing = entry.partition("+ ROUTED")
    header_lines = [line for line in head.splitlines() if line.strip()]
    connections = " ".join(header_lines)
    use = re.search(r"\+ USE (\w+)", connections)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", connections)
    pins = re.sub(r"\s*\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+", "", connections).rstrip(" ;")
    if not routing:
        return pins + (f" + USE {use.group(1)}" if use else "") + " ;\n"

    shapes = []
    routing = routing.rstrip().rstrip(";")
    for element in re.split(r"\bNEW\b", routing):
        words = element.strip()
        if not words:
            continue
        layer = words.split()[0]
        taper = " TAPER " in f" {words} "
        if rule and not taper and layer in rules.get(rule.group(1), {}):
            width = rules[rule.group(1)][layer]
        else:
            width = round(widths[layer] * 1000)
        points = []
        last = None
        for x, y, extension in POINT.findall(words):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if extension:
                raise ValueError(f"{net_name(entry)}: an extension value is not handled")
            last = (x, y)
            points.append(last)
        rest = POINT.sub(" ", words.split(None, 1)[1] if " " in words else "")
        rest = rest.replace("TAPER", "").split()
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", words)
        if rect:
            x, y = points[0]
            low_x, low_y, high_x, high_y = (int(value) for value in rect.groups())
            shapes.append(("rect", layer, (x + low_x, y + low_y, x + high_x, y + high_y)))
            continue
        vias = rest
        if len(vias) > 1:
            raise ValueError(f"{net_name(entry)}: routing element not understood: {words}")
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            half = width // 2
            shapes.append(("rect", layer, (min(x1, x2) - half, min(y1, y2) - half,
                                           max(x1, x2) + half, max(y1, y2) + half)))
            if vias:
                shapes.append(("via", layer, (x2, y2), vias[0]))
        elif len(points) == 1 and vias:
            shapes.append(("via", layer, points[0], vias[0]))
        elif len(points) == 1:
            continue
        else:
            raise ValueError(f"{net_name(entry)}: routing element not understood: {words}")

    lines = [pins + (f" + USE {use.group(1)}" if use else "")]
    keyword = "+ ROUTED"
    rects = []
    for shape in shapes:
        if shape[0] == "via":
            _, layer, (x, y), via = shape
            lines.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}")
            keyword = "NEW"
            continue
        _, layer, (x1, y1, x2, y2) = shape
        if (y2 - y1) % 2 or (x2 - x1) % 2:
            rects.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        elif x2 - x1 >= y2 - y1:
            lines.append(f"      {keyword} {layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
            keyword = "NEW"
        else:
            lines.append(f"      {keyword} {layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
            keyword = "NEW"
    return "\n".join(lines + rects) + " ;\n"


def hold(arguments):
    text, nets = read_sections(arguments.patched)
    changed = set(open(arguments.changed).read().split())
    widths = layer_widths(arguments.tech_lef)
    rules = nondefault_widths(text)
    kept, held = [], []
    for entry in split_nets(nets.group(2)):
        if net_name(entry) in changed:
            kept.append(entry)
        else:
            held.append(held_entry(entry, widths, rules))
    found = {net_name(entry) for entry in kept}
    if found != changed:
        raise SystemExit(f"changed nets missing from the patched DEF: {sorted(changed - found)}")
    text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + text[nets.end():]
    special = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    end = text.index("END SPECIALNETS\n", special.end())
    text = (text[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n"
            + text[special.end():end] + "".join(held) + text[end:])
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"hold: {len(held)} nets held as special wiring, {len(kept)} left to route")


def splice(arguments):
    text, nets = read_sections(arguments.patched)
    _, routed_nets = read_sections(arguments.routed)
    routed = {net_name(entry): entry for entry in split_nets(routed_nets.group(2))}
    changed = set(open(arguments.changed).read().split())
    if set(routed) != changed:
        raise SystemExit(f"the router's DEF holds {sorted(set(routed) ^ changed)} beyond the changed nets")
    unrouted = [name for name, entry in routed.items() if "+ ROUTED" not in entry]
    entries = []
    for entry in split_nets(nets.group(2)):
        name = net_name(entry)
        entries.append(routed[name] if name in changed else entry)
    text = text[:nets.start()] + f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n" + text[nets.end():]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"splice: {len(changed)} nets spliced, unrouted: {' '.join(unrouted) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--patched", required=True)
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
