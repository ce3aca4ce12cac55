#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level netlist from scan_in[n] to scan_out[n]."""
import argparse
import re
import sys
from collections import defaultdict

from gate_netlist import NetlistError, read_netlist

SCAN_FLOP = re.compile(r"^SDFH[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx[0-9a-z]+|HB[0-9]xp[0-9]+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INVx[0-9a-z]+_ASAP7_75t_(L|R|SL)$")


class TraceError(Exception):
    pass


def trace(cells, aliases, chains):
    # nets joined by assign statements are one net
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads[root(net)].append((name, pin))
    outputs = {root(f"scan_out[{n}]"): n for n in range(chains)}

    def targets(net, inverted, depth):
        found = []
        if net in outputs:
            found.append(("out", outputs[net], inverted))
        for name, pin in loads[net]:
            master, pins = cells[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inverted))
            elif pin == "A" and depth < 16 and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                flip = inverted ^ bool(INVERTER.match(master))
                found.extend(targets(root(pins["Y"]), flip, depth + 1))
        return found

    result = []
    used = set()
    for chain in range(chains):
        net = root(f"scan_in[{chain}]")
        flops = []
        parity = 0
        while True:
            found = targets(net, False, 0)
            # a buffer on the path may also feed functional logic; only scan inputs and ports count
            if not found:
                where = f"after {flops[-1]}" if flops else "at scan_in"
                raise TraceError(f"chain {chain} breaks {where} (stage {len(flops)}): no scan input or scan_out follows")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise TraceError(f"chain {chain} forks after stage {len(flops)}: {names}")
            kind, target, inverted = found[0]
            parity ^= inverted
            if kind == "out":
                if target != chain:
                    raise TraceError(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in used:
                raise TraceError(f"chain {chain} reaches {target} a second time")
            used.add(target)
            flops.append(target)
            parity ^= 1
            qn = cells[target][1].get("QN")
            if qn is None:
                raise TraceError(f"chain {chain}: {target} has no QN net")
            net = root(qn)
        if not flops:
            raise TraceError(f"chain {chain} holds no flop")
        result.append((chain, len(flops), parity, flops[0], flops[-1]))

    unchained = sorted(name for name, (master, _) in cells.items() if SCAN_FLOP.match(master) and name not in used)
    if unchained:
        raise TraceError(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    return result, len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--out", help="tab-separated chain table: chain, length, inverted, first flop, last flop")
    args = parser.parse_args()

    try:
        cells, aliases = read_netlist(args.netlist)
        chains, flops = trace(cells, aliases, args.chains)
    except (OSError, NetlistError, TraceError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    if args.out:
        with open(args.out, "w") as table:
            for row in chains:
                table.write("\t".join(str(value) for value in row) + "\n")
    lengths = [row[1] for row in chains]
    print(f"SCAN TRACE: {len(chains)} chains, {flops} scan flops, lengths {min(lengths)} to {max(lengths)}")
    if max(lengths) > args.max_length:
        print(f"SCAN TRACE FAIL: a chain of {max(lengths)} flops, above {args.max_length}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
