# Share of flops behind a clock gate, from placed databases: openroad -python -exit scripts/check_gating.py TILE.odb [CORE.odb]
import sys

import odb
from openroad import Design, Tech

LIMIT = 90.0


def is_flop(master):
    return master.getName().startswith(("DFF", "SDF"))


def is_gate(master):
    return master.getName().startswith("ICG")


def gated(iterm):
    """Follows a clock pin back through buffers and inverters; true if a clock gate drives it."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return False
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return False
        master = drivers[0].getInst().getMaster()
        if is_gate(master):
            return True
        if not master.getName().startswith(("BUF", "INV", "CKINV", "HB")):
            return False
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def count(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    flops = 0
    behind = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_flop(master):
            continue
        flops += 1
        clock = inst.findITerm("CLK")
        if clock is not None and gated(clock):
            behind += 1
    hardened = [inst for inst in block.getInsts() if inst.getMaster().getName() == "nsc_tile"]
    return block.getName(), flops, behind, len(hardened)


name, tile_flops, tile_behind, _ = count(sys.argv[1])
print(f"{name}: {tile_behind} of {tile_flops} flops behind a clock gate, {100.0 * tile_behind / max(tile_flops, 1):.1f}%")
total_flops = tile_flops
total_behind = tile_behind
if len(sys.argv) > 2:
    name, core_flops, core_behind, tiles = count(sys.argv[2])
    print(f"{name}: {core_behind} of {core_flops} core-level flops behind a clock gate, {tiles} tiles")
    total_flops = core_flops + tiles * tile_flops
    total_behind = core_behind + tiles * tile_behind
share = 100.0 * total_behind / max(total_flops, 1)
verdict = "PASS" if total_flops and share >= LIMIT else "FAIL"
print(f"{verdict} gating: {total_behind} of {total_flops} flops behind a clock gate, {share:.1f}%, limit {LIMIT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
