#!/usr/bin/env python3
# ----------------------------------------------------------------
# xprop_check.py  Isolated gate-level run with kiln_mip unknown
# ----------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

parser = argparse.ArgumentParser(description="Four-state run of the top's netlist with kiln_mip isolated")
parser.add_argument("netlist", nargs="?", default="build/kiln_rmd/final/kiln_rmd.v")
parser.add_argument("--work", default="build/checks_power/xprop", help="folder for run-time copies and logs")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool")
parser.add_argument("--start", choices=["0", "1", "x"], default="0",
                    help="initial state of every flip-flop and latch primitive (x leaves them unknown)")
args = parser.parse_args()

netlist = Path(args.netlist).resolve()
work = Path(args.work).resolve()
started = time.monotonic()
steps = []


def stop(message):
    print(f"FAIL  {message}")
    print("XPROP CHECK FAIL")
    sys.exit(1)


def run(name, command, log_name):
    print(f"step  {name}: {' '.join(str(part) for part in command)}", flush=True)
    begin = time.monotonic()
    log = work / log_name
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"{name} passed the time-out of {args.timeout} s (log {log})")
    except OSError as error:
        stop(f"{name} could not start: {error}")
    seconds = time.monotonic() - begin
    steps.append((name, seconds))
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-20:]))
        stop(f"{name} exited with {result.returncode} (log {log})")
    return text


# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

cell_dir = FLOW_HOME / "platforms/asap7/verilog/stdcell"
cell_files = sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v"))
physical_cells = cell_dir / "empty.v"
kit_ram = FLOW_HOME / "platforms/asap7/verilog/fakeram_256x128.v"
own_ram = ROOT / "sim/fakeram7_128x64.v"
bench = ROOT / "tb/gate/kiln_xprop_tb.v"
stub = ROOT / "tb/gate/kiln_xprop_mip_stub.v"
vectors = ROOT / "tb/gate/kiln_xprop_vectors.sv"
model = ROOT / "tb/kiln_model.sv"

for path in [netlist, physical_cells, kit_ram, own_ram, bench, stub, vectors, model]:
    if not path.is_file():
        stop(f"missing file {path}")
if len(cell_files) != 5:
    stop(f"expected five ASAP7 RVT cell model files in {cell_dir}, found {len(cell_files)}")
for tool in ["iverilog", "vvp", "verilator"]:
    if shutil.which(tool) is None:
        stop(f"{tool} is not on PATH")

work.mkdir(parents=True, exist_ok=True)
print(f"netlist {netlist}")
print(f"work    {work}")

# ----------------------------------------------------------------
# Run-time model copies
# ----------------------------------------------------------------

# The kit ships RVT models only. The LVT and SLVT cells of the netlist
# get copies under their own names, with the same function.
cells = "".join(path.read_text() for path in cell_files)

# Icarus rejects ifnone on edge-sensitive paths. They only give delays,
# and the run has none, so those lines are dropped.
cells = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)[^\n]*\n", "", cells, flags=re.M)

# Registers without reset start at a known state. Left unknown, they
# keep X through reconvergent logic (Q and not Q) that the RTL resolves,
# and that would hide the unknowns that come from kiln_mip.
primitive_head = r"(primitive\s+altos_(?!\w*_err\b)\w+\s*\([^)]*\);\s*output\s+q;\s*reg\s+q;[^;]*;)(\s*table\b)"
if args.start != "x":
    cells, primed = re.subn(primitive_head,
                            lambda match: f"{match.group(1)}\n\tinitial q = 1'b{args.start};{match.group(2)}", cells)
    if primed == 0:
        stop("no flip-flop or latch primitive found in the cell models")

# A flop loads only on a rising clock edge: a clock that goes from
# unknown to 0 has had none, and a change of data alone is none. The
# kit's table keeps the state in those cases only where the other input
# is known, and the bench sets its clocks to 0 at time 0, in a race with
# the data. In the top's netlist after the clock tree, the core reset's
# first synchronizer stage so went unknown at time 0, the core reset was
# unknown for the first cycle, registers without a reset took unknowns
# that their own feedback kept (block_mip_beats in kiln_sched), and
# src_ready went unknown at cycle 1524, with nothing from kiln_mip on the
# path. Two rows keep the state in those cases.
cells, settled = re.subn(r"(primitive\s+altos_dff\s*\(q,\s*v,\s*clk,\s*d,\s*xcr\);.*?\btable\b)",
                         lambda match: f"{match.group(1)}\n\t\t? (x0) ? ? : ? : -;\n\t\t? ? * ? : ? : -;",
                         cells, flags=re.S)
if settled == 0:
    stop("no altos_dff primitive found in the cell models")

# Flip-flop outputs change 10 ps after the clock edge. Clock buffers and
# clock gates have no delay here, so without it a flop on a deeper clock
# branch could take the new value of the flop that drives it.
cells, delayed = re.subn(r"^(\s*altos_dff(?:_r|_s|_sr_0|_sr_1)?)\s*\(", r"\1 #(0.01) (", cells, flags=re.M)
if delayed == 0:
    stop("no flip-flop instance found in the cell models")

cell_copies = []
for threshold in ["R", "L", "SL"]:
    copy = work / f"asap7_cells_{threshold}.v"
    copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", cells))
    cell_copies.append(copy)

# The kit's 256x128 model ORs a write into the old word. The copy
# overwrites it, and leaves out the specify block, whose path syntax
# Icarus does not read.
ram_text = kit_ram.read_text()
ram_text, writes = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;",
                           ram_text)
