#!/usr/bin/env python3
"""Standard cells of one or more DEFs, counted by the class of work that added them."""
import argparse
import re
import sys

# by instance name, as the repair and tree commands name what they add
CLASSES = [
    ("taps and row ends", lambda name, master: master.startswith("TAPCELL") or name.startswith("PHY_EDGE_ROW")),
    ("fill and decap", lambda name, master: re.match(r"(FILLER|DECAP)", master) is not None),
    ("port buffers", lambda name, master: re.match(r"(input|output|eco_port_buffer_)\d*", name) is not None
        or name.endswith("_input") or name.startswith("scan_out_buffer")),
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("clock trunk and trees", lambda name, master: re.match(r"(clkbuf|clkload|clk_|cts_)", name) is not None),
    ("hold buffers", lambda name, master: re.match(r"hold\d+", name) is not None),
    ("design repair (slew, capacitance, fanout, length)",
        lambda name, master: re.match(r"(load_slew|max_cap|max_length|fanout|wire|split)\d*", name) is not None),
    ("timing repair (placement and setup)",
        lambda name, master: re.match(r"(rebuffer|clone|gate_clone|buffer)\d*", name) is not None),
]


def components(path):
    found = []
    inside = False
    pending = ""
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return found
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"{path}: unparsed component line: {' '.join(words)[:80]}")
            found.append((words[1].replace("\\", ""), words[2]))
    raise SystemExit(f"{path}: no END COMPONENTS")


def classify(name, master):
    for label, test in CLASSES:
        if test(name, master):
            return label
    return "synthesis netlist"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="STAGE=FILE.def")
    parser.add_argument("--max", type=int, help="fail if the last DEF holds more standard cells than this")
    args = parser.parse_args()
    labels = ["synthesis netlist"] + [label for label, _ in CLASSES]
    table = {}
    stages = []
    for item in args.defs:
        stage, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"give STAGE=FILE, not {item}")
        stages.append(stage)
        counts = dict.fromkeys(labels, 0)
        macros = 0
        for name, master in components(path):
            if master.startswith("fake"):
                macros += 1
                continue
            counts[classify(name, master)] += 1
        if macros != 12:
            raise SystemExit(f"{path}: {macros} SRAMs, expected 12")
        table[stage] = counts
    print("| class | " + " | ".join(stages) + " |")
    for label in labels:
        print(f"| {label} | " + " | ".join(str(table[stage][label]) for stage in stages) + " |")
    for stage in stages:
        logic = sum(count for label, count in table[stage].items()
                    if label not in ("taps and row ends", "fill and decap"))
        print(f"{stage}: {logic} standard cells besides taps, fill and decap")
    if args.max is not None:
        if logic > args.max:
            print(f"CELL COUNT FAIL: {stages[-1]} holds {logic} standard cells, over {args.max}")
            return 1
        print(f"CELL COUNT PASS: {stages[-1]} holds {logic} standard cells, at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
