#!/usr/bin/env python3
"""Write the change list of the error-mask ECO on the spare cells of release 1.2."""
import argparse
import itertools

# nets of the release 1.2 netlist that the new logic reads, by function: P is the signal, N its inverse
FIRE = "net5906"
NOT_RESET = "net3424"
RESET = "net3393"
# a buffered copy of the clear: the first one, _045268_, is on the slowest path to err_report
CLEAR = "net1836"

# each literal as (true, inverted); a copy is left out where tapping it would load a path with far
# less slack at 900 MHz than the other polarity has
SLOT_TAPS = [
    {"group": ("_024480_", "_024481_"), "op0": ("_024485_", "net9437"), "op1": ("_024487_", "_024486_"),
     "op24": ("_024812_", None), "op25": (None, "_024814_"), "op26": (None, "_024816_"),
     "op27": ("_024817_", None)},
    {"group": ("_024493_", "_024494_"), "kind1": ("_030229_", None),
     "op24": ("_024845_", "_024844_"), "op25": ("_024847_", "_024846_"), "op26": (None, "net5368"),
     "op27": (None, "net8736")},
    {"group": ("net9392", "_024484_"), "kind1": (None, "_030230_"),
     "op24": ("_024882_", "_024881_"), "op25": ("_024883_", None), "op26": ("_024885_", "_024884_"),
     "op27": ("_024886_", None)},
    {"group": (None, "_030192_"), "kind1": (None, "_030231_"),
     "op24": ("_024920_", "_024919_"), "op25": ("_024922_", "_024921_"), "op26": ("_024923_", "_024924_"),
     "op27": ("_024925_", None)},
]

# value bits dec{s}_op[35:28] of the slot being renamed
VALUE_TAPS = [
    [("net515", None), (None, "_024821_"), ("net5367", "net5366"), ("_024823_", "_024824_"),
     ("net5363", None), (None, "_024827_"), ("_024828_", None), ("_024829_", None)],
    [("net8532", None), ("net518", None), ("_024855_", "_024856_"), ("_024859_", "_024860_"),
     ("net505", "_024428_"), ("_024861_", "_024862_"), ("_024863_", None), ("_024864_", None)],
    [("_024889_", "_024888_"), ("net8573", "net8574"), ("net562", "net561"), ("_024896_", "_024895_"),
     ("_024897_", "_024898_"), ("net563", None), ("_024900_", None), ("_024901_", None)],
    [("net597", None), ("net598", "_024928_"), ("net564", "_024929_"), ("_024932_", "_024931_"),
     ("_024934_", "_024933_"), ("_024935_", None), ("_024936_", None), ("_024937_", None)],
]

# packet_valid and the raw illegal decode of each slot, and the class-5 event that they make
PACKET_VALID = ["_045049_", "_045154_", "net5556", "_045183_"]
SLOT_ILLEGAL = ["_030460_", "_030479_", "_030475_", "_030468_"]
ILLEGAL_PIN = "_086128_/B2"

# err_report: the flip-flop, its next state, and its output where one exists apart from the port
REPORT = "u_error.err_report[{}]$_SDFF_PP0_"
REPORT_NEXT = ["_046574_", "_046951_", "_046545_", "_046523_", "_047098_", "_045360_", "_046345_", "_045361_"]
REPORT_OUT = ["net482", "net483", "net485", None, None, "net487", None, "net491"]
REPORT_OUT_N = ["_005515_", "_005516_", "_005517_", "_005518_", "_005519_", "_005520_", "_005521_", "_005522_"]
# spares left out, with the reason
AVOIDED = {
    # with B1 and B2 both taken (select_1_n and a multiplexer stage), the router left an
    # end-of-line knot on M2 at those pins in every call
    "spare_c3_r0_ao22_1",
}

# groups placed by hand, with the reason
PINNED = {}

# the east flip-flops (bits 3, 4 and 6) take their own copy of the hold term
EAST = {3, 4, 6}
# bit 2 sits at the end of the slowest path of the block through the clear, so its mask goes on
# the event (the signature mismatch) at the one pin where it enters the next state
EVENT = {2: ("_037764_", "_087312_/B2")}


class Netlist:
    def __init__(self):
        self.lines = []
        self.count = {}

    def group(self, name, island=None, pins=False):
        island = island or PINNED.get(name)
        self.lines.append(f"group {name}" + (f" island={island}" if island else "") + (" pins" if pins else ""))
        if getattr(self, "pending", None):
            self.lines.append(self.pending)
            self.pending = None

    def gate(self, name, kind, **pins):
        self.count[kind] = self.count.get(kind, 0) + 1
        self.lines.append(f"gate {name} {kind} " + " ".join(f"{pin}={net}" for pin, net in pins.items()))

    def move(self, pin, net):
        self.lines.append(f"move {pin} {net}")

    def comment(self, text):
        self.pending = (self.pending + "\n" if getattr(self, "pending", None) else "") + f"# {text}"


