# ============================================================================
# gate_sim.py
# Icarus runs of gate-level netlists on kit models
# ============================================================================

import glob
import os
import re
import subprocess
import time

FLAVOURS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                  "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")
SRAM_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "macros", "*.v")

# The kit flops switch in zero time, as do the buffers of a clock tree, so a
# flop behind a deeper clock branch would take the new value of its neighbour.
# Each flop and latch output is given one time step (10 ps) to avoid that race.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.MULTILINE)

# The timing section of a model only feeds its specify block, which Icarus
# does not time, yet its condition gates are evaluated at every input event.
# It is dropped, and the function section then takes the inputs themselves
# in place of the delayed copies that the timing checks would drive.
TIMING_SECTION = re.compile(r"^\s*// Timing\n.*?endspecify\n", re.MULTILINE | re.DOTALL)
DELAYED_WIRES = re.compile(r"^\s*wire delayed_\w+(?:, delayed_\w+)*;\n", re.MULTILINE)
MODULE = re.compile(r"^module .*?^endmodule", re.MULTILINE | re.DOTALL)


def function_only(module):
    header = module.split("// Function")[0]
    delayed = set(re.findall(r"\bdelayed_(\w+)", header))
    module = TIMING_SECTION.sub("", module, count=1)
    module = DELAYED_WIRES.sub("", module, count=1)
    for name in delayed:
        module = re.sub(rf"\bdelayed_{name}\b", name, module)
    return module


class SimulationError(Exception):
    pass


class Report:
    """Lines printed and kept in report.txt of the run folder."""

    def __init__(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.path = os.path.join(folder, "report.txt")
        open(self.path, "w").close()

    def line(self, text):
        print(text, flush=True)
        with open(self.path, "a") as report:
            report.write(text + "\n")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def kit_model_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def prepare_models(folder):
    """Writes one copy of the RVT models per threshold flavour and returns every model file."""
    sources = sorted(glob.glob(os.path.join(kit_model_folder(), "*RVT_TT*.v")))
    if not sources:
        raise SimulationError(f"no RVT cell models under {kit_model_folder()}")
    os.makedirs(folder, exist_ok=True)

    files = []
    for flavour in FLAVOURS:
        path = os.path.join(folder, f"cells_{flavour}.v")
        with open(path, "w") as output:
            for source in sources:
                with open(source) as model:
                    text = model.read()
                text = MODULE.sub(lambda match: function_only(match.group(0)), text)
                text = FLOP_OUTPUT.sub(r"\1buf #0.01 (\2, ", text)
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
                output.write("\n")
        files.append(path)

    physical = os.path.join(folder, "physical_cells.v")
    with open(physical, "w") as output:
        for flavour in FLAVOURS:
            for cell in PHYSICAL_CELLS:
                output.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    files.append(physical)

    sram_models = sorted(glob.glob(SRAM_MODELS))
    if not sram_models:
        raise SimulationError(f"no SRAM models match {SRAM_MODELS}")
    return files + sram_models


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")


def read_ports(netlist, module):
    """Returns [(direction, name, width)] of a module in a netlist."""
    if not os.path.isfile(netlist):
        raise SimulationError(f"netlist {netlist} does not exist")
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = PORT_LINE.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports.append((direction, name, width))
    if not inside:
        raise SimulationError(f"module {module} not found in {netlist}")
    if not ports:
        raise SimulationError(f"module {module} in {netlist} has no ports")
    return ports


def top_module(netlist):
    """The one module of a netlist that no other module of it instantiates."""
    if not os.path.isfile(netlist):
        raise SimulationError(f"netlist {netlist} does not exist")
    with open(netlist) as text:
        source = text.read()
    modules = re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", source, re.MULTILINE)
    used = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\(", source, re.MULTILINE))
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise SimulationError(f"{netlist} holds {len(tops)} top modules, expected one")
    return tops[0]


def escaped(name):
    """An instance name from a database or netlist as a Verilog escaped identifier."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"\\(.)", r"\1", name)
    return f"\\{name} "


# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

def run_icarus(folder, bench, top, sources, timeout, arguments=()):
    """Compiles and runs a bench, and returns its printout and the run time."""
    folder = os.path.abspath(folder)
    compiled = os.path.join(folder, "bench.vvp")
    compile_log = os.path.join(folder, "compile.log")
    command = ["iverilog", "-g2012", "-s", top, "-o", compiled, bench, *sources]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"iverilog timed out after {timeout} s")
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry" not in line]
        raise SimulationError(f"iverilog exit {result.returncode}: " + " | ".join(errors[:5]))

    remaining = max(1, timeout - (time.time() - started))
    run_log = os.path.join(folder, "run.log")
    try:
        result = subprocess.run(["vvp", "-n", compiled, *arguments], capture_output=True, text=True,
                                timeout=remaining, cwd=folder)
    except subprocess.TimeoutExpired as expired:
        with open(run_log, "w") as log:
            log.write(expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or ""))
        raise SimulationError(f"simulation timed out after {timeout} s")
    with open(run_log, "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SimulationError(f"vvp exit {result.returncode}: " + " | ".join(result.stderr.splitlines()[:5]))
    return result.stdout, time.time() - started
