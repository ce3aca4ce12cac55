#!/usr/bin/env python3
"""Times the block at one corner and mode with its own SDC and with the standalone hand-off SDC, and compares
the worst slack of each path group and the setup and hold slack at every port."""
import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FIGURES = ("setup rise", "setup fall", "hold rise", "hold fall")


class CompareError(Exception):
    pass


def run_session(command, environment, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(shlex.split(command) + [os.path.join(HERE, "port_slack.tcl")],
                                    env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CompareError(f"timing session timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-5:]
        raise CompareError(f"timing session failed (exit {result.returncode}), log in {log}: " + " | ".join(tail))


def read_table(path):
    groups = {}
    ports = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "group" and len(fields) == 4:
            groups[(fields[1], fields[2])] = None if fields[3] == "-" else float(fields[3])
        elif fields[0] == "port" and len(fields) == 7:
            ports[fields[1]] = (fields[2], [None if value == "-" else float(value) for value in fields[3:]])
        else:
            raise CompareError(f"{path}: unparsed line {line.strip()}")
    if not ports or not groups:
        raise CompareError(f"{path} holds no ports or no path groups")
    return groups, ports


def compare(own, handoff, tolerance):
    """Mismatches, figures compared and the largest port difference as (difference, port, figure)."""
    own_groups, own_ports = own
    handoff_groups, handoff_ports = handoff
    misses = []
    compared = 0
    largest = (0.0, "", "")
    for key in sorted(set(own_groups) | set(handoff_groups)):
        value, other = own_groups.get(key), handoff_groups.get(key)
        if value is None or other is None:
            if value is not None or other is not None:
                misses.append(("", f"path group {key[0]} {key[1]}: own {value}, hand-off {other}"))
        elif abs(other - value) > tolerance:
            misses.append(("", f"path group {key[0]} {key[1]}: own {value:.3f} ps, hand-off {other:.3f} ps"))
    for port in sorted(set(own_ports) ^ set(handoff_ports)):
        misses.append((port, f"{port}: in one table only"))
    for port in sorted(set(own_ports) & set(handoff_ports)):
        direction, figures = own_ports[port]
        _, other_figures = handoff_ports[port]
        for figure, value, other in zip(FIGURES, figures, other_figures):
            if value is None or other is None:
                if value is not None or other is not None:
                    misses.append((port, f"{port} {figure}: own {value}, hand-off {other}"))
                continue
            compared += 1
            difference = other - value
            if abs(difference) > abs(largest[0]):
                largest = (difference, port, figure)
            if abs(difference) > tolerance:
                misses.append((port, f"{port} {figure}: own {value:.3f} ps, hand-off {other:.3f} ps, "
                                     f"difference {difference:+.3f} ps"))
    return misses, compared, largest


def doctored_copy(path, port, shift, output):
    """A copy of the SDC with the -max delay of the command that names the port alone moved by shift ps."""
    pattern = re.compile(r"^(set_(?:input|output)_delay .*-max )(-?\d+(?:\.\d+)?)( \[get_ports \{?"
                         + re.escape(port) + r"\}?\])$")
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)}{float(match.group(2)) + shift:.3f}{match.group(3)}"
            with open(output, "w") as channel:
                channel.write("\n".join(lines))
            return line, lines[index]
    raise CompareError(f"doctored copy: no -max port delay of {port} alone in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's own SDC")
    parser.add_argument("--handoff-sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--doctor", help="port whose -max delay is moved by 5 ps in a copy, which must then fail "
                                         "at exactly that port")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    command = os.environ.get("PNR", "")
    name = f"{args.mode} {args.corner}"
    tag = f"SDC CHECK {name}"
    try:
        if not command:
            raise CompareError("PNR names no place-and-route command")
        for path in (args.layout, args.spef, args.sdc, args.handoff_sdc):
            if not os.path.isfile(path):
                raise CompareError(f"no file {path}")
        os.makedirs(args.out, exist_ok=True)
        common = {"CORNER": args.corner, "LAYOUT": os.path.abspath(args.layout), "SPEF": os.path.abspath(args.spef)}
        tables = {}
        for side, sdc in (("own", args.sdc), ("handoff", args.handoff_sdc)):
            table = os.path.join(args.out, f"{side}_{args.mode}_{args.corner}.tsv")
            run_session(command, {**common, "SDC": os.path.abspath(sdc), "REPORT": table},
                        os.path.join(args.out, f"{side}_{args.mode}_{args.corner}.log"), args.timeout)
            tables[side] = read_table(table)
    except (OSError, CompareError) as error:
        print(f"{tag} FAIL: cannot run: {error}")
        return 2

    misses, compared, largest = compare(tables["own"], tables["handoff"], args.tolerance_ps)
    own_groups, own_ports = tables["own"]
    handoff_groups = tables["handoff"][0]
    counts = {direction: sum(1 for entry in own_ports.values() if entry[0] == direction) for direction in ("input", "output")}
    print(f"{name}: {os.path.basename(args.handoff_sdc)} against {os.path.basename(args.sdc)}, {counts['input']} inputs "
          f"and {counts['output']} outputs, {compared} port figures, allowed {args.tolerance_ps:g} ps")
    print(f"  largest port difference {largest[0]:+.3f} ps ({largest[1]} {largest[2]})")
    for key in sorted(own_groups):
        other = handoff_groups.get(key)
        print(f"  {key[0]:<12} {key[1]:<6} own {own_groups[key]:10.3f} ps, hand-off "
              f"{'-' if other is None else format(other, '10.3f')} ps")
    failed = bool(misses)
    for _, miss in misses[:30]:
        print(f"  mismatch: {miss}")

    # negative control: a port delay moved by 5 ps must fail at that port and nowhere else
    if args.doctor and not failed:
        shift = 5.0
        try:
            doctored = os.path.join(args.out, f"doctored_{args.mode}_{args.corner}.sdc")
            before, after = doctored_copy(args.handoff_sdc, args.doctor, shift, doctored)
            table = os.path.join(args.out, f"doctored_{args.mode}_{args.corner}.tsv")
            run_session(command, {**common, "SDC": os.path.abspath(doctored), "REPORT": table},
                        os.path.join(args.out, f"doctored_{args.mode}_{args.corner}.log"), args.timeout)
            doctored_misses, _, doctored_largest = compare(tables["own"], read_table(table), args.tolerance_ps)
        except (OSError, CompareError) as error:
            print(f"{tag} FAIL: cannot run the doctored copy: {error}")
            return 2
        found = sorted({port for port, _ in doctored_misses if port})
        print(f"  doctored copy, '{before}' made '{after}': fails with {len(doctored_misses)} mismatches at "
              f"{', '.join(found) or 'no port'}, largest {doctored_largest[0]:+.3f} ps")
        if found != [args.doctor]:
            print(f"  mismatch: the doctored copy failed at {found or 'no port'}, expected exactly {args.doctor}")
            failed = True

    if failed:
        print(f"{tag} FAIL: {len(misses)} mismatches between the hand-off SDC and the block's own")
        return 1
    print(f"{tag} PASS: {os.path.basename(args.handoff_sdc)} times the block as {os.path.basename(args.sdc)} does")
    return 0


if __name__ == "__main__":
    sys.exit(main())
