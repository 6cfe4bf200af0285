# ----------------------------------------------------------------
# gate_sim.py  Netlist reading and Icarus runs for gate checks
# ----------------------------------------------------------------

import os
import re
import subprocess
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
