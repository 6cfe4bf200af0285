#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py  Scan shift simulation of every chain
# ----------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

BENCH = gate_sim.REPO / "tb/gate/kiln_scan_tb.v"
BENCH_TOP = "kiln_scan_tb"

# Chains 0 to 15 shift on clk and chain 16 on reg_clk (interface
# description, section 1). Chains 14 and 15 run through kiln_mip.
CHAIN_CLOCK = {chain: "clk" for chain in range(16)}
CHAIN_CLOCK[16] = "reg_clk"
CHAINS = len(CHAIN_CLOCK)
MARGIN = 64


def find_length(applied, sampled, limit):
    """Offsets at which the output repeats the input, inverted once per flop."""
    inverted = applied.translate(str.maketrans("01", "10"))
    total = len(sampled)
    matches = []
    for length in range(1, limit + 1):
        source = inverted if length % 2 else applied
        if sampled[length:] == source[:total - length]:
            matches.append(length)
    return matches


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain.")
    parser.add_argument("top", nargs="?", default=gate_sim.DEFAULT_TOP, help="kiln_rmd netlist")
    parser.add_argument("mip", nargs="?", default=gate_sim.DEFAULT_MIP, help="kiln_mip netlist")
    parser.add_argument("--work", default=gate_sim.REPO / "build/checks_sim/scan", help="run directory")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="limit of each tool run, s")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # ----------------------------------------------------------------
    # Scan flops by clock
    # ----------------------------------------------------------------

    models = gate_sim.prepare_models(work)
    pins = gate_sim.read_model_pins(models)
    top_modules = gate_sim.read_netlist(args.top)
    mip_modules = gate_sim.read_netlist(args.mip)
    if "kiln_rmd" not in top_modules:
        raise gate_sim.CheckError(f"{args.top}: module kiln_rmd not found")
    if "kiln_mip" not in mip_modules:
        raise gate_sim.CheckError(f"{args.mip}: module kiln_mip not found")
    top = top_modules["kiln_rmd"]
    mip = mip_modules["kiln_mip"]

    unknown_cells = sorted({cell for module in (top, mip) for cell, _, _ in module.instances
                            if cell not in pins and cell != mip.name})
    if unknown_cells:
        raise gate_sim.CheckError(f"cells without a model: {' '.join(unknown_cells[:10])}")

    domains = gate_sim.scan_flop_domains(top, mip, pins)
    plain = gate_sim.plain_flops((top, mip), pins)
    read_seconds = time.monotonic() - started
    print(f"netlists: {args.top} {args.mip}")
    print("scan flops by clock: " + ", ".join(f"{name} {count}" for name, count in sorted(domains.items())))

    # ----------------------------------------------------------------
    # Simulation
    # ----------------------------------------------------------------

    clk_flops = domains.get("clk", 0)
    reg_flops = domains.get("reg_clk", 0)
    max_cycles = 2 * max(clk_flops, reg_flops, 1) + 4 * MARGIN
    image, compile_seconds = gate_sim.compile_bench(
        work, BENCH_TOP, BENCH, [args.top, args.mip], models, args.timeout)
    lines, run_seconds = gate_sim.simulate(
        work, image,
        [f"+clk_flops={max(clk_flops, 1)}", f"+reg_flops={max(reg_flops, 1)}", f"+max_cycles={max_cycles}"],
        args.timeout)

    applied = [[] for _ in range(CHAINS)]
    sampled = [[] for _ in range(CHAINS)]
    cycles = None
    ram_warnings = 0
    for line in lines:
        if line.startswith("S "):
            found = re.fullmatch(r"S (\d+) ([01]{%d}) ([01xz]{%d})" % (CHAINS, CHAINS), line)
            if not found or int(found.group(1)) != len(applied[0]):
                raise gate_sim.CheckError(f"unparsed result line: {line}")
            for chain in range(CHAINS):
                applied[chain].append(found.group(2)[CHAINS - 1 - chain])
                sampled[chain].append(found.group(3)[CHAINS - 1 - chain])
        elif line.startswith("SCAN_DONE"):
            found = re.fullmatch(r"SCAN_DONE cycles=(\d+)", line)
            if not found:
                raise gate_sim.CheckError(f"unparsed result line: {line}")
            cycles = int(found.group(1))
        elif line.startswith("SCAN_ERROR"):
            raise gate_sim.CheckError(line)
        elif line.startswith("warning: ce_in="):
            ram_warnings += 1
    if cycles is None or cycles != len(applied[0]):
        raise gate_sim.CheckError("simulation ended without a complete shift record")

    # ----------------------------------------------------------------
    # Chains
    # ----------------------------------------------------------------

    failures = []
    lengths = {}
    print()
    print(f"{'chain':<6} {'clock':<8} {'length':>7} {'leading X':>10} {'shifted':>8}  {'polarity':<9} result")
    for chain in range(CHAINS):
        source = "".join(applied[chain])
        output = "".join(sampled[chain])
        leading = len(output) - len(output.lstrip("xz"))
        matches = find_length(source, output, (len(output) - MARGIN) // 2)
        problems = []
        if len(matches) != 1:
            unknown = sum(1 for bit in output[leading:] if bit in "xz")
            if leading == len(output):
                problems.append("output unknown in every cycle")
            elif unknown:
                problems.append(f"{unknown} unknown bits after cycle {leading}")
            problems.append("pattern not found" if not matches else f"pattern found at {matches}")
            length = None
        else:
            length = matches[0]
            lengths[chain] = length
            if leading != length:
                problems.append(f"output known after {leading} cycles, chain is {length} long")
            if len(output) <= 2 * length:
                problems.append("pattern shorter than twice the chain")
        polarity = "-" if length is None else ("inverted" if length % 2 else "true")
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        if problems:
            failures.append(f"chain {chain}: " + "; ".join(problems))
        print(f"{chain:<6} {CHAIN_CLOCK[chain]:<8} {length if length else '-':>7} {leading:>10} "
              f"{len(output):>8}  {polarity:<9} {result}")

    # ----------------------------------------------------------------
    # Flop counts against chain lengths
    # ----------------------------------------------------------------

    print()
    print(f"{'clock':<8} {'scan flops':>10} {'chain sum':>10}  result")
    for clock in sorted(set(domains) | set(CHAIN_CLOCK.values())):
        members = [chain for chain, name in CHAIN_CLOCK.items() if name == clock]
        total = sum(lengths.get(chain, 0) for chain in members)
        flops = domains.get(clock, 0)
        if not members:
            failures.append(f"{flops} scan flops on {clock}, which has no chain")
        elif total != flops:
            failures.append(f"{clock}: chains hold {total} flops, netlists have {flops}")
        ok = members and total == flops
        print(f"{clock:<8} {flops:>10} {total:>10}  {'pass' if ok else 'FAIL'}")
    if plain:
        failures.append(f"{len(plain)} flops without scan, first {plain[0]}")

    print()
    print(f"cycles shifted {cycles}, RAM warnings {ram_warnings}")
    print(f"run time: netlists {read_seconds:.0f} s, compile {compile_seconds:.0f} s, "
          f"simulation {run_seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    return failures


if __name__ == "__main__":
    gate_sim.finish(main, "SCAN SHIFT")
