#!/usr/bin/env python3
"""Placed standard-cell utilization of a DEF, from the cell sizes of the LEF views."""
import argparse
import glob
import json
import os
import re
import sys

FILL_OR_DECAP = re.compile(r"^(FILLER|FILLERxp5|DECAPx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$")
TAP = re.compile(r"^TAPCELL(_WITH_FILLER)?_ASAP7_75t_(L|R|SL)$")


class CheckError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}: unparsed SIZE of {macro}")
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_def(path):
    layout = {"units": None, "rows": [], "blockages": [], "components": []}
    section = None
    declared = {}
    pending = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY":
                        raise CheckError(f"{path}:{number}: unparsed ROW")
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = int(words[11]), int(words[12]) if len(words) > 12 else 0
                    layout["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            statement, pending = pending.split(), ""
            if section == "COMPONENTS":
                if statement[0] != "-" or len(statement) < 3:
                    raise CheckError(f"{path}:{number}: unparsed component")
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in statement:
                        at = statement.index(status)
                        place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                layout["components"].append((statement[1], statement[2], place))
            elif section == "BLOCKAGES":
                if statement[0] != "-":
                    raise CheckError(f"{path}:{number}: unparsed blockage")
                if statement[1] != "PLACEMENT" or "+" in statement:
                    continue
                numbers = [int(word) for word in statement if re.fullmatch(r"-?[0-9]+", word)]
                if "RECT" not in statement or len(numbers) != 4:
                    raise CheckError(f"{path}:{number}: placement blockage other than one rectangle")
                layout["blockages"].append(tuple(numbers))
    if section is not None or "COMPONENTS" not in declared:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if len(layout["components"]) != declared["COMPONENTS"]:
        raise CheckError(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, read {len(layout['components'])}")
    if layout["units"] is None or not layout["rows"]:
        raise CheckError(f"{path}: no UNITS or no ROW")
    return layout


def free_row_area(layout, site_height):
    # hard placement blockages (macro keep-outs) are cut out of every row they cross
    total = 0
    for _, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if count_y != 1:
            raise CheckError("vertical rows are not handled")
        left, right = x, x + count_x * step_x
        top = y + site_height
        cuts = sorted((max(left, x0), min(right, x1)) for x0, y0, x1, y1 in layout["blockages"]
                      if y0 < top and y1 > y and x0 < right and x1 > left)
        covered = 0
        reach = left
        for start, end in cuts:
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        total += (right - left - covered) * site_height
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--design", default="design.json", help="design description that lists the macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes (default: the kit's)")
    parser.add_argument("--max-pct", type=float, help="ceiling for the standard-cell utilization")
    args = parser.parse_args()

    try:
        with open(args.design) as text:
            macros = set(json.load(text).get("macros") or [])
        lefs = args.lef
        if not lefs:
            lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
            lefs = sorted(glob.glob(f"{lef_dir}/asap7sc7p5t_28_*_1x_*.lef"))
            lefs += [f"{lef_dir}/{name}.lef" for name in sorted(macros)]
        if not lefs:
            raise CheckError("no LEF found")
        sizes = lef_sizes(lefs)
        layout = read_def(args.layout)
    except (OSError, ValueError, IndexError, CheckError) as error:
        print(f"UTILIZATION FAIL: {error}")
        return 2

    dbu = layout["units"]
    sites = {row[0] for row in layout["rows"]}
    site_height = round(0.27 * dbu)
    if sites != {"asap7sc7p5t"}:
        print(f"UTILIZATION FAIL: rows of sites {sorted(sites)}, expected asap7sc7p5t only")
        return 2

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    unplaced = []
    missing = set()
    for name, master, place in layout["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        kind = ("macros" if master in macros else "fill" if FILL_OR_DECAP.match(master)
                else "taps" if TAP.match(master) else "cells")
        area[kind] += width * height
        count[kind] += 1
        if place is None and kind != "fill":
            unplaced.append(name)
    if missing:
        print(f"UTILIZATION FAIL: no LEF size for {' '.join(sorted(missing)[:10])}")
        return 2
    if unplaced:
        print(f"UTILIZATION FAIL: {len(unplaced)} instances unplaced, such as {unplaced[0]}")
        return 1
    if count["cells"] == 0:
        print("UTILIZATION FAIL: no standard cell")
        return 2

    xs = [row[1] for row in layout["rows"]] + [row[1] + row[3] * row[5] for row in layout["rows"]]
    ys = [row[2] for row in layout["rows"]] + [row[2] + site_height for row in layout["rows"]]
    core_area = (max(xs) - min(xs)) * (max(ys) - min(ys)) / dbu ** 2
    free_area = free_row_area(layout, site_height) / dbu ** 2
    placed_area = area["cells"] + area["taps"]
    utilization = 100.0 * placed_area / free_area
    core_utilization = 100.0 * (placed_area + area["macros"]) / core_area

    print(f"core {(max(xs) - min(xs)) / dbu:.2f} x {(max(ys) - min(ys)) / dbu:.2f} um ({core_area:.0f} um2), "
          f"rows free of macros and keep-outs {free_area:.0f} um2")
    print(f"standard cells {count['cells']} ({area['cells']:.0f} um2), taps {count['taps']} ({area['taps']:.0f} um2), "
          f"macros {count['macros']} ({area['macros']:.0f} um2); fill and decap {count['fill']} left out")
    print(f"cells, taps and macros over the core: {core_utilization:.1f}%")
    figure = f"standard cells and taps {utilization:.1f}% of the free rows"
    if utilization > 100.0:
        print(f"UTILIZATION FAIL: {figure}, more than the rows hold")
        return 1
    if args.max_pct is None:
        print(f"UTILIZATION PASS: {figure} (no ceiling given)")
        return 0
    verdict = "PASS" if utilization <= args.max_pct else "FAIL"
    print(f"UTILIZATION {verdict}: {figure} (ceiling {args.max_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
