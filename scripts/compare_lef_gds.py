#!/usr/bin/env python3
"""Compares a block's abstract LEF with its GDS: outline, pins, supply straps and obstructions."""
import argparse
import copy
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from lef_abstract import LefError, pin_edge, read_lef


class CheckError(Exception):
    pass


def layer_map(tech_file):
    text = open(tech_file).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise CheckError(f"{tech_file} has no LEF/DEF layer map")
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", found.group(1))
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def rect_region(rects, dbu):
    region = db.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    region.merge()
    return region


def describe(region, dbu, limit=3):
    boxes = [polygon.bbox() for polygon in region.each()][:limit]
    text = ", ".join(f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"
                     for box in boxes)
    more = region.count() - len(boxes)
    return text + (f" and {more} more" if more > 0 else "")


def check(macro, layout, top, layers, tolerance, say):
    """Returns the mismatches between the abstract and the layout; say prints the summary lines."""
    dbu = layout.dbu
    metals = sorted((name for name in layers if f"{name}.PIN" in layers), key=lambda name: layers[name])
    misses = []

    def index(name):
        return layout.find_layer(*layers[name])

    # outline
    outline_index = index("DIEAREA")
    outlines = [shape.bbox() for shape in top.shapes(outline_index).each()] if outline_index is not None else []
    if len(outlines) != 1:
        misses.append(f"outline: {len(outlines)} shapes on DIEAREA in the GDS, one expected")
    else:
        box = outlines[0]
        gds_outline = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
        if any(abs(a - b) > tolerance for a, b in zip(gds_outline, (0.0, 0.0, macro.width, macro.height))):
            misses.append(f"outline: GDS {gds_outline[2] - gds_outline[0]:.3f} x {gds_outline[3] - gds_outline[1]:.3f} um "
                          f"at ({gds_outline[0]:.3f}, {gds_outline[1]:.3f}), LEF {macro.width:.3f} x {macro.height:.3f} um")
    gds_size = f"{outlines[0].width() * dbu:.3f} x {outlines[0].height() * dbu:.3f} um" if len(outlines) == 1 else "not read"
    say(f"outline: LEF {macro.width:.3f} x {macro.height:.3f} um, GDS {gds_size}")

    # pin shapes of the GDS, named by their net property, and their labels
    gds_pins = defaultdict(list)
    for metal in metals:
        pin_index = index(f"{metal}.PIN")
        if pin_index is None:
            continue
        for shape in top.shapes(pin_index).each():
            name = shape.property(1)
            if name is None:
                misses.append(f"GDS pin shape on {metal} at {shape.bbox()} has no name")
                continue
            box = shape.bbox()
            gds_pins[(str(name), metal)].append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    labels = 0
    for metal in metals:
        label_index = index(f"{metal}.LABEL") if f"{metal}.LABEL" in layers else None
        if label_index is None:
            continue
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            labels += 1
            x, y = shape.text_pos.x * dbu, shape.text_pos.y * dbu
            inside = any(x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance
                         for x0, y0, x1, y1 in gds_pins.get((shape.text_string, metal), []))
            if not inside:
                misses.append(f"GDS label {shape.text_string} on {metal} lies on no pin shape of that name")

    # signal pins: names, layers and positions
    lef_signal = {name: pin for name, pin in macro.pins.items() if not pin.supply}
    lef_supply = {name: pin for name, pin in macro.pins.items() if pin.supply}
    gds_names = {name for name, _ in gds_pins}
    for name in sorted(gds_names - set(macro.pins)):
        misses.append(f"pin {name} is in the GDS and not in the LEF")
    sides = Counter()
    compared = 0
    for name, pin in sorted(lef_signal.items()):
        if name not in gds_names:
            misses.append(f"pin {name} is in the LEF and not in the GDS")
            continue
        lef_by_layer = defaultdict(list)
        for metal, rect in pin.shapes:
            lef_by_layer[metal].append(rect)
            edge = pin_edge(rect, macro.width, macro.height, tolerance)
            if edge is None:
                misses.append(f"pin {name} on {metal} touches no edge of the outline")
            sides[(edge, metal)] += 1
        gds_layers = {metal for pin_name, metal in gds_pins if pin_name == name}
        for metal in sorted(gds_layers - set(lef_by_layer)):
            misses.append(f"pin {name} has a GDS shape on {metal}, where the LEF has none")
        for metal, rects in sorted(lef_by_layer.items()):
            unmatched = list(gds_pins.get((name, metal), []))
            if not unmatched:
                misses.append(f"pin {name} is on {metal} in the LEF and not in the GDS")
                continue
            for rect in rects:
                match = next((other for other in unmatched
                              if all(abs(a - b) <= tolerance for a, b in zip(rect, other))), None)
                if match is None:
                    misses.append(f"pin {name} on {metal}: LEF shape {rect} has no GDS shape within {tolerance} um, "
                                  f"GDS has {unmatched}")
                else:
                    unmatched.remove(match)
                    compared += 1
            for other in unmatched:
                misses.append(f"pin {name} on {metal}: GDS shape {other} is not in the LEF")
    say(f"signal pins: {len(lef_signal)} in the LEF, {len(gds_names - set(lef_supply))} in the GDS, "
          f"{compared} shapes matched within {tolerance} um, {labels} labels read")
    for (edge, metal), count in sorted(sides.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        say(f"  {edge} edge, {metal}: {count}")

    # supply pins: the GDS pin shapes lie on the LEF straps, and each LEF strap is metal of its net in the GDS
    for name, pin in sorted(lef_supply.items()):
        by_layer = defaultdict(list)
        for metal, rect in pin.shapes:
            by_layer[metal].append(rect)
        gds_layers = {metal for pin_name, metal in gds_pins if pin_name == name}
        if not gds_layers:
            misses.append(f"supply pin {name} has no pin shape in the GDS")
        for metal in sorted(gds_layers | set(by_layer)):
            lef_region = rect_region(by_layer.get(metal, []), dbu)
            outside = rect_region(gds_pins.get((name, metal), []), dbu) - lef_region
            if not outside.is_empty():
                misses.append(f"supply pin {name} on {metal}: GDS pin shapes outside the LEF pin: {describe(outside, dbu)}")
            net_metal = db.Region()
            for suffix in ("", ".PIN"):
                metal_index = index(metal + suffix) if metal + suffix in layers else None
                if metal_index is None:
                    continue
                for shape in top.shapes(metal_index).each():
                    if str(shape.property(1)) == name and not shape.is_text():
                        net_metal.insert(shape.polygon)
            missing = lef_region - net_metal
            if not missing.is_empty():
                misses.append(f"supply pin {name} on {metal}: LEF pin where the GDS has no metal of {name}: "
                              f"{describe(missing, dbu)}")
        say(f"supply pin {name}: " + ", ".join(f"{len(rects)} straps on {metal}" for metal, rects in sorted(by_layer.items())))

    # obstructions: every metal of the GDS lies under an obstruction or a pin of its layer
    outline = db.Region(db.Box(0, 0, round(macro.width / dbu), round(macro.height / dbu)))
    obstructed = defaultdict(list)
    for metal, rect in macro.obstructions:
        obstructed[metal].append(rect)
    for metal in sorted(set(obstructed) - set(metals)):
        misses.append(f"obstruction on {metal}, which the layer map does not know")
    pins_by_layer = defaultdict(list)
    for pin in macro.pins.values():
        for metal, rect in pin.shapes:
            pins_by_layer[metal].append(rect)
    for metal in metals:
        obstruction = rect_region(obstructed.get(metal, []), dbu)
        pins = rect_region(pins_by_layer.get(metal, []), dbu)
        if not (obstruction - outline).is_empty():
            misses.append(f"{metal}: obstruction outside the outline")
        blocked = obstruction & pins
        if not blocked.is_empty():
            misses.append(f"{metal}: obstruction over pins: {describe(blocked, dbu)}")
        open_area = outline - obstruction
        shapes = db.Region()
        for suffix in ("", ".PIN"):
            metal_index = index(metal + suffix) if metal + suffix in layers else None
            if metal_index is None:
                continue
            if obstruction.is_empty():
                shapes.insert(db.RecursiveShapeIterator(layout, top, metal_index))
            elif not open_area.is_empty():
                shapes.insert(db.RecursiveShapeIterator(layout, top, metal_index, open_area, True))
        uncovered = (shapes & open_area) - pins if not obstruction.is_empty() else shapes - pins
        if not uncovered.is_empty():
            misses.append(f"{metal}: GDS metal where the LEF has neither obstruction nor pin: {describe(uncovered, dbu)}")
        state = "obstructed" if not obstruction.is_empty() else "open"
        say(f"{metal}: {state}, {len(obstructed.get(metal, []))} obstruction rectangles, "
              f"{len(pins_by_layer.get(metal, []))} pin shapes, open area {open_area.area() * dbu * dbu:.1f} um2")

    return misses


def doctored_copies(macro):
    """Copies of the abstract with one known fault each, which the check must find."""
    signal = next(name for name, pin in sorted(macro.pins.items()) if not pin.supply)
    supply = next(name for name, pin in sorted(macro.pins.items()) if pin.supply)

    moved = copy.deepcopy(macro)
    metal, (x0, y0, x1, y1) = moved.pins[signal].shapes[0]
    step = 0.05
    vertical = x0 <= 0.0 or x1 >= moved.width
    moved.pins[signal].shapes[0] = (metal, (x0, y0 + step, x1, y1 + step) if vertical else (x0 + step, y0, x1 + step, y1))
    yield f"pin {signal} moved by {step} um along its edge", moved

    dropped = copy.deepcopy(macro)
    del dropped.pins[signal]
    yield f"pin {signal} left out", dropped

    strap = copy.deepcopy(macro)
    strap.pins[supply].shapes.pop()
    yield f"one strap of {supply} left out", strap

    lowest = min(metal for metal, _ in macro.obstructions)
    unblocked = copy.deepcopy(macro)
    unblocked.obstructions = [(metal, rect) for metal, rect in unblocked.obstructions if metal != lowest]
    yield f"obstruction of {lowest} left out", unblocked

    wider = copy.deepcopy(macro)
    wider.width += 0.1
    yield "outline 0.1 um wider", wider


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="um, for pin positions and the outline")
    parser.add_argument("--doctor", action="store_true",
                        help="also check copies of the abstract with known faults, each of which must fail")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        layers = layer_map(args.tech)
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise CheckError(f"{args.gds} has no cell {args.top}")
        if macro.name != args.top:
            raise CheckError(f"{args.lef} describes {macro.name}, not {args.top}")
        if "DIEAREA" not in layers:
            raise CheckError(f"{args.tech} maps no DIEAREA layer")
    except (OSError, RuntimeError, LefError, CheckError) as error:
        print(f"LEF CHECK FAIL: cannot run: {error}")
        return 2

    misses = check(macro, layout, top, layers, args.tolerance, print)
    failed = bool(misses)
    if args.doctor:
        for fault, doctored in doctored_copies(macro):
            found = check(doctored, layout, top, layers, args.tolerance, lambda text: None)
            print(f"doctored copy, {fault}: {len(found)} mismatches" + (f", such as: {found[0]}" if found else ""))
            if not found:
                misses.append(f"the doctored copy with {fault} passed")
    if misses:
        for miss in misses[:40]:
            print(f"  mismatch: {miss}")
        print(f"LEF CHECK FAIL: {len(misses)} mismatches between {args.lef} and {args.gds}")
        return 1
    print(f"LEF CHECK PASS: {len(macro.pins)} pins, outline and obstructions agree with the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