class Signal:
    def __init__(self, positive=None, negative=None):
        self.p = positive
        self.n = negative

    def need(self, net, polarity, name):
        if getattr(self, polarity) is None:
            other = self.n if polarity == "p" else self.p
            setattr(self, polarity, name)
            net.gate(name, "inv", A=other, Y=name)
        return getattr(self, polarity)


def and_all(net, name, literals):
    # pairs of inverted literals by NOR2 give true products, pairs of true ones by NAND2 inverted ones
    level = 0
    while len(literals) > 1:
        level += 1
        positives = [lit for lit in literals if lit.n is None]
        negatives = [lit for lit in literals if lit.p is None]
        both = [lit for lit in literals if lit.p is not None and lit.n is not None]
        if len(positives) % 2 and both:
            positives.append(both.pop())
        negatives += both
        pairs = []
        while len(negatives) >= 2:
            pairs.append(("nor2", negatives.pop(0), negatives.pop(0)))
        while len(positives) >= 2:
            pairs.append(("nand2", positives.pop(0), positives.pop(0)))
        rest = negatives + positives
        if len(rest) == 2 and not pairs:
            first, second = rest
            if first.n is None:
                first, second = second, first
            second.need(net, "n", f"{name}_{level}_inv")
            pairs.append(("nor2", first, second))
            rest = []
        result = []
        for index, (kind, first, second) in enumerate(pairs):
            out = f"{name}_{level}_{index}"
            if kind == "nor2":
                net.gate(out, "nor2", A=first.n, B=second.n, Y=out)
                result.append(Signal(positive=out))
            else:
                net.gate(out, "nand2", A=first.p, B=second.p, Y=out)
                result.append(Signal(negative=out))
        literals = result + rest
    return literals[0]


def literal(taps, negate=False):
    positive, negative = taps
    return Signal(negative, positive) if negate else Signal(positive, negative)


# one stage of the mask multiplexer: (kind, previous polarity, data polarity, output polarity)
STAGES = {
    "ao22": ("p", "p", "p"),
    "aoi22": ("p", "p", "n"),
    "oai22": ("n", "n", "p"),
}


def mux_plan(data):
    # stage 0 takes the mask (inverted, from QN); the last must give the inverted result
    best = None
    for kinds in itertools.product(STAGES, repeat=3):
        chain = ("oai22",) + kinds
        polarity = "n"
        cost = 0
        ok = True
        for kind, value in zip(chain, data):
            before, wanted, after = STAGES[kind]
            if before != polarity:
                ok = False
                break
            if getattr(value, wanted) is None:
                cost += 1
            polarity = after
        if not ok or polarity != "n":
            continue
        score = (cost, chain.count("ao22"))
        if best is None or score < best[0]:
            best = (score, chain)
    return best[1]


