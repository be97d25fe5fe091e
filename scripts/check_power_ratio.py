# Idle and 10% standard-cell power as shares of full load, from the bench's activity on the final netlists:
# python3 scripts/check_power_ratio.py --core CORE_SIGNOFF_DIR --tile TILE_SIGNOFF_DIR --out DIR
import argparse
import glob
import gzip
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

LIMITS = {"idle": 15.0, "load10": 30.0}
RUNS = ["idle", "load10", "workload"]
CORNER = "TT"
SCOPE = "nsc_power_harness/bench/dut"
HARNESS = "tests/power/nsc_power_harness.sv"
SIM_SECONDS = 1800
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

parser = argparse.ArgumentParser()
parser.add_argument("--core", required=True, help="sign-off's folder of nsc_core, with layout/final.v and parasitics/")
parser.add_argument("--tile", required=True, help="sign-off's folder of nsc_tile")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=3)
arguments = parser.parse_args()
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)
started = time.time()


def fail(reason):
    print(f"POWER_RATIO FAIL {reason}")
    sys.exit(1)


def step(message):
    print(f"[{time.time() - started:6.0f} s] {message}", flush=True)


netlists = {level: f"{folder}/layout/final.v" for level, folder in (("core", arguments.core), ("tile", arguments.tile))}
spefs = {level: f"{folder}/parasitics/{CORNER}.spef" for level, folder in (("core", arguments.core), ("tile", arguments.tile))}
for path in [*netlists.values(), *spefs.values()]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# CELL MODELS
# Each combinational cell is one assignment of its Liberty function, which keeps the simulation
# small. The sequential cells get models with nonblocking updates, since zero-delay primitives
# would race from one flop to the next, and the gated clocks then behave as in the RTL.
SEQUENTIAL = {
    "SDFH": "module {name} (output logic QN, input logic D, SE, SI, CLK);\n"
            "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n",
    "SDFL": "module {name} (output logic QN, input logic D, SE, SI, CLK);\n"
            "  always @(negedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n",
    "DFFHQN": "module {name} (output logic QN, input logic D, CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n",
    "DFFLQN": "module {name} (output logic QN, input logic D, CLK);\n  always @(negedge CLK) QN <= ~D;\nendmodule\n",
    "DFFHQx": "module {name} (output logic Q, input logic D, CLK);\n  always @(posedge CLK) Q <= D;\nendmodule\n",
    "ICG": "module {name} (output logic GCLK, input logic ENA, SE, CLK);\n  logic open;\n"
           "  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n",
}
library = {}
for path in sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{CORNER}_nldm_2*.lib*")):
    if not re.search(rf"_(R|L|SL)VT_{CORNER}_nldm_2\d+\.lib", path) or "250407" in path:
        continue
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    for block in re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]:
        name = block[:block.index(")")].strip().strip('"')
        pins = []
        pin = None
        for match in re.finditer(r'^\s*(?:pin\s*\(\s*"?(\w+)|direction\s*:\s*(\w+)|function\s*:\s*"([^"]*)")', block, re.M):
            if match[1]:
                pin = [match[1], None, None]
                pins.append(pin)
            elif pin is not None and match[2]:
                pin[1] = match[2]
            elif pin is not None and match[3] is not None and pin[2] is None:
                pin[2] = match[3].strip()
        sequential = bool(re.search(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", block, re.M))
        library[name] = (pins, sequential)
used = set()
for path in netlists.values():
    used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", open(path).read(), re.M))
used.add("ICGx1_ASAP7_75t_R")
models = ["`timescale 1ns/1ps\n"]
for name in sorted(used):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        models.append(f"module {name} ();\nendmodule\n")
        continue
    if name not in library:
        fail(f"no Liberty cell {name} at {CORNER}")
    pins, sequential = library[name]
    if sequential:
        kind = next((prefix for prefix in SEQUENTIAL if base.startswith(prefix)), None)
        if kind is None:
            fail(f"no model of the sequential cell {name}")
        models.append(SEQUENTIAL[kind].format(name=name))
        continue
    ports = ", ".join(f"{'output' if direction == 'output' else 'input'} logic {pin}" for pin, direction, _ in pins)
    lines = [f"module {name} ({ports});"]
    for pin, direction, function in pins:
        if direction != "output":
            continue
        if not function:
            fail(f"{name}/{pin} has no function")
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  assign {pin} = {expression};")
    models.append("\n".join(lines) + "\nendmodule\n")
open(f"{out}/cells.v", "w").write("\n".join(models))
macros = sorted(f"rtl/macros/{name}" for name in os.listdir("rtl/macros"))
design = json.load(open("design.json"))
bench = design["bench"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", str(arguments.threads), "-Itb"]


def build(name, command):
    with open(f"{out}/{name}.build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the {name} simulation does not build, see {out}/{name}.build.log")


def simulate(binary, run, plusargs=()):
    log = f"{out}/{run}.{os.path.basename(binary)}.log"
    try:
        with open(log, "w") as output:
            subprocess.run([binary, f"+test={run}", "+period_ns=0.909", *plusargs], stdout=output,
                           stderr=subprocess.STDOUT, timeout=SIM_SECONDS)
    except subprocess.TimeoutExpired:
        return f"TIMEOUT after {SIM_SECONDS} s"
    return open(log).read()


# WINDOWS
# The bench marks each run's window. The RTL run finds the marks, and the gate-level run must
# reach the same marks before it writes activity.
step("RTL bench for the windows")
build("rtl", [*VERILATOR, "--Mdir", f"{out}/rtl", "--top-module", bench["top"], "-o", "rtl", f"{out}/cells.v",
              *macros, *design["files"], *bench["files"]])
windows = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
    texts = dict(zip(RUNS, pool.map(lambda run: simulate(f"{out}/rtl/rtl", run), RUNS)))
for run, text in texts.items():
    marks = dict(re.findall(rf"^FIGURE {run}_(start|end)_ns (\d+)", text, re.M))
    if sorted(marks) != ["end", "start"]:
        bench_fail = re.search(r"^BENCH FAIL.*$", text, re.M)
        fail(f"the RTL run {run} gives no window ({bench_fail[0] if bench_fail else 'no marks'})")
    windows[run] = (int(marks["start"]), int(marks["end"]))
    step(f"{run} window {windows[run][0]} to {windows[run][1]} ns, {windows[run][1] - windows[run][0]} ns "
         f"or {round((windows[run][1] - windows[run][0]) / 0.909)} core cycles")

# GATE-LEVEL ACTIVITY
# Only the nets of the two netlists and the bench's own signals are traced. Tracing off in the
# bench's file would drop the whole core below it, and most net names begin with an underscore,
# which Verilator leaves out unless told. The tile stays one module, so that its code is generated
# once for its eight copies.
step("gate-level bench")
open(f"{out}/gates.vlt", "w").write("`verilator_config\n" + 'no_inline -module "nsc_tile"\n' + "".join(
    f'tracing_off -file "*{os.path.basename(path)}"\n' for path in [f"{out}/cells.v", *macros]))
build("gates", [*VERILATOR, "--trace-saif", "--trace-underscore", "--Mdir", f"{out}/gates", "--top-module",
                "nsc_power_harness", "-o", "gates",
                f"{out}/gates.vlt", f"{out}/cells.v", *macros, netlists["tile"], netlists["core"], *bench["files"], HARNESS])


def activity(run):
    start, end = windows[run]
    return simulate(f"{out}/gates/gates", run, [f"+power_from_ns={start}", f"+power_to_ns={end}",
                                                 f"+power_saif={out}/{run}.saif"])


with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
    texts = dict(zip(RUNS, pool.map(activity, RUNS)))
for run, text in texts.items():
    start = re.search(rf"^FIGURE {run}_start_ns (\d+)", text, re.M)
    bench_fail = re.search(r"^BENCH FAIL.*$", text, re.M)
    if bench_fail:
        fail(f"the gate-level run {run} fails the bench: {bench_fail[0]}")
    if not start or int(start[1]) != windows[run][0]:
        fail(f"the gate-level run {run} marks its window at {start[1] if start else 'no time'}, the RTL at {windows[run][0]} ns")
    if not re.search(r"^POWER_WINDOW end", text, re.M) or not os.path.isfile(f"{out}/{run}.saif"):
        fail(f"the gate-level run {run} wrote no activity")
step("activity written")


# PIN ACTIVITY
# The timer reads SAIF only where no name holds a slash, and the core's flat names do. So each
# traced net is written out as the activity of the cell output that drives it, in transitions
# per second, and the timer carries it to the loads. Clock pins are written too, because the
# timer would otherwise run every register and gate at the full clock rate, stopped or not.
def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def instances(path):
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", open(path).read(), re.M | re.S):
        if match[1] in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", match[3])}
        found.append((match[1], unescape(match[2]), pins))
    return found


def traced(path, scopes):
    """Transition counts and low and high times in seconds of the nets in the named scopes of a SAIF file."""
    nets = {scope: {} for scope in scopes}
    stack = []
    unit = None
    for line in open(path):
        line = line.strip()
        if line.startswith("(TIMESCALE"):
            number, scale = re.match(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", line).groups()
            unit = int(number) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[scale]
        elif line.startswith("(INSTANCE "):
            stack.append(line[len("(INSTANCE "):].strip())
        elif line == "(NET" or line.startswith("(SAIFILE"):
            stack.append(None)
        elif line == ")":
            if stack:
                stack.pop()
        elif line.startswith("(") and "(TC " in line:
            scope = "/".join(name for name in stack if name is not None)
            if scope in nets:
                name = line[1:line.index(" ")].replace("\\", "")
                fields = dict(re.findall(r"\((T\w) (\d+)\)", line))
                nets[scope][name] = (int(fields["TC"]), int(fields["T0"]) * unit, int(fields["T1"]) * unit)
    if unit is None:
        fail(f"{path} gives no time scale")
    return nets


OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
cells = {level: [(cell, name, pins) for cell, name, pins in instances(netlists[level]) if cell in used]
         for level in netlists}
tiles = [name for cell, name, _ in instances(netlists["core"]) if cell == "nsc_tile"]
if len(tiles) != 8:
    fail(f"the core netlist holds {len(tiles)} tiles")
scopes = {SCOPE: ("", "core"), **{f"{SCOPE}/{tile}": (f"{tile}/", "tile") for tile in tiles}}
coverage = {}
for run in RUNS:
    start, end = windows[run]
    seconds = (end - start) * 1e-9
    nets = traced(f"{out}/{run}.saif", scopes)
    written = 0
    missing = []
    with open(f"{out}/{run}.activity", "w") as listing:
        for scope, (prefix, level) in scopes.items():
            for cell, name, pins in cells[level]:
                for pin, net in pins.items():
                    if pin not in OUTPUTS and pin != "CLK" or not net:
                        continue
                    if net not in nets[scope]:
                        missing.append(f"{prefix}{name}/{pin}")
                        continue
                    count, low, high = nets[scope][net]
                    # The trace takes every net as low before the window, so a net that is high at
                    # its start gains one transition, and its low time includes all before it.
                    duty = min(high / seconds, 1.0)
                    if count == 1 and duty == 1.0:
                        count = 0
                    listing.write(f"{prefix}{name}/{pin} {count / seconds:.6g} {duty:.4f}\n")
                    written += 1
    coverage[run] = (written, len(missing))
    step(f"{run}: {written} cell outputs and clock pins with activity, {len(missing)} with no traced net {missing[:3]}")
    if len(missing) > 0.01 * (written + len(missing)):
        fail(f"{run}: {len(missing)} of {written + len(missing)} cell outputs and clock pins have no traced net")

# POWER
step(f"power at {CORNER}")
environment = dict(os.environ, NSC_ROOT=os.getcwd(), FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   FLAT_CORNER=CORNER, FLAT_MODE="func", FLAT_SDC="constraints/nsc_core_func.sdc",
                   FLAT_CORE_NETLIST=netlists["core"], FLAT_TILE_NETLIST=netlists["tile"],
                   FLAT_CORE_SPEF=spefs["core"], FLAT_TILE_SPEF=spefs["tile"],
                   POWER_OUT=out, POWER_RUNS=" ".join(RUNS), POWER_SCOPE=SCOPE)
with open(f"{out}/power.log", "w") as log:
    subprocess.run(["sta", "-no_init", "-threads", "1", "-exit", "tests/power/nsc_power.tcl"], stdout=log,
                   stderr=subprocess.STDOUT, env=environment, timeout=SIM_SECONDS)
text = open(f"{out}/power.log").read()
for line in re.findall(r"^FLAT SDC .*$", text, re.M):
    print(line)
error = re.search(r"^(FLAT ERROR|Error).*$", text, re.M)
if error:
    fail(f"power session: {error[0]}")


# The macros' own Liberty power is left out. Their instance report is read by pattern, since the
# timer writes escaped names that are not valid JSON.
figures = {}
for run in RUNS:
    if not re.search(rf"^POWER {run} done", text, re.M):
        fail(f"no power for {run}, see {out}/power.log")
    annotated = re.search(rf"^POWER {run} annotated (\d+) of (\d+)", text, re.M)
    if not annotated or annotated[1] != annotated[2]:
        fail(f"the timer found {annotated[1] if annotated else 'no'} of {coverage[run][0]} pins of {run}")
    groups = json.load(open(f"{out}/{run}.design.json"))
    total = groups["Total"]["total"]
    macro = sum(float(value) for value in re.findall(r'"total":\s*([-+\d.eE]+)', open(f"{out}/{run}.macros.json").read()))
    if abs(macro - groups["Macro"]["total"]) > 0.01 * max(macro, 1e-9):
        fail(f"{run}: the six macros draw {1e3 * macro:.3f} mW, the macro group {1e3 * groups['Macro']['total']:.3f} mW")
    figures[run] = 1e3 * (total - macro)
    print(f"{run:<9} {windows[run][1] - windows[run][0]:>5} ns  " + "  ".join(
        f"{group.lower()} {1e3 * groups[group]['total']:.3f}" for group in ("Sequential", "Combinational", "Clock")) +
        f"  macros {1e3 * macro:.3f}  standard cells {figures[run]:.3f} mW")

if figures["workload"] <= 0:
    fail("full-load power is not positive")
shares = {run: 100.0 * figures[run] / figures["workload"] for run in LIMITS}
over = [run for run in LIMITS if shares[run] > LIMITS[run]]
verdict = "FAIL" if over else "PASS"
print(f"POWER_RATIO {verdict} idle {figures['idle']:.3f} mW = {shares['idle']:.1f}% (limit {LIMITS['idle']:.0f}%), "
      f"load10 {figures['load10']:.3f} mW = {shares['load10']:.1f}% (limit {LIMITS['load10']:.0f}%), "
      f"full load {figures['workload']:.3f} mW, standard cells at {CORNER}")
sys.exit(1 if over else 0)
