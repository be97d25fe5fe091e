import argparse
import re
import sys

import odb

# TARGETS
UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.02
TILE_ASPECT = 2.0
CHANNEL_MAX_UM = 10.0
SLVT_SHARE_MAX = 0.28
MACRO_ORIENTATIONS = {"R0", "MY", "R180", "MX"}  # N, FN, S, FS
TOP_LAYER = {"tile": "M6", "core": "M7"}
SUPPLY_PIN_LAYER = {"tile": "M6", "core": "M9"}
PIN_SIDES = {
    "tile": [(r"^(south_|core_clk$|rst$|scan_en$|scan_in)", "south"), (r"^(north_|scan_out)", "north")],
    "core": [(r"^(spike_in_|tick_in$)", "south"), (r"^spike_out_", "north"), (r".", "west")],
}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tile", "core"])
parser.add_argument("odb")
parser.add_argument("--config", required=True, help="the level's flow config.mk")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def judge(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures.append(item)


def um(value):
    return value / dbu


def area_um2(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def rect(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()
         and not re.match(r"^(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]

# PLACEMENT
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
judge("placed", not unplaced, f"{len(unplaced)} of {len(instances)} instances unplaced {unplaced[:5]}")

# UTILIZATION AND SHAPE
if arguments.level == "tile":
    cell_area = sum(area_um2(rect(inst)) for inst in cells)
    utilization = cell_area / area_um2(core)
    judge("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.1f}% of the core in cells, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
    aspect = (core.yMax() - core.yMin()) / (core.xMax() - core.xMin())
    judge("aspect", abs(aspect / TILE_ASPECT - 1) <= 0.02, f"height over width {aspect:.3f}, target {TILE_ASPECT}")

# SCAN
flops = [inst for inst in cells if re.match(r"^(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
judge("scan flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} registers are scan flops {plain[:5]}")
loose = []
for inst in flops:
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    for pin in ("SE", "SI"):
        net = inst.findITerm(pin).getNet()
        if net is None or not any(term.isOutputSignal() for term in net.getITerms()) and not net.getBTerms():
            loose.append(f"{inst.getName()}/{pin}")
judge("scan pins", not loose, f"{len(loose)} scan enable or scan input pins undriven {loose[:5]}")

# THRESHOLD SHARE
flavors = [re.search(r"_ASAP7_75t_([A-Z]+)$", inst.getMaster().getName()) for inst in cells]
flavors = [match.group(1) for match in flavors if match]
share = flavors.count("SL") / max(len(flavors), 1)
judge("slvt share", share <= SLVT_SHARE_MAX, f"{100 * share:.1f}% of {len(flavors)} cells, limit {100 * SLVT_SHARE_MAX:.0f}%")

# PINS
def side(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


misplaced = []
signal_pins = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    wanted = next((where for pattern, where in PIN_SIDES[arguments.level] if re.match(pattern, term.getName())), None)
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    found = side(boxes[0]) if boxes else "unplaced"
    if wanted is None or found != wanted:
        misplaced.append(f"{term.getName()} on {found}, wanted {wanted}")
judge("pin sides", signal_pins and not misplaced, f"{signal_pins - len(misplaced)} of {signal_pins} pins on their edge {misplaced[:5]}")

# ROUTING LAYERS
settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", open(arguments.config).read(), flags=re.M))
top = settings.get("MAX_ROUTING_LAYER")
judge("top routing layer", top == TOP_LAYER[arguments.level], f"MAX_ROUTING_LAYER {top}, wanted {TOP_LAYER[arguments.level]}")
tech = db.getTech()
top_level = tech.findLayer(TOP_LAYER[arguments.level]).getRoutingLevel()
high = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
        for pin in term.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top_level]
judge("signal pin layers", not high, f"{len(high)} signal pins above {TOP_LAYER[arguments.level]} {high[:5]}")
supply_layers = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
                 for pin in term.getBPins() for box in pin.getBoxes()}
judge("supply pin layer", supply_layers == {SUPPLY_PIN_LAYER[arguments.level]},
      f"supply pins on {sorted(supply_layers)}, wanted {SUPPLY_PIN_LAYER[arguments.level]}")

# MACROS AND CHANNELS
if arguments.level == "core":
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if str(inst.getOrient()) not in MACRO_ORIENTATIONS]
    judge("macro orientation", macros and not turned, f"{len(macros) - len(turned)} of {len(macros)} macros in N, FN, S or FS {turned}")
    outside = [inst.getName() for inst in macros if inst.getBBox().xMin() < core.xMin() or inst.getBBox().yMin() < core.yMin()
               or inst.getBBox().xMax() > core.xMax() or inst.getBBox().yMax() > core.yMax()]
    judge("macros inside core", not outside, f"{len(outside)} macros outside the core {outside}")

    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "nsc_tile"), key=lambda inst: inst.getBBox().xMin())
    judge("tile count", len(tiles) == 8, f"{len(tiles)} tiles")
    judge("tile orientation", all(str(inst.getOrient()) == "R0" for inst in tiles), "every tile in N")
    rows = {inst.getBBox().yMin() for inst in tiles}
    judge("tile row", len(rows) == 1, f"tiles at {len(rows)} heights")
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for left, right in zip(tiles, tiles[1:]):
        gap = odb.Rect(left.getBBox().xMax(), left.getBBox().yMin(), right.getBBox().xMin(), left.getBBox().yMax())
        width = um(gap.xMax() - gap.xMin())
        inside = [inst.getName() for inst in instances if not inst.getMaster().isBlock()
                  and inst.getBBox().xMax() > gap.xMin() and inst.getBBox().xMin() < gap.xMax()
                  and inst.getBBox().yMax() > gap.yMin() and inst.getBBox().yMin() < gap.yMax()]
        covered = any(box.xMin() <= gap.xMin() and box.xMax() >= gap.xMax() for box in blockages)
        judge(f"channel {left.getName()}", 0 < width <= CHANNEL_MAX_UM and not inside and covered,
              f"{width:.2f} um, {len(inside)} cells inside {inside[:3]}, blockage {'present' if covered else 'missing'}")

print(f"{'FAIL' if failures else 'PASS'} check_floorplan {arguments.level}: {len(failures)} items failed")
sys.exit(1 if failures else 0)
