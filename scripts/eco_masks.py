#!/usr/bin/env python3
"""List the metal and via layers whose shapes an ECO changed: its mask set."""
import argparse
import re
import sys
from collections import Counter

NETS = re.compile(r"^NETS (\d+) ;\n(.*?)^END NETS\n", re.M | re.S)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def nets(text):
    match = NETS.search(text)
    if match is None:
        sys.exit("eco masks: a DEF has no NETS section")
    found = {}
    entry = []
    for line in match.group(2).splitlines():
        if line.lstrip().startswith("- ") and entry:
            found[entry[0].split()[1]] = "\n".join(entry)
            entry = []
        entry.append(line)
    if entry:
        found[entry[0].split()[1]] = "\n".join(entry)
    return found


def cut_layers(texts):
    # each via's cut layer, from the VIA definitions of the technology LEF and the DEF's VIAS section
    cuts = {}
    for text in texts:
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            found = re.findall(r"\b(V\d+)\b", body)
            if found:
                cuts[name] = found[0]
        vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
        if vias:
            for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", vias.group(1), re.M | re.S):
                found = re.findall(r"\b(V\d+)\b", body)
                if found:
                    cuts[name] = found[0]
    return cuts


def pieces(entry):
    # metal segments as (layer, points) and vias as (name, point), each in a multiset
    metal = Counter()
    vias = Counter()
    for piece in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
        piece = piece.split(" + ")[0] if " + SHAPE" not in piece else piece
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(piece)
        if len(points) >= 2:
            metal[(layer, tuple(points))] += 1
        last = piece.rsplit(")", 1)
        if len(last) == 2:
            tail = last[1].split()
            if tail and re.fullmatch(r"[A-Za-z_]\w*", tail[0]) and tail[0] not in ("MASK", "RECT", "VIRTUAL"):
                vias[(tail[0], points[-1] if points else None)] += 1
    return metal, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    release_text = open(args.release).read()
    eco_text = open(args.eco).read()
    cuts = cut_layers([open(args.tech_lef).read(), release_text, eco_text])
    before = nets(release_text)
    after = nets(eco_text)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    metal = Counter()
    via = Counter()
    unknown = set()
    for name in changed:
        old_metal, old_vias = pieces(before.get(name, ""))
        new_metal, new_vias = pieces(after.get(name, ""))
        for layer, _ in (old_metal - new_metal) + (new_metal - old_metal):
            metal[layer] += 1
        for name_of_via, _ in (old_vias - new_vias) + (new_vias - old_vias):
            if name_of_via in cuts:
                via[cuts[name_of_via]] += 1
            else:
                unknown.add(name_of_via)
    if unknown:
        print(f"eco masks: FAIL, no cut layer for vias {' '.join(sorted(unknown)[:5])}")
        return 1
    order = lambda layer: int(re.sub(r"\D", "", layer) or 0)
    print(f"eco masks: {len(changed)} nets changed")
    print("eco masks: metal " + " ".join(f"{layer} ({metal[layer]})" for layer in sorted(metal, key=order)))
    print("eco masks: vias " + " ".join(f"{layer} ({via[layer]})" for layer in sorted(via, key=order)))
    print(f"eco masks: unchanged metal "
          + " ".join(layer for layer in (f"M{index}" for index in range(1, 8)) if layer not in metal)
          + ", unchanged vias "
          + " ".join(layer for layer in (f"V{index}" for index in range(1, 7)) if layer not in via))
    return 0


if __name__ == "__main__":
    sys.exit(main())
