# Share of SLVT cells in each level and over the whole core: openroad -python -exit scripts/check_slvt.py TILE.odb CORE.odb
import os
import re
import sys

import odb

LIMIT = 28.0
TILE = "nsc_tile"
TILES = 8


def fail(reason):
    print(f"SLVT_SHARE FAIL {reason}")
    sys.exit(1)


def flavours(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail(f"{path} holds no design")
    block = db.getChip().getBlock()
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    tiles = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name == TILE:
            tiles += 1
            continue
        # Taps, fill and decap have no logic, so they stay out of the count as in the flow's reports.
        if master.isBlock() or re.match(r"^(TAPCELL|FILLER|DECAP)", name):
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if not match:
            unknown.append(name)
            continue
        counts[match[1]] += 1
    if unknown:
        fail(f"{block.getName()} has {len(unknown)} cells of no known flavour, such as {sorted(set(unknown))[:3]}")
    if not sum(counts.values()):
        fail(f"{block.getName()} has no standard cells")
    return block.getName(), counts, tiles


def share(counts):
    return 100.0 * counts["SL"] / sum(counts.values())


if len(sys.argv) != 3:
    fail("usage: check_slvt.py TILE.odb CORE.odb")

tile_name, tile, _ = flavours(sys.argv[1])
core_name, core, tiles = flavours(sys.argv[2])
if tile_name != TILE:
    fail(f"{sys.argv[1]} holds {tile_name}, not {TILE}")
if tiles != TILES:
    fail(f"{core_name} places {tiles} tiles, not {TILES}")

whole = {flavour: core[flavour] + tiles * tile[flavour] for flavour in core}
rows = [(tile_name, tile), (f"{core_name} own cells", core), (f"{core_name} with {tiles} tiles", whole)]
print(f"{'level':<26} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT share':>11}")
for label, counts in rows:
    print(f"{label:<26} {sum(counts.values()):>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} {share(counts):>10.1f}%")

over = [label for label, counts in rows if share(counts) > LIMIT]
verdict = "FAIL" if over else "PASS"
detail = f" over the limit in {', '.join(over)}" if over else ""
print(f"SLVT_SHARE {verdict} {share(whole):.1f}% of the whole core, tile {share(tile):.1f}%, "
      f"core {share(core):.1f}% (limit {LIMIT:.0f}%){detail}")
sys.exit(1 if over else 0)
