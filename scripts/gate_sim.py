# ----------------------------------------------------------------
# gate_sim.py  Netlist reading and Icarus runs for gate checks
# ----------------------------------------------------------------

import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog"

DEFAULT_TOP = REPO / "build/kiln_rmd/final/kiln_rmd.v"
DEFAULT_MIP = REPO / "build/kiln_mip/final/kiln_mip.v"

STDCELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
KIT_RAM_MODEL = KIT_VERILOG / "fakeram_256x128.v"
PROJECT_RAM_MODELS = [
    REPO / "sim/fakeram7_128x64.v",
    REPO / "sim/fakeram7_64x256.v",
]

TOP_CLOCKS = ("clk", "reg_clk")
MIP_INSTANCE_CELL = "kiln_mip"

# Icarus notes each edge-sensitive ifnone path of the kit's sequential
# models and ignores it, which is harmless without SDF. Any other
# compiler message fails the check.
KNOWN_COMPILER_NOTES = (
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
    re.compile(r"fakeram_256x128\.v:\d+: warning: Using SystemVerilog 'N bit vector"),
)


class CheckError(Exception):
    pass


def finish(main, title):
    """Runs a check's main, which returns its failures, and exits with the verdict."""
    try:
        failures = main()
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{title} {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------

def prepare_models(work):
    """Write the run-time model set into work/models and return its files."""
    models = Path(work) / "models"
    models.mkdir(parents=True, exist_ok=True)
    files = []

    # The kit has Verilog for the RVT cells only. LVT and SLVT cells are
    # logically the same, so renamed copies stand in for them.
    for name in STDCELL_MODELS:
        source = KIT_VERILOG / "stdcell" / name
        if not source.is_file():
            raise CheckError(f"cell model missing: {source}")
        text = source.read_text()
        for flavor in ("R", "L", "SL"):
            target = models / f"{Path(name).stem}_{flavor}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            files.append(target)

    # Icarus cannot parse the edge-sensitive full path in the kit RAM's
    # specify block, so the copy leaves the block out. Its function,
    # including the write that ORs into the old word, is kept.
    if not KIT_RAM_MODEL.is_file():
        raise CheckError(f"macro model missing: {KIT_RAM_MODEL}")
    text = KIT_RAM_MODEL.read_text()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    target = models / KIT_RAM_MODEL.name
    target.write_text(text)
    files.append(target)

    for model in PROJECT_RAM_MODELS:
        if not model.is_file():
            raise CheckError(f"macro model missing: {model}")
        files.append(model)
    return files


def read_model_pins(model_files):
    """Pin directions of every module in the model files."""
    pins = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*[#(].*?^\s*endmodule", text, re.S | re.M):
            name = match.group(1)
            body = match.group(0)
            directions = {}
            for decl in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
                names = re.sub(r"\b(reg|wire)\b|\[[^\]]*\]", " ", decl.group(2))
                for pin in re.findall(r"\w+", names):
                    directions[pin] = decl.group(1)
            pins[name] = directions
    return pins


# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------

def net_name(expr):
    expr = expr.strip()
    if expr.startswith("\\"):
        return expr[1:].strip()
    return expr


def split_concat(expr):
    expr = expr.strip()
    if expr.startswith("{") and expr.endswith("}"):
        return [net_name(part) for part in expr[1:-1].split(",")]
    return [net_name(expr)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    """Modules of a flat structural netlist as written by write_verilog."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"netlist missing: {path}")
    text = path.read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        module = Module(match.group(1))
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                width = 1
                bus = re.search(r"\[(\d+):(\d+)\]", statement)
                if bus:
                    width = abs(int(bus.group(1)) - int(bus.group(2))) + 1
                name = net_name(re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement))
                module.ports[name] = (keyword, width)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((net_name(left), net_name(right)))
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not found:
                    raise CheckError(f"{path}: cannot read statement: {statement[:120]}")
                cell, name, body = found.groups()
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", body, re.S):
                    connections[pin.group(1)] = pin.group(2).strip()
                module.instances.append((cell, net_name(name), connections))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


# ----------------------------------------------------------------
# Clock domains of the scan flops
# ----------------------------------------------------------------

def _drivers(module, pins):
    drivers = {}
    for cell, name, connections in module.instances:
        directions = pins.get(cell)
        if directions is None:
            continue
        for pin, expr in connections.items():
            if directions.get(pin) == "output" and expr:
                for net in split_concat(expr):
                    drivers[net] = (cell, name, connections)
    for left, right in module.assigns:
        drivers[left] = ("assign", right, {"A": right})
    return drivers


def _trace(net, module, drivers, pins):
    """Walk a clock net back to a port of its module; returns (port, inverted)."""
    inverted = False
    for _ in range(10000):
        if net in module.ports and module.ports[net][0] == "input":
            return net, inverted
        if net not in drivers:
            raise CheckError(f"{module.name}: clock net {net} has no driver")
        cell, name, connections = drivers[net]
        if cell == "assign":
            net = name
        elif re.match(r"ICG", cell):
            net = net_name(connections["CLK"])
        elif re.match(r"(BUF|HB|INV|CKINV)", cell):
            inputs = [pin for pin, way in pins[cell].items() if way == "input"]
            if len(inputs) != 1:
                raise CheckError(f"{module.name}: clock cell {name} ({cell}) has {len(inputs)} inputs")
            if cell.startswith(("INV", "CKINV")):
                inverted = not inverted
            net = net_name(connections[inputs[0]])
        else:
            raise CheckError(f"{module.name}: clock net {net} is driven by {name} ({cell}), "
                             "which is neither a buffer, an inverter nor a clock gate")
    raise CheckError(f"{module.name}: clock trace of {net} does not end")


def scan_flop_domains(top, mip, pins):
    """Count SDFH flops of both netlists by the top clock port that reaches CLK.

    A flop's CLK net is walked back through buffers, inverters, delay cells
    and clock gates (CLK to GCLK). In kiln_mip the walk continues from its
    clk port at the pin of the top's kiln_mip instance.
    """
    pins = dict(pins)
    pins[mip.name] = {name: way for name, (way, _) in mip.ports.items()}

    mip_instances = [inst for inst in top.instances if inst[0] == mip.name]
    if len(mip_instances) != 1:
        raise CheckError(f"{top.name}: expected one instance of {mip.name}, found {len(mip_instances)}")
    mip_connections = mip_instances[0][2]

    counts = {}
    top_drivers = _drivers(top, pins)
    mip_drivers = _drivers(mip, pins)
    for module, drivers in ((top, top_drivers), (mip, mip_drivers)):
        for cell, name, connections in module.instances:
            if not cell.startswith("SDFH"):
                continue
            port, inverted = _trace(net_name(connections["CLK"]), module, drivers, pins)
            if module is mip:
                if port not in mip_connections:
                    raise CheckError(f"{mip.name} port {port} is not connected in {top.name}")
                port, outer = _trace(net_name(mip_connections[port]), top, top_drivers, pins)
                inverted ^= outer
            if port not in TOP_CLOCKS:
                raise CheckError(f"scan flop {name} is clocked from port {port}")
            domain = ("~" if inverted else "") + port
            counts[domain] = counts.get(domain, 0) + 1
    return counts


def plain_flops(modules, pins):
    """Sequential cells other than scan flops and clock gates."""
    found = []
    for module in modules:
        for cell, name, _ in module.instances:
            if re.match(r"(DFF|DH|DL|ASYNC)", cell) and cell in pins:
                found.append(f"{module.name}/{name} ({cell})")
    return found


# ----------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------

def run_tool(command, log, timeout):
    """Run one tool with its output in log; returns seconds taken."""
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(part) for part in command], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"tool not found: {command[0]}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(str(command[0])).name} timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise CheckError(f"{Path(str(command[0])).name} exited with {result.returncode}, see {log}")
    return seconds


def compile_bench(work, top_module, bench, netlists, models, timeout):
    """Compile a testbench with the netlists and models; returns (image, seconds)."""
    image = Path(work) / f"{top_module}.vvp"
    log = Path(work) / f"{top_module}_compile.log"
    command = ["iverilog", "-g2005", "-o", image, "-s", top_module, bench, *netlists, *models]
    seconds = run_tool(command, log, timeout)
    for line in Path(log).read_text().splitlines():
        if line.strip() and not any(note.search(line) for note in KNOWN_COMPILER_NOTES):
            raise CheckError(f"iverilog: {line.strip()} (see {log})")
    return image, seconds


def simulate(work, image, plusargs, timeout):
    """Run a compiled image; returns (log lines, seconds)."""
    log = Path(work) / f"{Path(image).stem}_run.log"
    seconds = run_tool(["vvp", "-n", image, *plusargs], log, timeout)
    lines = Path(log).read_text().splitlines()
    for line in lines:
        if re.search(r"\berror\b", line, re.I):
            raise CheckError(f"vvp: {line.strip()} (see {log})")
    return lines, seconds


# ----------------------------------------------------------------
# Four-state runs with kiln_mip unknown
# ----------------------------------------------------------------

XPROP_BENCH = REPO / "tb/gate/kiln_xprop_tb.v"
XPROP_BENCH_TOP = "kiln_xprop_tb"
XPROP_STUB = REPO / "tb/gate/kiln_xprop_mip_stub.v"
XPROP_VECTORS = REPO / "tb/gate/kiln_xprop_vectors.sv"
MODEL = REPO / "tb/kiln_model.sv"
VECTOR_FILES = ("stream.txt", "records.txt", "registers.txt")
CLAMP_NAME = re.compile(r"^(.+)/bit_clamp\[(\d+)\]\.and_gate$")
SEQUENTIAL_PRIMITIVE = re.compile(r"\baltos_(dff|latch)\w*\s*(#\([^)]*\))?\s*\(\s*\w+\s*,\s*notifier\b")


def four_state_models(work, start):
    """Cell and 256x128 macro models for the four-state runs; returns their files.

    start is "0", "1" or "x", the initial state of every flip-flop and latch
    primitive.
    """
    cell_files = sorted((KIT_VERILOG / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if len(cell_files) != len(STDCELL_MODELS):
        raise CheckError(f"expected {len(STDCELL_MODELS)} ASAP7 RVT cell model files in "
                         f"{KIT_VERILOG / 'stdcell'}, found {len(cell_files)}")
    cells = "".join(path.read_text() for path in cell_files)

    # Icarus rejects ifnone on edge-sensitive paths. They only give delays,
    # and the run has none, so those lines are dropped.
    cells = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)[^\n]*\n", "", cells, flags=re.M)

    # Registers without reset start at a known state. Left unknown, they
    # keep X through reconvergent logic (Q and not Q) that the RTL resolves,
    # and that would hide the unknowns that come from kiln_mip.
    primitive_head = r"(primitive\s+altos_(?!\w*_err\b)\w+\s*\([^)]*\);\s*output\s+q;\s*reg\s+q;[^;]*;)(\s*table\b)"
    if start != "x":
        cells, primed = re.subn(primitive_head, lambda match: f"{match.group(1)}\n\tinitial q = 1'b{start};"
                                f"{match.group(2)}", cells)
        if primed == 0:
            raise CheckError("no flip-flop or latch primitive found in the cell models")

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
        raise CheckError("no altos_dff primitive found in the cell models")

    # Flip-flop outputs change 10 ps after the clock edge. Clock buffers and
    # clock gates have no delay here, so without it a flop on a deeper clock
    # branch could take the new value of the flop that drives it.
    cells, delayed = re.subn(r"^(\s*altos_dff(?:_r|_s|_sr_0|_sr_1)?)\s*\(", r"\1 #(0.01) (", cells, flags=re.M)
    if delayed == 0:
        raise CheckError("no flip-flop instance found in the cell models")

    work = Path(work)
    files = []
    for threshold in ("R", "L", "SL"):
        copy = work / f"asap7_cells_{threshold}.v"
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", cells))
        files.append(copy)

    # The kit's 256x128 model ORs a write into the old word. The copy
    # overwrites it, and leaves out the specify block, whose path syntax
    # Icarus does not read.
    ram_text = KIT_RAM_MODEL.read_text()
    ram_text, writes = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                               "mem[addr_in] <= wd_in;", ram_text)
    ram_text, blocks = re.subn(r"\n\s*specify\b.*?\bendspecify\b", "\n", ram_text, flags=re.S)
    if writes != 1 or blocks != 1:
        raise CheckError(f"{KIT_RAM_MODEL} is not the expected model (write lines {writes}, "
                         f"specify blocks {blocks})")
    ram_copy = work / KIT_RAM_MODEL.name
    ram_copy.write_text(ram_text)
    files.append(ram_copy)
    return files


def sequential_cells(model_files):
    """Names of the cells whose state sits in a primitive with a notifier input."""
    found = set()
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule", text, re.S | re.M):
            if SEQUENTIAL_PRIMITIVE.search(match.group(0)):
                found.add(match.group(1))
    if not found:
        raise CheckError("no sequential cell found in the models")
    return found


def output_bits(ports):
    """Output ports and widths of a module, from read_netlist's port table."""
    return [(name, width) for name, (way, width) in ports.items() if way == "output"]


def stub_ports():
    """Ports of the kiln_mip stub as a read_netlist port table."""
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", XPROP_STUB.read_text(),
                             flags=re.M):
        width = 1 if match.group(2) is None else abs(int(match.group(3)) - int(match.group(4))) + 1
        ports[match.group(5)] = (match.group(1), width)
    if not ports:
        raise CheckError(f"no ports found in {XPROP_STUB}")
    return ports


def netlist_clamps(top):
    """Clamp cells of the top's netlist module, as (group, bit, instance name)."""
    clamps = []
    for cell, name, _ in top.instances:
        match = CLAMP_NAME.match(name)
        if match:
            if not cell.startswith("AND2x2_ASAP7_75t_"):
                raise CheckError(f"clamp {name} is a {cell}")
            clamps.append((match.group(1), int(match.group(2)), name))
    return sorted(clamps)


def write_clamp_monitor(path, clamps, source, reference):
    """The bench's include of clamp outputs; reference gives the path of one clamp output."""
    lines = [f"localparam integer CLAMP_BITS = {len(clamps)};", "", "wire [CLAMP_BITS-1:0] clamp_q;", ""]
    for index, clamp in enumerate(clamps):
        lines.append(f"assign clamp_q[{index}] = {reference(clamp)};")
    lines += ["", "task show_clamp;", "  input integer index;", "  begin", "    case (index)"]
    for index, (group, bit, _) in enumerate(clamps):
        lines.append(f'      {index}: $display("    %0s", "{group}/bit_clamp[{bit}]");')
    lines += ["    endcase", "  end", "endtask", ""]
    Path(path).write_text(f"// Generated by scripts/{source} from the linked design\n" + "\n".join(lines))


def build_vectors(work, run, seed, timeout):
    """Vectors of one run from the reference model; returns their folder."""
    work = Path(work)
    folder = work / f"vectors_{run}"
    folder.mkdir(parents=True, exist_ok=True)
    for name in VECTOR_FILES:
        (folder / name).unlink(missing_ok=True)
    for path in (MODEL, XPROP_VECTORS):
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    run_tool(["verilator", "--binary", "-j", "2", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "--top-module", "kiln_xprop_vectors", "-Mdir", work / "vectors_obj", MODEL, XPROP_VECTORS],
             work / "vectors_build.log", timeout)
    run_tool([work / "vectors_obj/Vkiln_xprop_vectors", f"+out={folder}", f"+run={run}", f"+seed={seed}"],
             work / f"vectors_{run}.log", timeout)
    for name in VECTOR_FILES:
        if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
            raise CheckError(f"vector file {name} of run {run} was not written")
    return folder


def judge_xprop_log(lines, vectors):
    """Failures of a run of the four-state bench, and the records that it compared."""
    failures = []
    text = [line for line in lines if line.strip()]

    # Verilator adds its own report after $finish, each line led by "- "
    while text and text[-1].startswith("- "):
        text.pop()
    if not text or text[-1].strip() != "XPROP PASS":
        failures.append("the bench did not end with XPROP PASS")
    failures += [line.strip() for line in text if line.startswith("ERROR")][:20]

    # Every vector line must have been read and used
    beats = len((Path(vectors) / "stream.txt").read_text().splitlines())
    records = len((Path(vectors) / "records.txt").read_text().splitlines())
    counts = [re.fullmatch(r"cycles \d+, beats (\d+) of (\d+), records (\d+) of (\d+), clamp bits \d+", line)
              for line in text]
    counts = [match for match in counts if match]
    compared = [re.fullmatch(r"records compared (\d+), matching (\d+)", line) for line in text]
    compared = [match for match in compared if match]
    if len(counts) != 1 or [int(value) for value in counts[0].groups()] != [beats, beats, records, records]:
        failures.append(f"the run did not use all {beats} beats and {records} records")
    if len(compared) != 1:
        failures.append("no count of compared records")
        return failures, 0, 0
    return failures, int(compared[0].group(1)), int(compared[0].group(2))


def corrupt_record(vectors, index):
    """Flips bit 20, the cost's lowest bit, of one expected record; returns the new record."""
    record_file = Path(vectors) / "records.txt"
    records = record_file.read_text().splitlines()
    if not 0 <= index < len(records):
        raise CheckError(f"record {index} is outside the {len(records)} records")
    records[index] = f"{int(records[index], 16) ^ (1 << 20):016x}"
    record_file.write_text("\n".join(records) + "\n")
    return records[index]
