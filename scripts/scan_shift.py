#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
TESTBENCH = Path(__file__).resolve().parent.parent / "tests" / "scan_shift_tb.sv"


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "length": int(words[2]), "inverted": int(words[3]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(words[0])
        else:
            raise ValueError(f"flop {words[0]} before the first chain")
    if not chains:
        raise ValueError(f"no chains in {path}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise ValueError("chains are not numbered from 0 in order")
    return chains


def cell_models(kit, out):
    # the kit models only RVT: each flavour gets a renamed copy of the same models
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(Path(kit).glob("asap7sc7p5t_*.v")) + [Path(kit) / "empty.v"]
    if len(sources) < 2:
        raise FileNotFoundError(f"no cell models in {kit}")
    written = []
    for flavour in FLAVOURS:
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())
            target = out / f"{flavour}_{source.name}"
            target.write_text(text)
            written.append(target)
    return written


def chain_include(chains, path):
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int LENGTH[CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"localparam bit INVERTED[CHAINS] = '{{{', '.join(str(chain['inverted']) for chain in chains)}}};",
        "",
        "task automatic check_flops();",
    ]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f'  peek({chain["index"]}, {position}, dut.\\{flop} .QN, "{flop}");')
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.chains, args.netlist] + args.models:
        if not Path(path).is_file():
            print(f"scan shift: FAIL, missing {path}")
            return 1
    chains = read_chains(args.chains)
    print(f"scan shift: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops "
          f"from {args.chains}, netlist {args.netlist}")

    chain_include(chains, out / "scan_chains.svh")
    files = cell_models(args.kit_models, out / "cells")
    files += [Path(path).resolve() for path in args.models + [args.netlist]] + [TESTBENCH]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    log = out / "scan_shift.log"
    command = f"{args.sim} --gate scan_shift_tb {out / 'files.f'} {out}"
    with open(log, "w") as stream:
        run = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    print("".join(line + "\n" for line in text.splitlines() if re.search(r"^chain|scan shift: ", line)), end="")
    if run.returncode != 0 or "scan shift: PASS" not in text:
        print(f"scan shift: FAIL (simulator exit {run.returncode}, log {log})")
        if "scan shift: FAIL" not in text:
            print("\n".join(text.splitlines()[-15:]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
