import argparse
import json
import math
import os
import re
import sys
import tomllib

TILES = 8
RUNS = ["workload", "load10", "idle"]
RUN_NAMES = {"workload": "full load", "load10": "10% load", "idle": "idle"}
SHARE_LIMITS = {"idle": 15.0, "load10": 30.0}
RAILS = ["VDD", "VSS"]
IR_BUDGET_PCT = 3.0
IR_POWER_FACTOR = 1.25

parser = argparse.ArgumentParser(description="Power and static drop of both levels at idle, 10% and full load, "
                                 "from the sign-off reports, as a reStructuredText table")
parser.add_argument("--build", default="build", help="folder that holds signoff/ and the signoff_LEVEL_RUN folders")
parser.add_argument("--limits", default="signoff", help="folder of nsc_tile.limits.toml and nsc_core.limits.toml")
parser.add_argument("--out", required=True, help="the .rst file to write")
arguments = parser.parse_args()


def fail(reason):
    print(f"POWER_TABLE FAIL {reason}")
    sys.exit(1)


def milliwatts(value):
    if value is None:
        return "none"
    return f"{value:.3g}" if value < 1 else f"{value:.2f}"


def folder_of(level, run):
    return f"signoff/nsc_{level}" if run == "workload" else f"signoff_{level}_{run}"


