#!/usr/bin/env python3
"""Compares a block's Liberty timing model at one corner with the flat block's own timing at that corner."""
import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
QUANTITIES = {
    "input": ("setup rise", "setup fall", "hold rise", "hold fall"),
    "output": ("late rise", "late fall", "early rise", "early fall"),
}
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")


class CompareError(Exception):
    pass


def model_ports(liberty):
    """Ports of the model's one cell, in file order, as (name, direction, (high, low) or None)."""
    text = open(liberty).read()
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\")\s]+)", text)
    if len(cells) != 1:
        raise CompareError(f"{liberty} holds {len(cells)} cells, one expected")
    ports = {}
    order = []
    for name, direction in re.findall(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        if base not in ports:
            ports[base] = [direction, []]
            order.append(base)
        if bit:
            ports[base][1].append(int(bit.group(2)))
    if not order:
        raise CompareError(f"{liberty} has no pins")
    return cells[0], [(base, ports[base][0], (max(ports[base][1]), min(ports[base][1])) if ports[base][1] else None)
                      for base in order]


def write_wrapper(cell, ports, path, module):
    lines = [f"module {module} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        lines.append(f"  {direction} [{bits[0]}:{bits[1]}] {name};" if bits else f"  {direction} {name};")
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def run_session(command, environment, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(shlex.split(command) + [os.path.join(HERE, "port_timing.tcl")],
                                    env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CompareError(f"timing session timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-5:]
        raise CompareError(f"timing session failed (exit {result.returncode}), log in {log}: " + " | ".join(tail))


def read_table(path):
    table = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise CompareError(f"{path}: unparsed line {line.strip()}")
        port, direction, clock = fields[:3]
        table[port] = (direction, clock, [None if value == "-" else float(value) for value in fields[3:]])
    if not table:
        raise CompareError(f"{path} holds no ports")
    return table


def compare(flat, model, tolerance_ps, tolerance_pct):
    """Returns the mismatches, the figures compared, the ports left out, and the largest difference seen."""
    misses = []
    left_out = []
    compared = 0
    largest = (0.0, "", "")
    for port in sorted(set(flat) - set(model)):
        misses.append(f"{port}: in the flat netlist, not in the model")
    for port in sorted(set(model) - set(flat)):
        misses.append(f"{port}: in the model, not in the flat netlist")
    for port in sorted(set(flat) & set(model)):
        direction, clock, figures = flat[port]
        model_direction, _, model_figures = model[port]
        if direction != model_direction:
            misses.append(f"{port}: {direction} in the flat netlist, {model_direction} in the model")
            continue
        if direction == "clock":
            left_out.append((port, "clock"))
            continue
        for position, (quantity, value, model_value) in enumerate(zip(QUANTITIES[direction], figures, model_figures)):
            # An input whose setup paths start at no clock is timed by a set_max_delay that ignores clock
            # latency, which the model turns into a setup check against the clock pin.
            if direction == "input" and position < 2 and clock == "unclocked":
                left_out.append((port, quantity))
                continue
            if value is None or model_value is None:
                if value is not None or model_value is not None:
                    misses.append(f"{port} {quantity}: flat {value}, model {model_value}")
                continue
            difference = model_value - value
            compared += 1
            allowed = tolerance_ps if direction == "input" else max(tolerance_ps, abs(value) * tolerance_pct / 100.0)
            if abs(difference) > abs(largest[0]):
                largest = (difference, port, quantity)
            if abs(difference) > allowed:
                misses.append(f"{port} {quantity}: flat {value:.2f} ps, model {model_value:.2f} ps, "
                              f"difference {difference:+.2f} ps, allowed {allowed:.2f} ps")
    return misses, compared, left_out, largest


def doctored_copy(liberty, ports, shift, path):
    """A copy of the model in which every table of the named pins is moved by shift ps."""
    text = open(liberty).read()
    for port in ports:
        start = text.find(f'pin("{port}")')
        if start < 0:
            start = text.find(f"pin({port})")
        if start < 0:
            raise CompareError(f"doctored copy: no pin {port} in {liberty}")
        depth = 0
        end = start
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        block = re.sub(r"values\(([^()]*)\)",
                       lambda table: "values(" + NUMBER.sub(lambda number: f"{float(number.group()) + shift:g}",
                                                            table.group(1)) + ")",
                       text[start:end])
        text = text[:start] + block + text[end:]
    with open(path, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC that the model was written from")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0, help="of the clock-to-output delay")
    parser.add_argument("--doctor", action="append", default=[],
                        help="port whose tables are moved in a copy of the model, which must then fail at exactly "
                             "these ports")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    command = os.environ.get("PNR", "")
    tag = f"MODEL CHECK {args.corner}"
    try:
        if not command:
            raise CompareError("PNR names no place-and-route command")
        for path in (args.netlist, args.spef, args.sdc, args.liberty):
            if not os.path.isfile(path):
                raise CompareError(f"no file {path}")
        os.makedirs(args.out, exist_ok=True)
        cell, ports = model_ports(args.liberty)
        module = f"{cell}_model_top"
        wrapper = os.path.join(args.out, f"{module}.v")
        write_wrapper(cell, ports, wrapper, module)

        flat_table = os.path.join(args.out, f"flat_{args.corner}.tsv")
        model_table = os.path.join(args.out, f"model_{args.corner}.tsv")
        common = {"CORNER": args.corner, "SDC": os.path.abspath(args.sdc)}
        run_session(command, {**common, "LAYOUT": os.path.abspath(args.netlist), "SPEF": os.path.abspath(args.spef),
                              "DESIGN_NAME": cell, "LIBERTY": "", "REPORT": flat_table},
                    os.path.join(args.out, f"flat_{args.corner}.log"), args.timeout)
        run_session(command, {**common, "LAYOUT": wrapper, "SPEF": "", "DESIGN_NAME": module,
                              "LIBERTY": os.path.abspath(args.liberty), "REPORT": model_table},
                    os.path.join(args.out, f"model_{args.corner}.log"), args.timeout)
        flat = read_table(flat_table)
        model = read_table(model_table)
    except (OSError, CompareError) as error:
        print(f"{tag} FAIL: cannot run: {error}")
        return 2

    misses, compared, left_out, largest = compare(flat, model, args.tolerance_ps, args.tolerance_pct)
    counts = {direction: sum(1 for entry in flat.values() if entry[0] == direction) for direction in QUANTITIES}
    print(f"{args.corner}: {counts['input']} inputs and {counts['output']} outputs, {compared} figures of the flat block "
          f"against {os.path.basename(args.liberty)}; allowed: {args.tolerance_ps:g} ps on input checks, the larger of "
          f"{args.tolerance_ps:g} ps and {args.tolerance_pct:g}% on clock-to-output")
    print(f"  largest difference {largest[0]:+.2f} ps ({largest[1]} {largest[2]})")
    clocks = sorted(port for port, quantity in left_out if quantity == "clock")
    unclocked = sorted({port for port, quantity in left_out if quantity != "clock"})
    if clocks:
        print(f"  not compared: the clock ports {', '.join(clocks)}, whose insertion the trunk report gives")
    if unclocked:
        print(f"  not compared: setup of {len(unclocked)} inputs timed only by set_max_delay -ignore_clock_latency "
              f"({', '.join(unclocked[:6])}{', ...' if len(unclocked) > 6 else ''})")

    failed = bool(misses)
    for miss in misses[:30]:
        print(f"  mismatch: {miss}")

    # negative control: a copy of the model with the named pins moved must fail at exactly those pins
    if args.doctor and not failed:
        shift = 10 * args.tolerance_ps
        try:
            doctored = os.path.join(args.out, f"doctored_{args.corner}.lib")
            doctored_copy(args.liberty, args.doctor, shift, doctored)
            doctored_table = os.path.join(args.out, f"doctored_{args.corner}.tsv")
            run_session(command, {**common, "LAYOUT": wrapper, "SPEF": "", "DESIGN_NAME": module,
                                  "LIBERTY": doctored, "REPORT": doctored_table},
                        os.path.join(args.out, f"doctored_{args.corner}.log"), args.timeout)
            doctored_misses, _, _, _ = compare(flat, read_table(doctored_table), args.tolerance_ps, args.tolerance_pct)
        except (OSError, CompareError) as error:
            print(f"{tag} FAIL: cannot run the doctored copy: {error}")
            return 2
        found = sorted({miss.split(" ")[0].rstrip(":") for miss in doctored_misses})
        print(f"  doctored copy, tables of {', '.join(args.doctor)} moved by {shift:+g} ps: "
              f"{len(doctored_misses)} mismatches, at {', '.join(found) or 'no port'}")
        if found != sorted(args.doctor):
            print(f"  mismatch: the doctored copy failed at {found or 'no port'}, expected exactly {sorted(args.doctor)}")
            failed = True

    if failed:
        print(f"{tag} FAIL: {len(misses)} mismatches between {os.path.basename(args.liberty)} and the flat block")
        return 1
    print(f"{tag} PASS: {os.path.basename(args.liberty)} agrees with the flat block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
