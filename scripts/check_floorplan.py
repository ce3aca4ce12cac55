#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeregfile_128x64.lef",
]
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
# outline frozen at RTL freeze, from 52% of the cell and SRAM area then measured
FROZEN_DIE = (209.034, 130.68)
CLOCK_PORTS = ("clk_core", "clk_pp", "clk_reg")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DEF_ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Miss(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(platform):
    cells = {}
    for name in PLATFORM_LEFS:
        path = os.path.join(platform, name)
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "class": None}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            name, master = unescape(statement[1]), statement[2]
            place = None
            if "(" in statement:
                at = statement.index("(")
                status = statement[at - 1]
                place = (float(statement[at + 1]), float(statement[at + 2]), statement[at + 4], status)
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = unescape(statement[1])
            layer = statement[statement.index("LAYER") + 1] if "LAYER" in statement else None
            place = None
            for key in ("PLACED", "FIXED"):
                if key in statement:
                    at = statement.index(key)
                    place = (float(statement[at + 2]), float(statement[at + 3]))
            net = unescape(statement[statement.index("NET") + 1]) if "NET" in statement else None
            design["pins"][name] = {"layer": layer, "place": place, "net": net}
        elif section == "NETS":
            name = unescape(statement[1])
            connections = []
            at = 2
            while at < len(statement) and statement[at] == "(":
                connections.append((unescape(statement[at + 1]), statement[at + 2]))
                at += 4
            design["nets"][name] = connections
        statement = []
    for key in ("dbu", "die"):
        if key not in design:
            raise Miss(f"{path}: no {key.upper()} found")
    return design


