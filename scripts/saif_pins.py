#!/usr/bin/env python3
"""Turns the net activity of a flat netlist's SAIF into activity on every cell pin.

The simulator writes the nets of the netlist's module only, while the timer's SAIF reader annotates pins,
so each cell is given its own instance with the activity of the net on each of its pins.
"""
import argparse
import re
import sys

from gate_netlist import NetlistError, read_netlist

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def parse(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    position = 0

    def node():
        nonlocal position
        if tokens[position] != "(":
            word = tokens[position]
            position += 1
            return word
        position += 1
        items = []
        while tokens[position] != ")":
            items.append(node())
        position += 1
        return items

    try:
        tree = node()
    except IndexError:
        raise SaifError(f"{path}: ends inside a group")
    if position != len(tokens) or not isinstance(tree, list) or tree[0] != "SAIFILE":
        raise SaifError(f"{path}: not one SAIFILE group")
    return tree


def field(tree, key):
    for item in tree:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def scope_nets(tree, scope):
    group = tree
    for name in scope:
        found = [item for item in group if isinstance(item, list) and item[:1] == ["INSTANCE"]
                 and unescape(item[1]) == name]
        if len(found) != 1:
            raise SaifError(f"no instance {name} on the scope path")
        group = found[0]
    nets = {}
    for item in group:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                values = {}
                for pair in entry[1:]:
                    if len(pair) != 2 or pair[0] not in ("T0", "T1", "TX", "TZ", "TC", "IG"):
                        raise SaifError(f"unparsed entry of net {entry[0]}")
                    values[pair[0]] = int(pair[1])
                if not {"T0", "T1", "TC"} <= set(values):
                    raise SaifError(f"net {entry[0]} lacks T0, T1 or TC")
                nets[unescape(entry[0])] = values
    if not nets:
        raise SaifError("no net in the scope")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("saif", help="net activity from the simulator")
    parser.add_argument("out", help="SAIF with activity on every cell pin")
    parser.add_argument("--scope", required=True, help="instance path of the netlist in the SAIF, dotted")
    args = parser.parse_args()

    try:
        cells, aliases = read_netlist(args.netlist)
        tree = parse(args.saif)
        duration = field(tree, "DURATION")
        timescale = field(tree, "TIMESCALE")
        if duration is None or timescale is None:
            raise SaifError(f"{args.saif}: no DURATION or TIMESCALE")
        scope = args.scope.split(".")
        nets = scope_nets(tree, scope)
    except (OSError, ValueError, NetlistError, SaifError) as error:
        print(f"saif_pins: {error}")
        return 1

    # nets joined by assign statements share their activity; constants never toggle
    period = int(duration[1])
    for left, right in aliases:
        for one, other in ((left, right), (right, left)):
            if one not in nets and other in nets:
                nets[one] = nets[other]
    for constant, level in (("1'b0", "T0"), ("1'b1", "T1")):
        nets[constant] = {"T0": 0, "T1": 0, "TC": 0, level: period}

    missing = set()
    pins = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {' '.join(timescale[1:])})", f"(DURATION {period})"]
    lines += [f"(INSTANCE {escape(name)}" for name in scope]
    # the module's own nets too, for its ports
    lines.append("(NET")
    for name, values in sorted(nets.items()):
        if not name.startswith("1'b"):
            lines.append(f"({escape(name)} (T0 {values['T0']}) (T1 {values['T1']}) (TX {values.get('TX', 0)}) (TC {values['TC']}))")
    lines.append(")")
    for name, (master, connections) in sorted(cells.items()):
        rows = []
        for pin, net in sorted(connections.items()):
            if net not in nets:
                missing.add(net)
                continue
            values = nets[net]
            rows.append(f"({pin} (T0 {values['T0']}) (T1 {values['T1']}) (TX {values.get('TX', 0)}) (TC {values['TC']}))")
        if rows:
            pins += len(rows)
            lines += [f"(INSTANCE {escape(name)}", "(NET"] + rows + ["))"]
    lines += [")"] * len(scope) + [")"]
    if missing:
        print(f"saif_pins: {len(missing)} nets of the netlist have no activity, such as {sorted(missing)[0]}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"saif_pins: {pins} pins of {len(cells)} cells over {period} {' '.join(timescale[1:])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
