#!/usr/bin/env python3
"""A probe of the hand-off timing model, not a check. In one timing session the flat block (netlist, SPEF and the
model SDC) takes a change given as Tcl (a cell resized, an arc disabled, ...), reports for each named input the
latest required time of its earliest arrival with the endpoint that sets it, and writes the timing model. The model's
hold figure of each input is the first entry of its hold table (both transitions 0, as the SDC sets none) plus the
SDC's hold uncertainty. It prints both figures and their difference for each input, rising and falling, and fails if
the session fails or a figure is missing."""
import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


class ProbeError(Exception):
    pass


def hold_uncertainty(sdc):
    found = re.findall(r"set_clock_uncertainty\s+-hold\s+([-\d.eE]+)", open(sdc).read())
    if len(set(found)) != 1:
        raise ProbeError(f"{sdc}: expected one hold uncertainty, found {sorted(set(found)) or 'none'}")
    return float(found[0])


def model_holds(liberty, port):
    """First entries of the hold_rising tables of an input pin: (rise, fall)."""
    text = open(liberty).read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise ProbeError(f"{liberty} has no pin {port}")
    end = text.find("pin(", start + 5)
    body = text[start:end if end > 0 else len(text)]
    hold = re.search(r"timing_type\s*:\s*hold_rising;(.*?)timing_type|timing_type\s*:\s*hold_rising;(.*)", body, re.S)
    if not hold:
        raise ProbeError(f"{liberty}: pin {port} has no hold_rising arc")
    block = hold.group(1) or hold.group(2)
    figures = []
    for kind in ("rise_constraint", "fall_constraint"):
        match = re.search(kind + r"\s*\(\w+\)\s*\{\s*values\(\s*\"\s*(-?[\d.eE+-]+)", block)
        if not match:
            raise ProbeError(f"{liberty}: pin {port} has no {kind} table")
        figures.append(float(match.group(1)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="an empty string times the netlist without parasitics")
    parser.add_argument("--sdc", required=True, help="the SDC that the models are written from")
    parser.add_argument("--ports", required=True, nargs="+")
    parser.add_argument("--change", default="", help="Tcl applied after the design is loaded")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    command = os.environ.get("PNR", "")
    try:
        if not command:
            raise ProbeError("PNR names no place-and-route command")
        uncertainty = hold_uncertainty(args.sdc)
        os.makedirs(args.out, exist_ok=True)
        liberty = os.path.join(args.out, f"session_{args.corner}.lib")
        log = os.path.join(args.out, f"session_{args.corner}.log")
        if os.path.exists(liberty):
            os.remove(liberty)
        environment = {**os.environ, "DESIGN_NAME": args.design, "LAYOUT": os.path.abspath(args.netlist), "CORNER": args.corner,
                       "SDC": os.path.abspath(args.sdc), "SPEF": os.path.abspath(args.spef) if args.spef else "",
                       "PORTS": " ".join(args.ports), "CHANGE": args.change, "OUTPUT": os.path.abspath(liberty)}
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(command) + [os.path.join(HERE, "model_session.tcl")],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
        text = open(log).read()
        if result.returncode != 0 or "MODEL SESSION FAIL" in text or not os.path.isfile(liberty):
            raise ProbeError(f"the session failed (exit {result.returncode}), log in {log}")
        flat = {}
        for line in text.splitlines():
            if line.startswith("FLAT\t"):
                _, port, edge, value, endpoint = line.split("\t")
                flat[port, edge] = (float(value), endpoint)
        print(f"model session at {args.corner}, change: {args.change or 'none'}")
        for port in args.ports:
            for edge, model in zip(("rise", "fall"), model_holds(liberty, port)):
                if (port, edge) not in flat:
                    raise ProbeError(f"the session gave no figure for {port} {edge}")
                value, endpoint = flat[port, edge]
                model += uncertainty
                print(f"  {port} hold {edge}: flat {value:.2f} ps ({endpoint}), model {model:.2f} ps, "
                      f"difference {model - value:+.2f} ps")
    except (ProbeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"MODEL SESSION FAIL: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
