#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

# KIT GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
X_STEP = 0.432  # common multiple of the M3, M4 and M5 track pitches and the site
Y_STEP = 2.16  # common multiple of the row and the M4 and M5 track pitches

# TILE
TILE_UTILIZATION = 0.58
TILE_ASPECT = 2.0  # height over width
TILE_MARGIN = 1.08

# CORE
CHANNEL = 8.64  # between tiles, at most 10 um
CORE_MARGIN = 4.32
SPINE_CLEARANCE = 10.8  # between a macro and a spine's edge, room for the hold buffers on its pins
MACRO_GAP = 12.96  # between scheduler macros, pins face the gap
BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """Modules of a Yosys netlist: {module: {"cells": [(master, instance)], "ports": [(direction, name, width)]}}."""
    modules = {}
    current = None
    statement = ""
    for raw in open(path):
        line = raw.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("module "):
            name = line.split()[1].split("(")[0]
            current = {"cells": [], "ports": []}
            modules[name] = current
            statement = ""
            continue
        if current is None:
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        port = re.match(r"^(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;", line)
        if port:
            width = abs(int(port.group(3)) - int(port.group(4))) + 1 if port.group(2) else 0
            current["ports"].append((port.group(1), port.group(5), width))
            continue
        parameterized = re.match(r"^([A-Za-z_][\w$]*)\s+#\(", line)
        if parameterized:
            statement = parameterized.group(1)
            continue
        named = re.match(r"^\)\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if statement and named:
            current["cells"].append((statement, named.group(1).lstrip("\\")))
            statement = ""
            continue
        instance = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if instance and instance.group(1) not in KEYWORDS:
            current["cells"].append((instance.group(1), instance.group(2).lstrip("\\")))
    return modules


def scan_master(master):
    match = re.match(r"^DFFHQN(x\d+)_ASAP7_75t_([A-Z]+)$", master)
    return f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def cell_area(modules, top, sizes):
    """Area of the leaf cells under top, with every DFFHQN counted as the scan flop that replaces it."""
    area = 0.0
    flops = 0
    cells = 0
    for master, _ in modules[top]["cells"]:
        if master in modules:
            sub_area, sub_flops, sub_cells = cell_area(modules, master, sizes)
            area += sub_area
            flops += sub_flops
            cells += sub_cells
            continue
        swapped = scan_master(master)
        if swapped not in sizes:
            sys.exit(f"floorplan: no LEF size for {swapped}")
        width, height = sizes[swapped]
        area += width * height
        flops += swapped != master
        cells += 1
    return area, flops, cells


def bit_names(ports, wanted):
    names = []
    for direction, name, width in ports:
        if not wanted(direction, name):
            continue
        if width:
            names += [f"{name}[{bit}]" for bit in range(width)]
        else:
            names.append(name)
    return names


def pin_constraint(side, names, span=None):
    region = f"{side}:*" if span is None else f"{side}:{span[0]:.3f}-{span[1]:.3f}"
    return f"set_io_pin_constraint -region {region} -pin_names {{{' '.join(names)}}}\n"


def write_make(folder, die, core):
    with open(os.path.join(folder, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")


# TILE
def tile(arguments):
    sizes = read_lef_sizes(arguments.lef)
    modules = read_netlist(arguments.netlist)
    area, flops, cells = cell_area(modules, "nsc_tile", sizes)

    core_area = area / TILE_UTILIZATION
    width = snap_up(math.sqrt(core_area / TILE_ASPECT), SITE_WIDTH)
    height = round(core_area / width / ROW_HEIGHT) * ROW_HEIGHT
    die_width = width + 2 * TILE_MARGIN
    die_height = height + 2 * TILE_MARGIN
    core = (TILE_MARGIN, TILE_MARGIN, die_width - TILE_MARGIN, die_height - TILE_MARGIN)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    write_make(arguments.out, (0, 0, die_width, die_height), core)

    # Rows arrive on the south edge and results leave on the north edge. Clock, reset and scan
    # enable come up from the south spine, and the chains run south to north with the data.
    ports = modules["nsc_tile"]["ports"]
    south = bit_names(ports, lambda d, n: n.startswith("south_") or n in ("core_clk", "rst", "scan_en", "scan_in"))
    north = bit_names(ports, lambda d, n: n.startswith("north_") or n == "scan_out")
    rest = sorted(set(bit_names(ports, lambda d, n: True)) - set(south) - set(north))
    if rest:
        sys.exit(f"floorplan: no side for {' '.join(rest)}")
    with open(os.path.join(arguments.out, "pins.tcl"), "w") as out:
        out.write(pin_constraint("bottom", south))
        out.write(pin_constraint("top", north))

    record = {
        "level": "nsc_tile",
        "cell_area_um2": round(area, 3),
        "cells": cells,
        "scan_flops": flops,
        "die_um": [die_width, die_height],
        "core_um": [round(v, 3) for v in core],
        "utilization": round(area / (core_width * core_height), 4),
        "south_pins": south,
        "north_pins": north,
    }
    json.dump(record, open(os.path.join(arguments.out, "floorplan.json"), "w"), indent=1)
    print(f"nsc_tile: {cells} cells, {flops} scan flops, {area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um, "
          f"die {die_width:.3f} x {die_height:.3f} um, utilization {100 * record['utilization']:.1f}%")


# CORE
def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def instances_of(modules, top, master, prefix=""):
    found = []
    for cell, name in modules[top]["cells"]:
        if cell == master:
            found.append(prefix + name)
        elif cell in modules:
            found += instances_of(modules, cell, master, prefix + name + "/")
    return found


def core(arguments):
    sizes = read_lef_sizes(arguments.lef)
    modules = read_netlist(arguments.netlist)
    tiles = sorted(instances_of(modules, "nsc_core", "nsc_tile"), key=natural_key)
    crossbar = instances_of(modules, "nsc_core", "fakeram7_256x256")
    schedulers = sorted(instances_of(modules, "nsc_core", "fakeregfile_64x64"), key=natural_key)
    targets = instances_of(modules, "nsc_core", "fakeram7_256x32")
    if len(tiles) != 8 or len(crossbar) != 1 or len(schedulers) != 4 or len(targets) != 1:
        sys.exit(f"floorplan: expected 8 tiles and 6 macros, found {len(tiles)} tiles, {len(crossbar)} crossbar, "
                 f"{len(schedulers)} scheduler and {len(targets)} target macros")
    tile_width, tile_height = sizes["nsc_tile"]
    crossbar_width, crossbar_height = sizes["fakeram7_256x256"]
    scheduler_width, scheduler_height = sizes["fakeregfile_64x64"]
    target_width, target_height = sizes["fakeram7_256x32"]

    # Outline: the tile row between the two spines
    pitch = snap_up(tile_width + CHANNEL, X_STEP)
    channel = pitch - tile_width
    if channel > 10.0:
        pitch = snap_down(tile_width + 10.0, X_STEP)
        channel = pitch - tile_width
    row_width = 7 * pitch + tile_width
    south_height = snap_up(crossbar_height + 2 * SPINE_CLEARANCE, Y_STEP)
    north_height = snap_up(target_height + 2 * SPINE_CLEARANCE, Y_STEP)
    die_width = snap_up(row_width + 2 * CORE_MARGIN, X_STEP)
    die_height = snap_up(south_height + tile_height + north_height + 2 * CORE_MARGIN, Y_STEP)
    core_box = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    write_make(arguments.out, (0, 0, die_width, die_height), core_box)

    row_x = snap_down((die_width - row_width) / 2, X_STEP)
    row_y = snap_down(CORE_MARGIN + south_height, Y_STEP)
    row_top = row_y + tile_height
    north_y = row_top

    # The database escapes generate names its own way, so the Tcl finds each macro by its master and
    # takes them in the netlist's order.
    lines = [
        "set block [ord::get_db_block]\n",
        "set dbu [$block getDbUnitsPerMicron]\n\n",
        "proc macros_of {master} {\n",
        "  set found {}\n",
        "  foreach inst [[ord::get_db_block] getInsts] {\n",
        "    if {[[$inst getMaster] getName] eq $master} {\n",
        "      lappend found [$inst getName]\n",
        "    }\n",
        "  }\n",
        "  return [lsort -dictionary $found]\n",
        "}\n\n",
        "# TILES\n",
        "set tiles [macros_of nsc_tile]\n",
    ]
    for index in range(len(tiles)):
        lines.append(f"place_macro -macro_name [lindex $tiles {index}] -location {{{row_x + index * pitch:.3f} {row_y:.3f}}} -orientation R0\n")

    # Channels carry wires only, so the placer must leave them empty.
    lines.append("\n# CHANNELS\n")
    for index in range(7):
        left = row_x + index * pitch + tile_width
        lines.append(f"odb::dbBlockage_create $block [expr {{round({left:.3f} * $dbu)}}] [expr {{round({row_y:.3f} * $dbu)}}] "
                     f"[expr {{round({left + channel:.3f} * $dbu)}}] [expr {{round({row_top:.3f} * $dbu)}}]\n")

    # South spine: crossbar centred with its pins to the west, where the row registers and the
    # sequencer sit; scheduler macros west of it on the south edge, pins to the east.
    crossbar_x = snap_down((die_width - crossbar_width) / 2, X_STEP)
    crossbar_y = snap_down(CORE_MARGIN + (south_height - crossbar_height) / 2, Y_STEP)
    lines.append("\n# SOUTH SPINE\n")
    lines.append(f"place_macro -macro_name [macros_of fakeram7_256x256] -location {{{crossbar_x:.3f} {crossbar_y:.3f}}} -orientation R0\n")
    lines.append("set schedulers [macros_of fakeregfile_64x64]\n")
    scheduler_pitch = scheduler_width + MACRO_GAP
    scheduler_right = crossbar_x - 4 * MACRO_GAP
    scheduler_left = snap_down(scheduler_right - 4 * scheduler_pitch, X_STEP)
    scheduler_y = snap_up(CORE_MARGIN + SPINE_CLEARANCE, Y_STEP)
    for index in range(len(schedulers)):
        x = snap_down(scheduler_left + index * scheduler_pitch, X_STEP)
        lines.append(f"place_macro -macro_name [lindex $schedulers {index}] -location {{{x:.3f} {scheduler_y:.3f}}} -orientation MY\n")

    # North spine: target table centred, pins to the west toward the fire arbiter.
    target_x = snap_down((die_width - target_width) / 2, X_STEP)
    target_y = snap_down(north_y + (north_height - target_height) / 2, Y_STEP)
    lines.append("\n# NORTH SPINE\n")
    lines.append(f"place_macro -macro_name [macros_of fakeram7_256x32] -location {{{target_x:.3f} {target_y:.3f}}} -orientation R0\n")
    open(os.path.join(arguments.out, "macros.tcl"), "w").writelines(lines)

    # Pins: spike-in beside the scheduler, spike-out over the north spine, the rest on the west
    # edge beside the AHB slave at the west end of the south spine. The chains through the tiles
    # leave the tiles on their north edge, so their scan outputs sit on the west edge of the north
    # spine. Beside the south spine, all sixteen chains crossed the tile row back to their ports.
    ports = modules["nsc_core"]["ports"]
    spike_in = bit_names(ports, lambda d, n: n.startswith("spike_in_") or n == "tick_in")
    spike_out = bit_names(ports, lambda d, n: n.startswith("spike_out_"))
    scan_out = [f"scan_out[{chain}]" for chain in range(2 * len(tiles))]
    west = sorted(set(bit_names(ports, lambda d, n: True)) - set(spike_in) - set(spike_out) - set(scan_out),
                  key=natural_key)
    with open(os.path.join(arguments.out, "pins.tcl"), "w") as out:
        out.write(pin_constraint("bottom", spike_in, (scheduler_left - 20.0, crossbar_x)))
        out.write(pin_constraint("top", spike_out, (die_width / 4, 3 * die_width / 4)))
        out.write(pin_constraint("left", west, (CORE_MARGIN, row_y)))
        out.write(pin_constraint("left", scan_out, (row_top, die_height - CORE_MARGIN)))

    # Bumps: VDD and VSS alternate in a checkerboard at 50 um over the whole core. M9 is thin
    # (0.4 ohm a square) and takes at most 2 um a strap, so M8 and M9 carry pairs of the widest
    # straps at the least spacing that the deck allows for them, eight pairs to a bump pitch. The
    # pairs are centred on each column and row of bumps, so that every pad covers two straps of
    # its own net. At a pitch of 25 um with 1.6 um straps, the drop was 5.95%.
    strap_width = 2.0
    strap_spacing = 1.125
    strap_pitch = BUMP_PITCH / 8
    half = (strap_width + strap_spacing) / 2
    inset = PAD_WIDTH / 2
    columns = int((core_box[2] - core_box[0] - 2 * inset) // BUMP_PITCH) + 1
    rows = int((core_box[3] - core_box[1] - 2 * inset) // BUMP_PITCH) + 1
    origin_x = core_box[0] + (core_box[2] - core_box[0] - (columns - 1) * BUMP_PITCH) / 2
    origin_y = core_box[1] + (core_box[3] - core_box[1] - (rows - 1) * BUMP_PITCH) / 2
    m9_offset = round((origin_x - half - core_box[0]) % strap_pitch, 4)
    m8_offset = round((origin_y - half - core_box[1]) % strap_pitch, 4)

    # pdngen starts at the offset, so a first strap that would cross the core's edge moves in by
    # one pitch.
    if m9_offset < strap_width / 2:
        m9_offset += strap_pitch
    if m8_offset < strap_width / 2:
        m8_offset += strap_pitch
    with open(os.path.join(arguments.out, "grid.tcl"), "w") as out:
        out.write(f"set bump_strap_pitch {strap_pitch}\n")
        out.write(f"set bump_strap_width {strap_width}\n")
        out.write(f"set bump_strap_spacing {strap_spacing}\n")
        out.write(f"set bump_m9_offset {m9_offset:.4f}\n")
        out.write(f"set bump_m8_offset {m8_offset:.4f}\n")

    # pdngen centres the first strap of each pair on the offset, and that strap is VSS. A bump's
    # source points lie on each M9 strap of its own net that its pad covers whole.
    first_strap = {"VSS": core_box[0] + m9_offset, "VDD": core_box[0] + m9_offset + strap_width + strap_spacing}
    bumps = []
    sources = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = origin_x + column * BUMP_PITCH
            y = origin_y + row * BUMP_PITCH
            bumps.append((net, x, y))
            nearest = round((x - first_strap[net]) / strap_pitch)
            for index in range(nearest - 2, nearest + 3):
                strap_x = first_strap[net] + index * strap_pitch
                if abs(strap_x - x) > (PAD_WIDTH - strap_width) / 2 or strap_x > core_box[2] - strap_width / 2:
                    continue
                for step in (-1, 0, 1):
                    point_y = min(max(y + step * PAD_WIDTH / 3, core_box[1]), core_box[3])
                    sources[net].append(["M9", round(strap_x, 4), round(point_y, 3)])
    with open(os.path.join(arguments.out, "bumps.csv"), "w") as out:
        out.write("net,x_um,y_um,pad_um\n")
        for net, x, y in bumps:
            out.write(f"{net},{x:.3f},{y:.3f},{PAD_WIDTH}\n")
    with open(os.path.join(arguments.out, "bumps.toml"), "w") as out:
        out.write("# Generated by scripts/floorplan.py core. The core's floorplan step fails when this copy\n")
        out.write("# differs from the one that it writes.\n")
        out.write("[power]\n")
        for net, points in sources.items():
            out.write(f"sources.{net} = {json.dumps(points)}\n")

    record = {
        "level": "nsc_core",
        "die_um": [die_width, die_height],
        "core_um": [round(v, 3) for v in core_box],
        "tiles": tiles,
        "tile_pitch_um": round(pitch, 3),
        "channel_um": round(channel, 3),
        "tile_row_um": [round(row_x, 3), round(row_y, 3), round(row_x + row_width, 3), round(row_top, 3)],
        "macros": crossbar + schedulers + targets,
        "bumps": len(bumps),
        "south_pins": spike_in,
        "north_pins": spike_out,
        "west_pins": west,
    }
    json.dump(record, open(os.path.join(arguments.out, "floorplan.json"), "w"), indent=1)
    print(f"nsc_core: die {die_width:.3f} x {die_height:.3f} um, tile pitch {pitch:.3f} um, channel {channel:.3f} um, "
          f"{len(bumps)} bumps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "core"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.lef = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    os.makedirs(arguments.out, exist_ok=True)
    tile(arguments) if arguments.level == "tile" else core(arguments)


if __name__ == "__main__":
    main()
