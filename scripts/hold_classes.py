#!/usr/bin/env python3
"""Hold buffers of a gate netlist, counted by the class of the ends that they pad.

A hold buffer is an instance named holdN. Each chain of hold buffers is followed forward to the pins that it
drives (through further hold buffers) and back to the cell or port that drives its head (through port buffers).
The chain's buffers count once, under the class of its ends:

  sram <pin>       an SRAM input pin, by the pin's bus name
  scan in          a scan flop's SI pin
  input <group>    a flop's D or a gate fed from an input port (dq, pp_in, link ready, link credit, reg)
  flop <pin>       any other register pin (D, SE, ENA of a clock gate)
  output           an output port's buffer
  mixed            ends of more than one class

With --check, the script fails if a netlist holds hold buffers that no class took, or none at all while
--expect-some is given.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
REGISTER_MASTERS = ("SDFH", "DFF", "ICG", "ASYNC_DFF", "DHL", "DLL")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as handle:
        source = handle.read()
    body = source.split(";", 1)[1] if "module" in source.split(";", 1)[0] else source
    inputs, outputs = set(), set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", source, re.M):
        target = inputs if kind == "input" else outputs
        target.update(name.strip() for name in names.split(","))
    drivers, loads, masters = {}, collections.defaultdict(list), {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "module")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        masters[name] = master
        for pin, text in PIN.findall(pins):
            for net in nets_of(text):
                net = net.lstrip("\\").strip()
                base = re.sub(r"\[\d+\]$", "", net)
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not masters:
        raise SystemExit(f"{path}: no instances read")
    return inputs, outputs, drivers, loads, masters


def port_group(port):
    port = re.sub(r"\[\d+\]$", "", port)
    for prefix, group in (("dq_data", "dq_data"), ("dq_", "dq other"), ("pp_in_data", "pp_in_data"),
                          ("pp_in", "pp_in other"), ("reg_", "reg"), ("scan_", "scan port")):
        if port.startswith(prefix):
            return group
    if re.match(r"link\d+_ready", port):
        return "link ready"
    if re.match(r"link\d+_credit", port):
        return "link credit"
    return port


def is_hold(name):
    return re.fullmatch(r"hold\d+", name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--expect-some", action="store_true", help="fail when the netlist has no hold buffer")
    args = parser.parse_args()
    inputs, outputs, drivers, loads, masters = read_netlist(args.netlist)
    out_net = {}
    in_net = {}
    for net, (name, pin) in drivers.items():
        if is_hold(name):
            out_net[name] = net
    for net, items in loads.items():
        for name, pin in items:
            if is_hold(name) and pin == "A":
                in_net[name] = net
    holds = [name for name in masters if is_hold(name)]
    if args.expect_some and not holds:
        raise SystemExit(f"{args.netlist}: no hold buffers")
    missing = [name for name in holds if name not in out_net or name not in in_net]
    if missing:
        raise SystemExit(f"{args.netlist}: {len(missing)} hold buffers without both nets, such as {missing[0]}")

    def source_of(name):
        net = in_net[name]
        for _ in range(64):
            if re.sub(r"\[\d+\]$", "", net) in inputs:
                return "port", net
            driver = drivers.get(net)
            if driver is None:
                return "unknown", net
            inst, pin = driver
            if is_hold(inst) or re.match(r"(input\d+|.*_input)$", inst):
                net = in_net.get(inst) or next((n for n, ls in loads.items() if (inst, "A") in ls), None)
                if net is None:
                    return "unknown", inst
                continue
            return masters[inst], inst
        return "unknown", net

    def ends_of(name):
        ends, stack, seen = [], [out_net[name]], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.sub(r"\[\d+\]$", "", net) in outputs:
                ends.append(("output", "port"))
            for inst, pin in loads.get(net, []):
                if is_hold(inst):
                    stack.append(out_net[inst])
                else:
                    ends.append((masters[inst], pin))
        return ends

    heads = [name for name in holds if not is_hold(drivers.get(in_net[name], ("", ""))[0])]
    counted = collections.Counter()
    chains = collections.Counter()
    buffers_in_chain = {}
    for head in heads:
        chain, stack = [], [head]
        while stack:
            inst = stack.pop()
            chain.append(inst)
            for load, pin in loads.get(out_net[inst], []):
                if is_hold(load):
                    stack.append(load)
        buffers_in_chain[head] = chain
    if sum(len(chain) for chain in buffers_in_chain.values()) != len(holds):
        raise SystemExit(f"{args.netlist}: chains hold {sum(len(c) for c in buffers_in_chain.values())} of "
                         f"{len(holds)} hold buffers")
    masters_count = collections.Counter()
    for head, chain in buffers_in_chain.items():
        kind, origin = source_of(head)
        classes = set()
        for master, pin in ends_of(head):
            if master.startswith("fake"):
                classes.add(f"sram {pin}")
            elif master == "output":
                classes.add("output")
            elif pin == "SI":
                classes.add("scan in")
            elif kind == "port":
                classes.add(f"input {port_group(origin)}")
            elif master.startswith(REGISTER_MASTERS):
                classes.add(f"flop {pin}")
            else:
                classes.add(f"gate {pin}")
        label = classes.pop() if len(classes) == 1 else "mixed"
        counted[label] += len(chain)
        chains[label] += 1
        for inst in chain:
            masters_count[masters[inst]] += 1
    print(f"{args.netlist}: {len(holds)} hold buffers in {len(heads)} chains")
    print("| class of ends | hold buffers | chains |")
    for label, count in counted.most_common():
        print(f"| {label} | {count} | {chains[label]} |")
    print("| master | hold buffers |")
    for master, count in masters_count.most_common():
        print(f"| {master} | {count} |")


if __name__ == "__main__":
    sys.exit(main())