def box_of(design, cells, name):
    master, place = design["components"][name]
    width, height = cells[master]["size"]
    x, y, orientation, _ = place
    dbu = design["dbu"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_settings(settings, misses):
    expected = {"CORE_WIDTH": "206.874", "CORE_HEIGHT": "128.52", "CORE_MARGIN": "1.08"}
    for key, value in expected.items():
        if settings.get(key) is None or abs(float(settings[key]) - float(value)) > 1e-9:
            misses.append(f"settings: {key} is {settings.get(key)}, the target is {value}")
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in ROUTING_LAYERS or high not in ROUTING_LAYERS or ROUTING_LAYERS.index(low) > ROUTING_LAYERS.index(high):
        misses.append(f"settings: signal routing {low} to {high} is not within M1 to M7")
    elif high != "M7":
        misses.append(f"settings: signal routing ends at {high}, the target is M7")
    chains = settings.get("SCAN_CHAINS", "").split()
    if chains != ["clk_core:21", "clk_reg:1", "clk_pp:2"]:
        misses.append(f"settings: SCAN_CHAINS is '{settings.get('SCAN_CHAINS')}', the target is clk_core:21 clk_reg:1 clk_pp:2")
    if int(settings.get("SCAN_MAX_LENGTH", "0")) > 1000 or int(settings.get("SCAN_MAX_LENGTH", "0")) < 1:
        misses.append(f"settings: SCAN_MAX_LENGTH is {settings.get('SCAN_MAX_LENGTH')}, at most 1,000")


def check_outline(design, cells, settings, misses, label):
    x0, y0, x1, y1 = [value / design["dbu"] for value in design["die"][:4]]
    width, height = x1 - x0, y1 - y0
    if width <= height:
        misses.append(f"{label}: the die is {width:.2f} x {height:.2f} um, long side not east-west")
    elif abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        misses.append(f"{label}: aspect {width / height:.3f}:1, the target is {ASPECT}:1 within 2%")
    if abs(width - FROZEN_DIE[0]) > 0.001 or abs(height - FROZEN_DIE[1]) > 0.001:
        misses.append(f"{label}: the die is {width:.3f} x {height:.3f} um, the outline frozen at RTL freeze is "
                      f"{FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    margin = float(settings["CORE_MARGIN"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    for row_x, row_y in design["rows"]:
        if not (core[0] - 1e-6 <= row_x / design["dbu"] <= core[2] and core[1] - 1e-6 <= row_y / design["dbu"] <= core[3]):
            misses.append(f"{label}: a row starts outside the core at ({row_x / design['dbu']}, {row_y / design['dbu']})")
            break
    return core


def check_utilization(design, cells, core, misses):
    area = 0.0
    for master, _ in design["components"].values():
        if master not in cells:
            raise Miss(f"floorplan DEF: cell {master} is in no platform LEF")
        if master.startswith("TAPCELL"):
            continue
        width, height = cells[master]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_macros(design, cells, settings, core, misses):
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    macros = {}
    for name, (master, place) in design["components"].items():
        if cells.get(master, {}).get("class") != "BLOCK":
            continue
        if place is None:
            misses.append(f"macro {name} is not placed")
            continue
        orientation = DEF_ORIENTATIONS.get(place[2], place[2])
        if orientation not in ("R0", "MX"):
            misses.append(f"macro {name} is placed {orientation}, only R0 and MX face its pins west")
        if place[3] != "FIXED":
            misses.append(f"macro {name} is {place[3]}, not FIXED")
        box = box_of(design, cells, name)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            misses.append(f"macro {name} lies outside the core")
        macros[name] = box
    if len(macros) != 12:
        misses.append(f"{len(macros)} macros, the design has 12")
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(macros[name], macros[other]):
                misses.append(f"macros {name} and {other} overlap")

    # keep-outs: no standard cell within a halo of a macro
    grown = {name: (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
             for name, box in macros.items()}
    intruders = defaultdict(int)
    for name, (master, place) in design["components"].items():
        if name in macros or place is None:
            continue
        box = box_of(design, cells, name)
        for macro, keep_out in grown.items():
            if overlap(box, keep_out):
                intruders[macro] += 1
    for macro, count in sorted(intruders.items()):
        misses.append(f"{count} cells lie in the {halo} um keep-out of {macro}")


def side_of(design, place):
    x0, y0, x1, y1 = [value for value in design["die"][:4]]
    x, y = place
    distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    return min(distances, key=distances.get)


def check_pins(design, misses):
    dbu = design["dbu"]
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    rules = [
        ("dq_*", "west", None),
        ("link*", "east", None),
        ("pp_in_*", "north", (width / 3.0, width)),
        ("pp_out_*", "south", (width / 3.0, width)),
        ("reg_*", "south", (0.0, width / 2.0)),
        ("clk_*", "south", (0.0, width / 2.0)),
        ("scan_*", "south", (0.0, width / 2.0)),
        ("rst_*", "south", (0.0, width / 2.0)),
    ]
    link_heights = defaultdict(list)
    for name, pin in sorted(design["pins"].items()):
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        if pin["layer"] not in ROUTING_LAYERS:
            misses.append(f"pin {name} is on {pin['layer']}, outside M1 to M7")
        rule = next((rule for rule in rules if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            misses.append(f"pin {name} belongs to no interface")
            continue
        side = side_of(design, pin["place"])
        if side != rule[1]:
            misses.append(f"pin {name} is on the {side} edge, its interface is on the {rule[1]}")
            continue
        if rule[2] is not None:
            along = pin["place"][0] / dbu
            if not rule[2][0] - 1e-6 <= along <= rule[2][1] + 1e-6:
                misses.append(f"pin {name} at x = {along:.2f} um lies outside {rule[2][0]:.2f} to {rule[2][1]:.2f} um")
        match = re.match(r"link(\d)_", name)
        if match:
            link_heights[int(match.group(1))].append(pin["place"][1] / dbu)
    for link in range(8):
        if not link_heights[link]:
            misses.append(f"no pins of link {link}")
            continue
        band = (height * (7 - link) / 8.0, height * (8 - link) / 8.0)
        outside = [y for y in link_heights[link] if not band[0] - 1e-6 <= y <= band[1] + 1e-6]
        if outside:
            misses.append(f"{len(outside)} pins of link {link} lie outside its band {band[0]:.2f} to {band[1]:.2f} um, link 0 at the north")


def clock_domains(design, cells):
    drivers = {}
    loads = defaultdict(list)
    port_of_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_of_net[net] = pin
                continue
            master = design["components"][component][0]
            direction = cells[master]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[(component, pin)] = net
    domains = {}

    def trace(net, seen):
        if net in port_of_net:
            port = unescape(port_of_net[net])
            return {port} & set(CLOCK_PORTS)
        if net not in drivers or net in seen:
            return set()
        seen.add(net)
        component, _ = drivers[net]
        master = design["components"][component][0]
        if master.startswith(("SDFH", "DFFHQN", "fakeram", "fakeregfile")):
            return set()
        inputs = ["CLK"] if master.startswith("ICG") else [pin for pin, way in cells[master]["pins"].items() if way == "INPUT"]
        found = set()
        for pin in inputs:
            source = loads.get((component, pin))
            if source is not None:
                found |= trace(source, seen)
        return found

    for name, (master, _) in design["components"].items():
        if master.startswith("SDFH"):
            net = loads.get((name, "CLK"))
            domains[name] = trace(net, set()) if net else set()
    return domains, loads


def reaches(net, end, buffer_of_net, output_net, hops):
    if net == end:
        return True
    if hops == 0:
        return False
    return any(reaches(output_net.get((buffer, "Y")), end, buffer_of_net, output_net, hops - 1)
               for buffer in buffer_of_net.get(net, []))


def scan_branches(net, si_of_net, buffer_of_net, output_net, hops):
    """Nets behind the buffers of a net, up to hops buffers deep, that reach a scan input."""
    found = []
    if hops == 0:
        return found
    for buffer in buffer_of_net.get(net, []):
        output = output_net.get((buffer, "Y"))
        if output is None:
            continue
        if si_of_net.get(output):
            found.append(output)
        else:
            found.extend(scan_branches(output, si_of_net, buffer_of_net, output_net, hops - 1))
    return found


def check_chains(design, cells, settings, misses):
    domains, _ = clock_domains(design, cells)
    si_of_net = defaultdict(list)
    buffer_of_net = defaultdict(list)
    output_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = design["components"][component][0]
            if master.startswith("SDFH") and pin == "SI":
                si_of_net[net].append(component)
            elif master.startswith(("BUF", "HB")) and pin == "A":
                buffer_of_net[net].append(component)
            if cells[master]["pins"].get(pin) == "OUTPUT":
                output_net[(component, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    plan = []
    for entry in settings.get("SCAN_CHAINS", "").split():
        clock, count = entry.split(":")
        plan.extend([clock] * int(count))
    limit = int(settings.get("SCAN_MAX_LENGTH", "1000"))
    in_chain = {}
    for chain, clock in enumerate(plan):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if start is None or end is None:
            misses.append(f"chain {chain}: no port scan_in[{chain}] or scan_out[{chain}]")
            continue
        net = start
        order = []
        while True:
            if net == end:
                break
            followers = si_of_net.get(net, [])
            if len(followers) != 1:
                buffers = buffer_of_net.get(net, [])
                if not followers and len(buffers) == 1:
                    net = output_net.get((buffers[0], "Y"))
                    continue
                # repair can hang a functional buffer and the chain's buffer on one output
                branches = scan_branches(net, si_of_net, buffer_of_net, output_net, 4) if not followers else []
                if len(branches) == 1:
                    net = branches[0]
                    continue
                # the last flop of a chain can also drive functional loads; its buffers lead to scan_out
                if not followers and reaches(net, end, buffer_of_net, output_net, 4):
                    net = end
                    continue
                misses.append(f"chain {chain}: net {net} leads to {len(followers)} scan inputs")
                break
            flop = followers[0]
            if flop in in_chain:
                misses.append(f"chain {chain}: {flop} is already in chain {in_chain[flop]}")
                break
            in_chain[flop] = chain
            order.append(flop)
            net = output_net.get((flop, "QN"))
            if net is None:
                misses.append(f"chain {chain}: {flop} drives nothing from QN")
                break
        if not order:
            misses.append(f"chain {chain}: no flops between scan_in[{chain}] and scan_out[{chain}]")
            continue
        if len(order) > limit:
            misses.append(f"chain {chain}: {len(order)} flops, over {limit}")
        foreign = [flop for flop in order if domains.get(flop) != {clock}]
        if foreign:
            misses.append(f"chain {chain} on {clock}: {len(foreign)} flops of another domain, such as {foreign[0]} on {sorted(domains.get(foreign[0], []))}")
        if fnmatch.fnmatchcase(order[-1], "*sync*.sync_stage1*"):
            misses.append(f"chain {chain} ends on the synchronizer first stage {order[-1]}")
    unstitched = [name for name in domains if name not in in_chain]
    if unstitched:
        misses.append(f"{len(unstitched)} scan flops in no chain, such as {unstitched[0]}")
    return len(plan), len(in_chain)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written after the floorplan")
    parser.add_argument("--settings", required=True, help="flow settings (make syntax)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    misses = []
    try:
        for path in (arguments.placed, arguments.floorplan_def, arguments.settings):
            if not os.path.isfile(path):
                raise Miss(f"missing input {path}")
        settings = read_settings(arguments.settings)
        for key in ("CORE_MARGIN", "MACRO_PLACE_HALO", "SCAN_CHAINS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if key not in settings:
                raise Miss(f"{arguments.settings} has no {key}")
        cells = read_lefs(arguments.platform)
        floorplan = read_def(arguments.floorplan_def)
        placed = read_def(arguments.placed)
        for design, path in ((floorplan, arguments.floorplan_def), (placed, arguments.placed)):
            unknown = {master for master, _ in design["components"].values() if master not in cells}
            if unknown:
                raise Miss(f"{path}: cells {sorted(unknown)[:5]} are in no platform LEF")

        check_settings(settings, misses)
        core = check_outline(floorplan, cells, settings, misses, "floorplan")
        utilization = check_utilization(floorplan, cells, core, misses)
        if placed["die"] != floorplan["die"]:
            misses.append("the placed die differs from the floorplan's")
        check_macros(placed, cells, settings, core, misses)
        check_pins(placed, misses)
        chains, flops = check_chains(placed, cells, settings, misses)
    except (Miss, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 1

    for miss in misses:
        print(f"miss: {miss}")
    width = (floorplan["die"][2] - floorplan["die"][0]) / floorplan["dbu"]
    height = (floorplan["die"][3] - floorplan["die"][1]) / floorplan["dbu"]
    print(f"die {width:.2f} x {height:.2f} um, utilization at the floorplan {utilization:.1f}% (52% at RTL freeze), "
          f"{flops} scan flops in {chains} chains")
    print(f"check_floorplan: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