ram_text, blocks = re.subn(r"\n\s*specify\b.*?\bendspecify\b", "\n", ram_text, flags=re.S)
if writes != 1 or blocks != 1:
    stop(f"{kit_ram} is not the expected model (write lines {writes}, specify blocks {blocks})")
ram_copy = work / "fakeram_256x128.v"
ram_copy.write_text(ram_text)

# ----------------------------------------------------------------
# Clamps in the netlist
# ----------------------------------------------------------------

# Output bits of kiln_mip, from the stub's declarations
stub_bits = 0
for match in re.finditer(r"^\s*output\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", stub.read_text(), flags=re.M):
    stub_bits += 1 if match.group(1) is None else abs(int(match.group(2)) - int(match.group(3))) + 1

netlist_text = netlist.read_text()
if re.search(r"^\s*module\s+kiln_mip\b", netlist_text, flags=re.M):
    stop("the netlist defines kiln_mip itself, so the stub cannot replace it")
partitions = re.findall(r"^\s*kiln_mip\s+(\S+)\s*\(", netlist_text, flags=re.M)
if partitions != ["u_mip"]:
    stop(f"expected one kiln_mip instance u_mip, found {partitions}")

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", flags=re.M)
clamp_pattern = re.compile(r"^(.+)/bit_clamp\[(\d+)\]\.and_gate$")
clamps = []
for cell, name in instance_pattern.findall(netlist_text):
    plain = name.lstrip("\\")
    match = clamp_pattern.match(plain)
    if match:
        if not cell.startswith("AND2x2_ASAP7_75t_"):
            stop(f"clamp {plain} is a {cell}")
        clamps.append((match.group(1), int(match.group(2)), plain))
clamps.sort()
if len(clamps) != stub_bits:
    stop(f"{len(clamps)} clamp cells in the netlist against {stub_bits} kiln_mip output bits")

groups = {}
for group, _, _ in clamps:
    groups[group] = groups.get(group, 0) + 1
print("clamps  " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))

monitor = work / "kiln_xprop_clamps.vh"
lines = [f"localparam integer CLAMP_BITS = {len(clamps)};", "", "wire [CLAMP_BITS-1:0] clamp_q;", ""]
for index, (_, _, plain) in enumerate(clamps):
    lines.append(f"assign clamp_q[{index}] = dut.\\{plain} .Y;")
lines += ["", "task show_clamp;", "  input integer index;", "  begin", "    case (index)"]
for index, (_, _, plain) in enumerate(clamps):
    lines.append(f'      {index}: $display("    %0s", "{plain}");')
lines += ["    endcase", "  end", "endtask", ""]
monitor.write_text(f"// Generated by scripts/xprop_check.py from {netlist.name}\n" + "\n".join(lines))

# ----------------------------------------------------------------
# Vectors from the reference model
# ----------------------------------------------------------------

vector_dir = work / "vectors"
vector_dir.mkdir(exist_ok=True)
for name in ["stream.txt", "records.txt", "registers.txt"]:
    (vector_dir / name).unlink(missing_ok=True)
run("vector build",
    ["verilator", "--binary", "-j", "2", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--top-module", "kiln_xprop_vectors", "-Mdir", work / "vectors_obj", model, vectors],
    "vectors_build.log")
run("vector write", [work / "vectors_obj/Vkiln_xprop_vectors", f"+out={vector_dir}", f"+seed={args.seed}"],
    "vectors_write.log")
for name in ["stream.txt", "records.txt", "registers.txt"]:
    if not (vector_dir / name).is_file() or (vector_dir / name).stat().st_size == 0:
        stop(f"vector file {name} was not written")

# ----------------------------------------------------------------
# Icarus build and run
# ----------------------------------------------------------------

image = work / "kiln_xprop.vvp"
image.unlink(missing_ok=True)
compile_log = run("compile",
                  ["iverilog", "-g2012", "-s", "kiln_xprop_tb", "-I", work, "-o", image, bench, netlist, stub,
                   ram_copy, own_ram, physical_cells] + cell_copies,
                  "compile.log")

# A clean build prints nothing, so any message (a port width, an
# unknown cell) fails the check.
messages = [line for line in compile_log.splitlines() if line.strip()]
if messages:
    print("\n".join(messages[:20]))
    stop(f"iverilog printed {len(messages)} lines (log {work / 'compile.log'})")

simulation_log = run("simulation", ["vvp", "-n", image, f"+vectors={vector_dir}"], "simulation.log")
print("\n".join(simulation_log.splitlines()[-30:]))
log_lines = [line for line in simulation_log.splitlines() if line.strip()]
if not log_lines or log_lines[-1].strip() != "XPROP PASS" or any(line.startswith("ERROR") for line in log_lines):
    stop(f"the gate-level run did not pass (log {work / 'simulation.log'})")

# Every vector line must have been read and used
beats = len((vector_dir / "stream.txt").read_text().splitlines())
records = len((vector_dir / "records.txt").read_text().splitlines())
counts = re.findall(r"^cycles \d+, beats (\d+) of (\d+), records (\d+) of (\d+)", simulation_log, flags=re.M)
if len(counts) != 1 or [int(value) for value in counts[0]] != [beats, beats, records, records]:
    stop(f"the run did not use all {beats} beats and {records} records")

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

for name, seconds in steps:
    print(f"time  {name:<14} {seconds:8.1f} s")
print(f"time  {'total':<14} {time.monotonic() - started:8.1f} s")
print("XPROP CHECK PASS")