def build():
    net = Netlist()

    # report: the mask holds a class's event out, never the bit already held
    net.comment("a masked class keeps its bit unless cleared or reset: D = (next & ~mask) | (bit & ~clear & ~reset),")
    net.comment("or the event itself is masked where it enters the next state")
    for bit in range(8):
        net.group(f"report_{bit}")
        if bit in EVENT:
            event, pin = EVENT[bit]
            net.gate(f"report_event_{bit}", "ao22", A1=event, A2=f"mask_far_{bit}", B1=0, B2=0, Y=f"report_event_{bit}")
            net.move(pin, f"report_event_{bit}")
            continue
        out = REPORT_OUT[bit]
        if out is None:
            out = f"report_bit_{bit}"
            net.gate(f"report_bit_{bit}", "inv", A=REPORT_OUT_N[bit], Y=out)
        hold = "hold_east" if bit in EAST else "hold_west"
        net.gate(f"report_mask_{bit}", "ao22", A1=REPORT_NEXT[bit], A2=f"mask_far_{bit}", B1=out, B2=hold,
                 Y=f"report_next_{bit}")
        net.move(f"{REPORT.format(bit)}/D", f"report_next_{bit}")
    for side in ("west", "east"):
        net.group(f"hold_{side}")
        net.gate(f"hold_{side}", "nor2", A=CLEAR, B=RESET, Y=f"hold_{side}")

    # command 7 in slot s of the rename group: select_s
    selects = []
    raw_selects = []
    for slot, taps in enumerate(SLOT_TAPS):
        net.group(f"select_{slot}")
        if "kind1" in taps:
            kind = [literal(taps["kind1"])]
        else:
            kind = [literal(taps["op0"]), literal(taps["op1"], negate=True)]
        literals = [literal(taps["group"])] + kind + [literal(taps["op24"]), literal(taps["op25"]),
                                                     literal(taps["op26"]), literal(taps["op27"], negate=True)]
        select = and_all(net, f"select_{slot}", literals)
        raw = select.need(net, "p", f"select_{slot}_raw")
        raw_n = select.need(net, "n", f"select_{slot}_raw_n")
        # each polarity drives a stage in all eight multiplexers, across several islands
        net.gate(f"select_{slot}_p", "buf", A=raw, Y=f"select_{slot}_p")
        net.gate(f"select_{slot}_n", "buf", A=raw_n, Y=f"select_{slot}_n")
        selects.append(Signal(f"select_{slot}_p", f"select_{slot}_n"))
        raw_selects.append(raw)

    # class 5 without command 7: packet_valid & illegal & ~select, over the four slots
    net.comment("class 5 of the group without its command 7 packets, in place of the old class-5 event")
    legal = []
    for half in (0, 1):
        net.group(f"illegal_{half}")
        terms = []
        for slot in (2 * half, 2 * half + 1):
            net.gate(f"illegal_{slot}_n", "nand2", A=PACKET_VALID[slot], B=SLOT_ILLEGAL[slot], Y=f"illegal_{slot}_n")
            net.gate(f"illegal_{slot}", "nor2", A=f"illegal_{slot}_n", B=raw_selects[slot], Y=f"illegal_{slot}")
            terms.append(f"illegal_{slot}")
        net.gate(f"illegal_none_{half}", "nor2", A=terms[0], B=terms[1], Y=f"illegal_none_{half}")
        legal.append(f"illegal_none_{half}")
    net.gate("illegal_any", "nand2", A=legal[0], B=legal[1], Y="illegal_any")
    net.move(ILLEGAL_PIN, "illegal_any")

    # the rename group fires, or the reset holds the mask at 0
    net.group("fire")
    net.gate("fire_n_raw", "inv", A=FIRE, Y="fire_n_raw")
    net.gate("fire_or_reset_raw", "nand2", A="fire_n_raw", B=NOT_RESET, Y="fire_or_reset_raw")
    net.gate("fire_n", "buf", A="fire_n_raw", Y="fire_n")
    net.gate("fire_or_reset", "buf", A="fire_or_reset_raw", Y="fire_or_reset")

    # mask bit j: the highest slot with command 7 wins, the rest keep the mask
    net.comment("mask_next = fire & any select ? value of the highest selected slot : mask, 0 in reset")
    for bit in range(8):
        # the stages of slots 0 and 1 sit beside the decode, whose nets have the least slack
        net.group(f"mask_{bit}_low")
        data = [literal(VALUE_TAPS[slot][bit]) for slot in range(4)]
        plan = mux_plan(data)
        previous = Signal(negative=f"mask_far_{bit}")
        for slot, (kind, value) in enumerate(zip(plan, data)):
            if slot == 2:
                net.group(f"mask_{bit}")

            before, wanted, after = STAGES[kind]
            out = f"mask_{bit}_{slot}"
            value.need(net, wanted, f"mask_{bit}_{slot}_value")
            select = selects[slot]
            if kind == "oai22":
                net.gate(out, kind, A1=select.n, A2=value.n, B1=select.p, B2=previous.n, Y=out)
            else:
                net.gate(out, kind, A1=select.p, A2=value.p, B1=select.n, B2=previous.p, Y=out)
            previous = Signal(positive=out) if after == "p" else Signal(negative=out)
        net.gate(f"mask_next_{bit}", "oai22", A1="fire_n", A2=previous.n, B1="fire_or_reset", B2=f"mask_n_{bit}",
                 Y=f"mask_next_{bit}")
        net.gate(f"u_error.mask[{bit}]", "flop", D=f"mask_next_{bit}", SI="scan", SE="scan", QN=f"mask_n_{bit}")
        # the x1 flip-flop drives its own multiplexer input, and a buffer the report gate and slot 0's stage
        net.gate(f"mask_far_{bit}", "buf", A=f"mask_n_{bit}", Y=f"mask_far_{bit}")
    return net


# islands are taken in this order: the report gates beside their flip-flops first, then the
# multiplexers, which need three OAI22 of an island each, and the decode last
ORDER = ["report", "hold", "fire", "mask", "select", "illegal"]


def in_order(lines):
    blocks = []
    for line in lines:
        if line.startswith("group ") or not blocks:
            blocks.append([])
        blocks[-1].append(line)
    rank = {name: index for index, name in enumerate(ORDER)}
    ordered = sorted(blocks, key=lambda block: rank[block[0].split()[1].split("_")[0]])
    return [line for block in ordered for line in [""] + block]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    net = build()
    with open(args.out, "w") as out:
        out.write("# written by eco/error_mask/changes.py: the error mask of release 1.3 on spare cells\n")
        out.write("# " + ", ".join(f"{count} {kind}" for kind, count in sorted(net.count.items())) + "\n")
        out.write("".join(f"avoid {spare}\n" for spare in sorted(AVOIDED)))
        out.write("\n".join(in_order(net.lines)) + "\n")
    print(" ".join(f"{kind} {count}" for kind, count in sorted(net.count.items())))


if __name__ == "__main__":
    main()
