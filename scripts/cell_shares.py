#!/usr/bin/env python3
# ============================================================================
# cell_shares.py
# Hold-buffer area and SLVT shares of routed levels
# ============================================================================

import argparse
import re
import sys

# Cells that the hold repair inserts, named by the router
HOLD_NAME = re.compile(r"^hold\d+$")

# Spare groups are counted apart, in neither part of either share
SPARE_NAME = re.compile(r"^spare_")

# Logic cells only: fill, decap, taps, macros and partitions stay out.
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def fail(message):
    print(f"cell_shares: FAIL, {message}")
    sys.exit(1)


def read_lef(path, masters):
    name = None
    cls = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                cls = None
            elif name and words[0] == "CLASS":
                cls = " ".join(words[1:]).rstrip(" ;").strip()
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name] = {"class": cls, "area": float(words[1]) * float(words[3])}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if name in masters and masters[name]["class"] is None:
                    masters[name]["class"] = cls
                name = None


def read_components(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def shares(components, masters, path):
    count = {"cells": 0, "slvt": 0, "hold": 0, "spare": 0}
    area = {"cells": 0.0, "hold": 0.0, "spare": 0.0}
    missing = set()
    for name, master in components:
        if master not in masters:
            missing.add(master)
            continue
        if masters[master]["class"] not in LOGIC_CLASSES:
            continue
        if SPARE_NAME.match(name.split("/")[-1]):
            count["spare"] += 1
            area["spare"] += masters[master]["area"]
            continue
        count["cells"] += 1
        area["cells"] += masters[master]["area"]
        if master.endswith("_SL"):
            count["slvt"] += 1
        if HOLD_NAME.match(name.split("/")[-1]):
            count["hold"] += 1
            area["hold"] += masters[master]["area"]
    if missing:
        fail(f"{path} uses masters without LEF: {' '.join(sorted(missing)[:10])}")
    if count["cells"] == 0:
        fail(f"no logic cells in {path}")
    return count, area


parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--hold-limit", type=float, default=8.0, help="percent of cell area, below")
parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of cells, at most")
parser.add_argument("levels", nargs="+", help="NAME=DEF, the top last")
options = parser.parse_args()

masters = {}
for lef in options.lef:
    read_lef(lef, masters)

# ----------------------------------------------------------------------------
# Shares per level and for the slice
# ----------------------------------------------------------------------------

# A level counts into the slice as often as the other levels place it.
levels = []
for level in options.levels:
    name, _, path = level.partition("=")
    if not name or not path:
        fail(f"cannot read the level {level}, want NAME=DEF")
    levels.append((name, path, read_components(path)))

rows = []
slice_count = {"cells": 0, "slvt": 0, "hold": 0, "spare": 0}
slice_area  = {"cells": 0.0, "hold": 0.0, "spare": 0.0}
for name, path, components in levels:
    count, area = shares(components, masters, path)
    rows.append((name, count, area))
    copies = sum(1 for other in levels if other[0] != name
                 for _, master in other[2] if master == name) or 1
    for key in count:
        slice_count[key] += copies * count[key]
    for key in area:
        slice_area[key] += copies * area[key]
if len(rows) > 1:
    rows.append(("slice", slice_count, slice_area))

print(f"{'level':<12} {'cells':>8} {'area um2':>10} {'hold':>6} {'hold um2':>9} "
      f"{'hold %':>7} {'SLVT':>7} {'SLVT %':>7} {'spares':>7} {'spare um2':>10}")
failed = []
for name, count, area in rows:
    hold_pct = 100.0 * area["hold"] / area["cells"]
    slvt_pct = 100.0 * count["slvt"] / count["cells"]
    print(f"{name:<12} {count['cells']:>8} {area['cells']:>10.1f} {count['hold']:>6} "
          f"{area['hold']:>9.1f} {hold_pct:>7.2f} {count['slvt']:>7} {slvt_pct:>7.2f} "
          f"{count['spare']:>7} {area['spare']:>10.1f}")
    print(f"FIGURE hold_area_pct_{name} {hold_pct:.2f}")
    print(f"FIGURE slvt_cells_pct_{name} {slvt_pct:.2f}")
    if not hold_pct < options.hold_limit:
        failed.append(f"hold buffers {hold_pct:.2f}% of cell area in {name} (under {options.hold_limit:g}%)")
    if slvt_pct > options.slvt_limit:
        failed.append(f"SLVT {slvt_pct:.2f}% of cells in {name} (at most {options.slvt_limit:g}%)")

for message in failed:
    print(f"over the limit: {message}")
if failed:
    fail(f"{len(failed)} shares over the limit")
print("cell_shares: PASS")
