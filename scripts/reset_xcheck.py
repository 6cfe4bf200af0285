#!/usr/bin/env python3
# ----------------------------------------------------------------
# reset_xcheck.py  Four-state check of control outputs after reset
# ----------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

BENCH = gate_sim.REPO / "tb/gate/kiln_reset_tb.v"
BENCH_TOP = "kiln_reset_tb"

# The control outputs are the handshake signals of the interface
# description, section 1: the ready of the sample stream, the valid of
# the candidate stream and the register acknowledge. cand_data and
# reg_rdata are qualified by cand_valid and reg_ack, and scan_out only
# means something in shift, so those are reported, not judged.
CONTROL_PORTS = {
    "src_ready":  {"clock": "clk",     "final": "1"},
    "cand_valid": {"clock": "clk",     "final": "0"},
    "reg_ack":    {"clock": "reg_clk", "final": "0"},
}

RESULT = re.compile(r"RESULT (\w+) samples=(\d+) unknown=(\d+) first_unknown_edge=(-?\d+) "
                    r"known_from_edge=(-?\d+) reset_high=(\d+) idle_high=(\d+) final=([01xz])")
DATA = re.compile(r"DATA (\w+) unknown_bits=(\d+)")
DONE = re.compile(r"RESET_DONE clk_edges=(\d+) reg_edges=(\d+)")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("top", nargs="?", default=gate_sim.DEFAULT_TOP, help="kiln_rmd netlist")
    parser.add_argument("mip", nargs="?", default=gate_sim.DEFAULT_MIP, help="kiln_mip netlist")
    parser.add_argument("--work", default=gate_sim.REPO / "build/checks_sim/reset", help="run directory")
    parser.add_argument("--timeout", type=int, default=3600, help="limit of each tool run, s")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    for netlist in (args.top, args.mip):
        if not Path(netlist).is_file():
            raise gate_sim.CheckError(f"netlist missing: {netlist}")
    models = gate_sim.prepare_models(work)
    image, compile_seconds = gate_sim.compile_bench(
        work, BENCH_TOP, BENCH, [args.top, args.mip], models, args.timeout)
    lines, run_seconds = gate_sim.simulate(work, image, [], args.timeout)

    results = {}
    data = {}
    done = None
    for line in lines:
        if line.startswith("RESULT"):
            found = RESULT.fullmatch(line)
            if not found:
                raise gate_sim.CheckError(f"unparsed result line: {line}")
            name = found.group(1)
            results[name] = {
                "samples": int(found.group(2)),
                "unknown": int(found.group(3)),
                "first_unknown": int(found.group(4)),
                "known_from": int(found.group(5)),
                "reset_high": int(found.group(6)),
                "idle_high": int(found.group(7)),
                "final": found.group(8),
            }
        elif line.startswith("DATA"):
            found = DATA.fullmatch(line)
            if not found:
                raise gate_sim.CheckError(f"unparsed result line: {line}")
            data[found.group(1)] = int(found.group(2))
        elif line.startswith("RESET_DONE"):
            found = DONE.fullmatch(line)
            if not found:
                raise gate_sim.CheckError(f"unparsed result line: {line}")
            done = (int(found.group(1)), int(found.group(2)))
    if done is None:
        raise gate_sim.CheckError("simulation ended without its report")

    # ----------------------------------------------------------------
    # Judgement
    # ----------------------------------------------------------------

    # Each port is sampled on the falling edge of its clock from the
    # third rising edge after the reset pins fall. It must be known in
    # every sample and low while its reset is in effect. Idle inputs
    # give no record and no acknowledge afterwards, and src_ready must
    # be high at the end.
    failures = []
    print(f"netlists: {args.top} {args.mip}")
    print(f"edges after the reset pins fell: clk {done[0]}, reg_clk {done[1]}")
    print()
    print(f"{'output':<11} {'clock':<8} {'samples':>7} {'unknown':>7} {'known from edge':>15} "
          f"{'high in reset':>13} {'high idle':>9} {'final':>5}  result")
    for name, rule in CONTROL_PORTS.items():
        if name not in results:
            failures.append(f"{name}: no result line")
            continue
        result = results[name]
        problems = []
        if result["samples"] == 0:
            problems.append("never sampled")
        if result["unknown"]:
            problems.append(f"unknown in {result['unknown']} samples, first at edge {result['first_unknown']}")
        if result["reset_high"]:
            problems.append(f"not low in {result['reset_high']} samples in reset")
        if name != "src_ready" and result["idle_high"]:
            problems.append(f"high in {result['idle_high']} idle samples")
        if result["final"] != rule["final"]:
            problems.append(f"ends at {result['final']}, expected {rule['final']}")
        if problems:
            failures.append(f"{name}: " + "; ".join(problems))
        print(f"{name:<11} {rule['clock']:<8} {result['samples']:>7} {result['unknown']:>7} "
              f"{result['known_from']:>15} {result['reset_high']:>13} {result['idle_high']:>9} "
              f"{result['final']:>5}  {'pass' if not problems else 'FAIL ' + '; '.join(problems)}")

    print()
    for name in ("cand_data", "reg_rdata"):
        if name not in data:
            failures.append(f"{name}: no result line")
        else:
            print(f"{name} unknown bits at the end (qualified data, not judged): {data[name]}")
    print(f"run time: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")
    return failures


if __name__ == "__main__":
    gate_sim.finish(main, "RESET XCHECK")
