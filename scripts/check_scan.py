# Scan shift through every chain of a level's netlist: python3 scripts/check_scan.py NETLIST.v OUT_DIR
# The netlist's chains are traced from each scan input through the SI pins, and a shift simulation
# in Icarus must show exactly that many flops between each scan input and its output.
import collections
import re
import subprocess
import sys

netlist, out = sys.argv[1], sys.argv[2]
subprocess.run(["mkdir", "-p", out], check=True)
text = open(netlist).read()

# INSTANCES AND NETS
instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    instances[name] = (cell, {pin: net.strip() for pin, net in pins.items()})
loads = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        loads[net].append((name, cell, pin))
flops = [name for name, (cell, _) in instances.items() if cell.startswith("SDF")]

# TRACE
# From each scan input, follow SI pins. Between two stages the path may pass hold and repair
# buffers or inverters, so the next SI is searched breadth-first through those cells only.
def next_stage(net):
    frontier = [net]
    visited = set(frontier)
    for _ in range(8):
        found = [name for wire in frontier for name, cell, pin in loads[wire] if pin == "SI"]
        if found:
            return found[0], None
        ends = [wire for wire in frontier if wire.startswith("scan_out[")]
        if ends:
            return None, ends[0]
        following = []
        for wire in frontier:
            for name, cell, pin in loads[wire]:
                if pin == "A" and cell.startswith(("BUF", "INV", "HB")):
                    output = instances[name][1].get("Y")
                    if output and output not in visited:
                        visited.add(output)
                        following.append(output)
        frontier = following
    return None, None


failed = False
expected = {}
on_chain = set()
for chain in (0, 1):
    net = f"scan_in[{chain}]"
    count = 0
    end = None
    while True:
        flop, end = next_stage(net)
        if flop is None or flop in on_chain:
            break
        count += 1
        on_chain.add(flop)
        pins = instances[flop][1]
        net = pins.get("QN") or pins.get("Q")
    expected[chain] = count
    print(f"netlist chain {chain}: {count} flops from scan_in[{chain}], ends at {end or net}")
    if end != f"scan_out[{chain}]":
        print(f"FAIL chain {chain} does not reach scan_out[{chain}]")
        failed = True
missing = [name for name in flops if name not in on_chain]
if missing:
    print(f"FAIL {len(missing)} of {len(flops)} scan flops are on no chain, e.g. {missing[:3]}")
    failed = True
for chain, count in expected.items():
    if count > 2000:
        print(f"FAIL chain {chain} holds {count} flops, over 2000")
        failed = True

# SHIFT SIMULATION
models = f"{out}/models.v"
subprocess.run(["python3", "scripts/cell_models.py", models], check=True)
build = subprocess.run(["iverilog", "-g2012", "-o", f"{out}/scan_sim", "-s", "nsc_tile_scan_tb", models, netlist,
                        "tests/scan/nsc_tile_scan_tb.sv"], capture_output=True, text=True)
if build.returncode:
    print(build.stdout + build.stderr)
    sys.exit("FAIL scan: the shift simulation does not build")
run = subprocess.run(["vvp", "-n", f"{out}/scan_sim"], capture_output=True, text=True, timeout=1800)
open(f"{out}/scan_sim.log", "w").write(run.stdout + run.stderr)
for chain in (0, 1):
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