# READ THE REPORTS
def read_run(level, run):
    folder = folder_of(level, run)
    path = os.path.join(arguments.build, folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{level} {run}: {path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{level} {run}: {path} can't be read ({error})")
    if verdict not in ("PASS", "PARTIAL"):
        fail(f"{level} {run}: {path} says {verdict}")
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status != "pass":
            fail(f"{level} {run}: the check {name} {'did not run' if status is None else 'says ' + status} in {path}")
    power, ir = checks["power"], checks["ir"]

    def figure(name):
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{level} {run}: {path} has no figure {name}")
        return value

    def item(items, name, pattern):
        for entry in items:
            if entry.get("name") == name and (match := re.search(pattern, entry.get("text", ""))):
                return match
        fail(f"{level} {run}: {path} has no {name} that reads as {pattern!r}")

    def note(pattern):
        for line in power.get("notes", []):
            if match := re.search(pattern, line):
                return match
        fail(f"{level} {run}: {path} has no power note that reads as {pattern!r}")

    bench = item(power.get("items", []), "total", r"on the run (\S+), mode")[1]
    if bench != f"test={run}":
        fail(f"{level} {run}: {path} is the run {bench}, not test={run}")
    window = note(r"activity is counted from ([\d.]+) to ([\d.]+) ns")
    result = {
        "folder": folder,
        "verdict": verdict,
        "window": (float(window[1]), float(window[2])),
        "total": figure("power_mw"),
        "macros": figure("macro_power_mw"),
        "drop": {rail: float(item(ir.get("items", []), f"drop/{rail}", r"^([\d.]+) %")[1]) for rail in RAILS},
    }
    if level == "core":
        result["tile_note"] = note(r"each nsc_tile counts with the (\S+) mW of its own run")[1]
    return result


reports = {(level, run): read_run(level, run) for level in ("tile", "core") for run in RUNS}

limits = {}
for level in ("tile", "core"):
    path = os.path.join(arguments.limits, f"nsc_{level}.limits.toml")
    try:
        with open(path, "rb") as stream:
            limits[level] = tomllib.load(stream)["limits"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path} gives no limits.ir_drop_pct ({error})")

# POWER BY PART
# Sign-off counts every tile at the core as a macro, with the power of the tile's run that the core's
# configuration names. That run must be the tile's run of the same window.
rows = []
whole_core = {}
for run in RUNS:
    tile, core = reports["tile", run], reports["core", run]
    if tile["window"] != core["window"]:
        fail(f"{run}: the tile's window {tile['window']} differs from the core's {core['window']}")
    if tile["macros"] != 0:
        fail(f"{run}: the tile holds no macro, yet its run gives {tile['macros']:.4g} mW of macro power")
    if core["tile_note"] != f"{tile['total']:.4g}":
        fail(f"{run}: the core's run counts each tile at {core['tile_note']} mW, the tile's run of that window "
             f"gives {tile['total']:.4g} mW")
    tiles = TILES * tile["total"]
    srams = core["macros"] - tiles
    if srams <= 0:
        fail(f"{run}: the core's macro power {core['macros']:.4g} mW does not cover its {TILES} tiles ({tiles:.4g} mW)")
    whole_core[run] = core["total"] - core["macros"] + tiles
    rows.append(["tile", RUN_NAMES[run], tile, tile["total"] - tile["macros"], None, None])
    rows.append(["core", RUN_NAMES[run], core, core["total"] - core["macros"], tiles, srams])

# LIMITS
misses = []
shares = []
for level, figures in (("tile", {run: reports["tile", run]["total"] for run in RUNS}), ("whole core", whole_core)):
    if figures["workload"] <= 0:
        fail(f"{level}: full-load standard-cell power is not positive")
    for run, limit in SHARE_LIMITS.items():
        share = 100 * figures[run] / figures["workload"]
        passed = share <= limit
        shares.append([level, RUN_NAMES[run], f"{milliwatts(figures[run])} of {milliwatts(figures['workload'])}", f"{share:.1f}%",
                       f"{limit:g}%", "PASS" if passed else "FAIL"])
        if not passed:
            misses.append(f"{level} {run} at {share:.1f}% of full load")

at_workload = IR_BUDGET_PCT / IR_POWER_FACTOR
if limits["tile"] + limits["core"] > at_workload + 1e-9:
    fail(f"the levels' shares {limits['tile']:g}% and {limits['core']:g}% add up to more than {at_workload:g}%")
drops = []
for run in RUNS:
    for rail in RAILS:
        tile, core = reports["tile", run]["drop"][rail], reports["core", run]["drop"][rail]
        passed = tile <= limits["tile"] and core <= limits["core"] and tile + core <= at_workload
        drops.append([RUN_NAMES[run], rail, f"{tile:.3f}%", f"{core:.3f}%", f"{tile + core:.3f}%", "PASS" if passed else "FAIL"])
        if not passed:
            misses.append(f"{rail} drop at {run}")


# WRITE THE TABLE
def table(header, body):
    cells = [[str(cell) for cell in row] for row in [header, *body]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join([*lines, rule, ""])


power_rows = [[level, name, run["folder"], run["verdict"], f"{run['window'][0]:,.0f} to {run['window'][1]:,.0f}",
               milliwatts(cells), milliwatts(tiles), milliwatts(srams), milliwatts(run["total"]),
               f"{run['drop']['VDD']:.3f}%", f"{run['drop']['VSS']:.3f}%"]
              for level, name, run, cells, tiles, srams in rows]
title = "Power and static drop at idle, 10% and full load"
document = f"""{title}
{"=" * len(title)}

Generated by ``scripts/power_table.py`` from the sign-off reports of both levels. Do not edit.

Sign-off measures power at the typical corner over each run's window of the bench, and the static
drop at that power. At the core each tile counts with the power of the tile's own run of the same
window. The SRAM models carry no power, so the SRAM column is what their Liberty and the
specification's figures state, and the core's total and drop are estimates.
Powers are in mW.

{table(["Level", "Run", "Folder under build", "Verdict", "Window (ns)", "Standard cells", "Tiles",
        "SRAMs (estimate)", "Total", "VDD drop", "VSS drop"], power_rows)}
The power targets are measured on standard-cell power. For the whole core this is the core's own
cells and its {TILES} tiles.

{table(["Level", "Run", "Standard cells (mW)", "Share of full load", "Limit", "Verdict"], shares)}
The drop limit is {IR_BUDGET_PCT:g}% per rail at {IR_POWER_FACTOR:g} times full-load power. Static drop scales
with current, so at a run's own power the two levels together may drop {at_workload:g}%, shared as
{limits['tile']:g}% for the tile and {limits['core']:g}% for the core. The limit is set at full load, and the
idle and 10% rows are held to the same figures at their own power.

{table(["Run", "Rail", f"Tile (at most {limits['tile']:g}%)", f"Core (at most {limits['core']:g}%)",
        f"Both (at most {at_workload:g}%)", "Verdict"], drops)}"""
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as stream:
    stream.write(document)

full = reports["core", "workload"]["drop"]
summary = (f"idle {100 * whole_core['idle'] / whole_core['workload']:.1f}%, "
           f"load10 {100 * whole_core['load10'] / whole_core['workload']:.1f}% of {whole_core['workload']:.4g} mW (whole core), "
           f"full-load drop tile+core VDD {reports['tile', 'workload']['drop']['VDD'] + full['VDD']:.3f}%, "
           f"VSS {reports['tile', 'workload']['drop']['VSS'] + full['VSS']:.3f}%; wrote {arguments.out}")
if misses:
    fail(f"{', '.join(misses)}; {summary}")
print(f"POWER_TABLE PASS {summary}")
