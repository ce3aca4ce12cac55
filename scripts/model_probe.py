#!/usr/bin/env python3
"""Localizes a difference between the hand-off timing model and the flat block. The resistances of the nets whose
names match a pattern are scaled in a copy of the corner's SPEF, a model is written from that copy, and
scripts/compare_models.py compares it with the flat block on the same copy. A difference that goes away when a group of
nets loses its resistance lies in how the model writer and the timer treat those nets. This is a probe, not a check:
it prints the comparison and exits with the comparator's status."""
import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def scaled_copy(spef, pattern, scale, output):
    """Copies spef with the resistors of the matching nets scaled; returns the number of nets changed."""
    names = {}
    changed = 0
    section = ""
    inside = False
    in_map = False
    with open(spef) as source, open(output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET") or line.startswith("*PORTS"):
                in_map = False
            fields = line.split()
            if in_map and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            if line.startswith("*D_NET"):
                net = fields[1]
                inside = re.fullmatch(pattern, names.get(net, net).replace("\\", "")) is not None
                changed += inside
                section = ""
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = ""
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = ""
                inside = False
            elif inside and section == "res" and len(fields) == 4 and fields[0].isdigit():
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * scale:g}\n"
            target.write(line)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC that the models are written from")
    parser.add_argument("--nets", required=True, help="regular expression over whole net names")
    parser.add_argument("--scale", type=float, default=1e-6, help="factor on the matching nets' resistances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    command = os.environ.get("PNR", "")
    if not command:
        print("MODEL PROBE FAIL: PNR names no place-and-route command")
        return 2
    os.makedirs(args.out, exist_ok=True)
    spef = os.path.join(args.out, f"probe_{args.corner}.spef")
    changed = scaled_copy(args.spef, args.nets, args.scale, spef)
    if not changed:
        print(f"MODEL PROBE FAIL: no net of {args.spef} matches {args.nets}")
        return 2
    print(f"model probe: resistances of {changed} nets matching {args.nets} scaled by {args.scale:g}")
    liberty = os.path.join(args.out, f"probe_{args.corner}.lib")
    log = os.path.join(args.out, f"probe_{args.corner}.log")
    environment = {**os.environ, "CORNER": args.corner, "SDC_FILE": os.path.abspath(args.sdc),
                   "SPEF": os.path.abspath(spef), "OUTPUT": os.path.abspath(liberty)}
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(command) + [os.path.join(HERE, "model_probe.tcl")], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or not os.path.isfile(liberty):
        print(f"MODEL PROBE FAIL: the model session failed (exit {result.returncode}), log in {log}")
        return 2
    return subprocess.run([sys.executable, os.path.join(HERE, "compare_models.py"), "--corner", args.corner,
                           "--netlist", args.netlist, "--spef", spef, "--sdc", args.sdc, "--liberty", liberty,
                           "--out", os.path.join(args.out, "compare")]).returncode


if __name__ == "__main__":
    sys.exit(main())
