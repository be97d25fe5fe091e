#!/usr/bin/env python3
import argparse
import json
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design files to try in turn, separated by commas")
parser.add_argument("--top", required=True)
parser.add_argument("--hardened", nargs="*", default=[], help="modules that come in as views")
arguments = parser.parse_args()

# Until a level has a design file of its own, the top's list serves.
chosen = next(path for path in arguments.design.split(",") if os.path.exists(path))
files = [path for path in json.load(open(chosen))["files"] if not path.startswith("rtl/macros/")]

# Modules and packages that each file defines, and the names that it uses
defined = {}
used = {}
for path in files:
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", open(path).read()), flags=re.S)
    for name in re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M):
        defined[name] = path
    used[path] = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, flags=re.M))
    used[path] |= set(re.findall(r"\b(\w+)::", text))

# Macro models are for simulation only, and a hardened block comes in as its views.
needed = set()
pending = [defined[arguments.top]]
while pending:
    path = pending.pop()
    if path in needed:
        continue
    needed.add(path)
    for name in used[path]:
        if name in defined and name not in arguments.hardened:
            pending.append(defined[name])

for path in files:
    if path in needed:
        print(path)
