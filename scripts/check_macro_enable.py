# Macro enables in the bench's runs and in the core's final netlist:
# python3 scripts/check_macro_enable.py --netlist CORE_FINAL.v --out DIR
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

MACROS = ["g_sched[0].sched_ram", "g_sched[1].sched_ram", "g_sched[2].sched_ram", "g_sched[3].sched_ram",
          "crossbar_ram", "target_ram"]
ENABLE_PINS = {"fakeram7_256x256": ["ce_in"], "fakeram7_256x32": ["ce_in"], "fakeregfile_64x64": ["ren_in", "wen_in"]}
MONITOR = "tests/macro_enable/nsc_macro_enable_monitor.sv"
RUN_SECONDS = 600

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the core's final netlist, flat")
parser.add_argument("--out", required=True)
parser.add_argument("--runs", nargs="*", help="bench runs by name; default every run in design.json")
parser.add_argument("--threads", type=int, default=3)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
failures = []


def fail_now(reason):
    print(f"MACRO_ENABLE FAIL {reason}")
    sys.exit(1)


if not os.path.isfile(arguments.netlist):
    fail_now(f"{arguments.netlist} is missing")

# BUILD
design = json.load(open("design.json"))
bench = design["bench"]
runs = arguments.runs or [re.sub(r"^\+test=", "", arg) for arg in bench["plusargs"]]
cells = f"{arguments.out}/cells.v"
result = subprocess.run(["python3", "scripts/cell_models.py", cells], capture_output=True, text=True)
if result.returncode:
    fail_now(f"cell models: {result.stderr.strip()}")

# The monitor is bound into nsc_core from its own file, so the bench stays as it is.
objects = f"{arguments.out}/obj"
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", objects,
           "--top-module", bench["top"], "-o", "bench", "-j", str(arguments.threads), "-Itb", "-Irtl",
           cells, *sorted(f"rtl/macros/{name}" for name in os.listdir("rtl/macros")),
           *design["files"], *bench["files"], MONITOR]
with open(f"{arguments.out}/build.log", "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        fail_now(f"the bench does not build, see {arguments.out}/build.log")


# RUNS
def simulate(run):
    plusargs = [f"+test={run}", "+period_ns=0.909"]
    if run == "idle":
        plusargs.append("+macro_enable_trace")
    log = f"{arguments.out}/{run}.log"
    try:
        with open(log, "w") as output:
            code = subprocess.run([f"{objects}/bench", *plusargs], stdout=output, stderr=subprocess.STDOUT,
                                  timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return run, None, f"timed out after {RUN_SECONDS} s"
    return run, open(log).read(), None if code == 0 else f"exit code {code}"


with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
    results = list(pool.map(simulate, runs))

# A read that a reset cuts off is shown apart and not judged, since the reset discards the pipeline.
print(f"{'run':<14} {'macro':<22} {'enabled':>8} {'reads':>7} {'writes':>7} {'unused':>7} {'empty':>6} {'reset':>6}")
for run, text, problem in results:
    if text is None or problem:
        failures.append(f"{run} {problem}")
        continue
    if "BENCH PASS" not in text:
        bench_fail = re.search(r"^BENCH FAIL.*$", text, re.M)
        failures.append(f"{run} did not pass the bench ({bench_fail[0] if bench_fail else 'no verdict'})")
    summary = {match[1]: dict(zip(match[2].split()[::2], map(int, match[2].split()[1::2])))
               for match in re.finditer(r"^MACRO_ENABLE SUMMARY (\S+) (.*)$", text, re.M)}
    if sorted(summary) != sorted(MACROS):
        failures.append(f"{run} reports macros {sorted(summary)}")
        continue
    for macro in MACROS:
        counts = summary[macro]
        print(f"{run:<14} {macro:<22} {counts['enabled']:>8} {counts['reads']:>7} {counts['writes']:>7} "
              f"{counts['unused_reads']:>7} {counts['empty_writes']:>6} {counts['reset_reads']:>6}")
        if counts["unused_reads"] or counts["empty_writes"]:
            failures.append(f"{run} {macro} enabled for {counts['unused_reads']} reads whose data nothing takes "
                            f"and {counts['empty_writes']} writes under an empty mask")
        if counts["enabled"] != counts["reads"] + counts["writes"] and macro in ("crossbar_ram", "target_ram"):
            failures.append(f"{run} {macro} enabled in {counts['enabled']} cycles, with {counts['reads']} reads "
                            f"and {counts['writes']} writes")

    # Idle window: the bench's own marks bound the cycles with no spike and no tick pending.
    if run == "idle":
        window = {key: int(value) for key, value in re.findall(r"^FIGURE idle_(start|end)_ns (\d+)", text, re.M)}
        if sorted(window) != ["end", "start"]:
            failures.append("idle gives no window")
            continue
        inside = [(macro, float(time)) for macro, time in re.findall(r"^MACRO_ENABLE CYCLE (\S+) ([\d.]+)", text, re.M)
                  if window["start"] <= float(time) <= window["end"]]
        print(f"idle window {window['start']} to {window['end']} ns: {len(inside)} enabled macro cycles")
        if inside:
            failures.append(f"idle window has {len(inside)} enabled macro cycles, first {inside[0][0]} at {inside[0][1]} ns")

# NETLIST
# A macro enable on a literal, on a tie cell or on a net that nothing drives is constant.
text = open(arguments.netlist).read()
instances = [(match[1], match[2], dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3])))
             for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
             if match[1] not in ("module", "input", "output", "wire", "assign", "inout")]
inputs = set()
for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
    if match[1]:
        inputs.update(f"{match[3]}[{bit}]" for bit in range(int(match[2]), int(match[1]) + 1))
    else:
        inputs.add(match[3])
drivers = {}
for cell, name, pins in instances:
    for pin, net in pins.items():
        if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"):
            drivers.setdefault(net, []).append(cell)
macros = [(cell, name, pins) for cell, name, pins in instances if cell in ENABLE_PINS]
if len(macros) != len(MACROS):
    failures.append(f"the netlist holds {len(macros)} SRAM macros, not {len(MACROS)}")
tied = []
for cell, name, pins in macros:
    for pin in ENABLE_PINS[cell]:
        net = pins.get(pin, "")
        if re.fullmatch(r"\d*'[bh][01]+|", net) or net in ("1'b0", "1'b1"):
            tied.append(f"{name}/{pin} on {net or 'nothing'}")
        elif net in inputs:
            continue
        elif not drivers.get(net) or all(driver.startswith(("TIEHI", "TIELO")) for driver in drivers[net]):
            tied.append(f"{name}/{pin} on {net}, driven by {drivers.get(net) or 'nothing'}")
print(f"netlist: {len(macros)} macros, {sum(len(ENABLE_PINS[cell]) for cell, _, _ in macros)} enable pins, {len(tied)} constant")
if tied:
    failures.append(f"constant macro enables: {', '.join(tied[:4])}")

for failure in failures:
    print(f"failed: {failure}")
verdict = "FAIL" if failures else "PASS"
print(f"MACRO_ENABLE {verdict} {len(runs)} runs, {len(failures)} failures, "
      f"{len(tied)} of {sum(len(ENABLE_PINS[cell]) for cell, _, _ in macros)} macro enable pins constant in the netlist")
sys.exit(1 if failures else 0)
