#!/usr/bin/env python3
import argparse
import datetime
import os
import sys

FLOW_STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "final", "views"]


def fail(message):
    print(f"STAGE_TIMES FAIL {message}")
    sys.exit(1)


def mtime(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    return os.path.getmtime(path)


# A sign-off run empties its folder first, so its earliest file marks its start.
def folder_span(folder, last):
    report = os.path.join(folder, last)
    end = mtime(report)
    start = end
    for root, _, files in os.walk(folder):
        for name in files:
            start = min(start, os.path.getmtime(os.path.join(root, name)))
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--start", type=float, required=True, help="start of the run, seconds since the epoch")
    arguments = parser.parse_args()

    rows = []

    # FLOW STAGES
    # A stage's hash file is rewritten just before the stage runs, and its done stamp just after.
    for level in ["nsc_tile", "nsc_core"]:
        stamps = os.path.join(arguments.build, "flow", level)
        for stage in FLOW_STAGES:
            start = mtime(os.path.join(stamps, f"{stage}.sha"))
            end = mtime(os.path.join(stamps, f"{stage}.done"))
            if end < start:
                fail(f"{level} {stage} ended before its hash was written")
            rows.append((f"{level} {stage}", start, end))

    # SIGN-OFF RUNS AND CHECKS
    for label, folder, last in [
        ("sign-off nsc_tile", "signoff/nsc_tile", "report.json"),
        ("sign-off nsc_core", "signoff/nsc_core", "report.json"),
        ("sign-off nsc_tile idle", "signoff_tile_idle", "report.json"),
        ("sign-off nsc_tile load10", "signoff_tile_load10", "report.json"),
        ("sign-off nsc_core idle", "signoff_core_idle", "report.json"),
        ("sign-off nsc_core load10", "signoff_core_load10", "report.json"),
    ]:
        start, end = folder_span(os.path.join(arguments.build, folder), last)
        rows.append((label, start, end))

    width = max(len(row[0]) for row in rows)
    print(f"{'Stage':<{width}}  {'Start':>8}  {'End':>8}  {'Minutes':>7}")
    for label, start, end in sorted(rows, key=lambda row: row[1]):
        offset = (start - arguments.start) / 60
        print(f"{label:<{width}}  {offset:8.1f}  {(end - arguments.start) / 60:8.1f}  {(end - start) / 60:7.1f}")
    last_end = max(row[2] for row in rows)
    print(f"last result {datetime.timedelta(seconds=round(last_end - arguments.start))} after the start")


if __name__ == "__main__":
    main()
