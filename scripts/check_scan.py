# Scan shift through every chain of a level's netlist:
#   python3 scripts/check_scan.py nsc_tile OUT_DIR TILE.v
#   python3 scripts/check_scan.py nsc_core OUT_DIR CORE.v TILE.v
# The netlist's chains are traced from each scan input through the SI pins, and through the tiles'
# own chains at the core, and a shift simulation in Icarus must show exactly that many flops
# between each scan input and its output.
import collections
import re
import subprocess
import sys

level, out, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
chain_count = {"nsc_tile": 2, "nsc_core": 17}[level]
subprocess.run(["mkdir", "-p", out], check=True)


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        instances[name] = (cell, pins)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    return instances, loads


# TRACE
# From each scan input, follow SI pins. Between two stages the path may pass hold and repair
# buffers or inverters (a dozen hold buffers after a tile), so the next stage is searched
# breadth-first through those cells only, up to 64 deep. At
# the core a tile's scan input counts as that tile's whole chain, and the trace goes on from the
# matching scan output.
def next_stage(instances, loads, net):
    frontier = [net]
    visited = set(frontier)
    for _ in range(64):
        for wire in frontier:
            for name, cell, pin in loads[wire]:
                if pin == "SI" or (cell == "nsc_tile" and pin.startswith("scan_in[")):
                    return name, pin, None
        ends = [wire for wire in frontier if wire.startswith("scan_out[")]
        if ends:
            return None, None, ends[0]
        following = []
        for wire in frontier:
            for name, cell, pin in loads[wire]:
                if pin == "A" and cell.startswith(("BUF", "INV", "HB")):
                    output = instances[name][1].get("Y")
                    if output and output not in visited:
                        visited.add(output)
                        following.append(output)
        frontier = following
    return None, None, None


def trace(instances, loads, chains, tile_chains):
    failed = False
    expected = {}
    on_chain = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        count = 0
        end = None
        while True:
            stage, pin, end = next_stage(instances, loads, net)
            if stage is None or (stage, pin) in on_chain:
                break
            on_chain.add((stage, pin))
            cell, pins = instances[stage]
            if cell == "nsc_tile":
                half = int(pin[len("scan_in["):-1])
                count += tile_chains[half]
                net = pins.get(f"scan_out[{half}]")
            else:
                count += 1
                net = pins.get("QN") or pins.get("Q")
        expected[chain] = count
        print(f"netlist chain {chain}: {count} flops from scan_in[{chain}], ends at {end or net}")
        if end != f"scan_out[{chain}]":
            print(f"FAIL chain {chain} does not reach scan_out[{chain}]")
            failed = True
    flops = [name for name, (cell, _) in instances.items() if cell.startswith("SDF")]
    missing = [name for name in flops if (name, "SI") not in on_chain]
    if missing:
        print(f"FAIL {len(missing)} of {len(flops)} scan flops are on no chain, e.g. {missing[:3]}")
        failed = True
    tiles = [name for name, (cell, _) in instances.items() if cell == "nsc_tile"]
    for name in tiles:
        for half in range(2):
            if (name, f"scan_in[{half}]") not in on_chain:
                print(f"FAIL chain {half} of {name} is on no core chain")
                failed = True
    for chain, count in expected.items():
        if count > 2000:
            print(f"FAIL chain {chain} holds {count} flops, over 2000")
            failed = True
    return expected, failed


tile_chains = None
if level == "nsc_core":
    print("tile netlist:")
    tile_chains, failed = trace(*read_netlist(netlists[1]), 2, None)
    print("core netlist:")
else:
    failed = False
expected, level_failed = trace(*read_netlist(netlists[0]), chain_count, tile_chains)
failed = failed or level_failed

# SHIFT SIMULATION
models = f"{out}/models.v"
subprocess.run(["python3", "scripts/cell_models.py", models], check=True)
sources = [models, *netlists]
if level == "nsc_core":
    sources += ["rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeram7_256x256.sv", "rtl/macros/fakeram7_256x32.sv"]
build = subprocess.run(["iverilog", "-g2012", "-o", f"{out}/scan_sim", "-s", f"{level}_scan_tb", *sources,
                        f"tests/scan/{level}_scan_tb.sv"], capture_output=True, text=True)
if build.returncode:
    print(build.stdout + build.stderr)
    sys.exit("FAIL scan: the shift simulation does not build")
# The core's shift takes about 48 minutes alone in Icarus, and longer beside the sign-off runs, so
# the time-out is two hours. A time-out stops the check with an error, which fails it.
run = subprocess.run(["vvp", "-n", f"{out}/scan_sim"], capture_output=True, text=True, timeout=7200)
open(f"{out}/scan_sim.log", "w").write(run.stdout + run.stderr)
for chain in range(chain_count):
    found = re.search(rf"SCAN chain {chain}: (\d+) flops", run.stdout)
    if not found:
        print(f"FAIL chain {chain}: the simulation shows no shift path")
        failed = True
    elif int(found[1]) != expected[chain]:
        print(f"FAIL chain {chain}: the simulation shifts through {found[1]} flops, the netlist holds {expected[chain]}")
        failed = True
    else:
        print(f"PASS chain {chain}: {found[1]} flops shift from scan_in[{chain}] to scan_out[{chain}]")
print("SCAN FAIL" if failed else "SCAN PASS")
sys.exit(1 if failed else 0)
