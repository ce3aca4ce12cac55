#!/usr/bin/env python3
"""Share of SLVT standard cells (master name ending in _SL) in a netlist or DEF.

Fill, tap and decap cells are left out, and so are macros. Every other master must be an ASAP7
standard cell or a macro of design.json, so that a foreign cell cannot slip past the count.
"""
import argparse
import json
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
EXCLUDED = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$")
LIMIT_PCT = 35.0

VERILOG_KEYWORDS = {
    "input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic", "assign",
    "parameter", "localparam", "genvar", "timeunit", "timeprecision",
}


class CheckError(Exception):
    pass


def def_masters(path):
    counts = Counter()
    declared = None
    inside = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        raise CheckError(f"{path}:{number}: unparsed COMPONENTS line")
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"{path}:{number}: unparsed component line")
                counts[words[2]] += 1
            elif not words[0].startswith("+"):
                raise CheckError(f"{path}:{number}: unparsed line in COMPONENTS")
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not inside or sum(counts.values()) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, read {sum(counts.values())}")
    return counts


def verilog_statements(path):
    with open(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    source = re.sub(r"^\s*`[^\n]*", " ", source, flags=re.M)
    # escaped names may hold ';', '(' and the like up to their closing blank
    escaped = {}

    def hide(match):
        key = f"ESCAPED{len(escaped)}"
        escaped[key] = match.group(0)
        return key + " "

    source = re.sub(r"\\\S+\s", hide, source)
    for statement in source.split(";"):
        yield " ".join(statement.split())


def verilog_masters(path, top):
    modules = {}
    current = None
    for statement in verilog_statements(path):
        if not statement:
            continue
        words = statement.split(" ")
        if words[0] == "endmodule":
            current = None
            words = words[1:]
            if not words:
                continue
            statement = " ".join(words)
        if words[0] == "module":
            current = words[1].split("(")[0]
            modules[current] = Counter()
            continue
        if current is None:
            raise CheckError(f"{path}: text outside a module: {statement[:80]}")
        if words[0] in VERILOG_KEYWORDS:
            continue
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?([A-Za-z_][A-Za-z0-9_$]*|ESCAPED[0-9]+)\s*(\[[^\]]*\]\s*)?\(", statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement in {current}: {statement[:80]}")
        modules[current][match.group(1)] += 1
    if current is not None:
        raise CheckError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise CheckError(f"{path}: no module")

    if top is None:
        used = {name for counts in modules.values() for name in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{path}: cannot tell the top among {tops}; give --top")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")

    def flatten(name, depth):
        if depth > 64:
            raise CheckError(f"{path}: module nesting too deep at {name}")
        leaves = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    leaves[leaf] += count * leaf_count
            else:
                leaves[master] += count
        return leaves

    return flatten(top, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="a gate-level Verilog netlist (.v) or a DEF (.def)")
    parser.add_argument("--design", default="design.json", help="design description that lists the macros")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        with open(args.design) as text:
            macros = set(json.load(text).get("macros") or [])
        if args.layout.endswith(".def"):
            counts = def_masters(args.layout)
        elif args.layout.endswith((".v", ".sv")):
            counts = verilog_masters(args.layout, args.top)
        else:
            raise CheckError(f"{args.layout}: neither .def nor .v")
    except (OSError, ValueError, CheckError) as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 2

    unknown = sorted(master for master in counts if master not in macros and not STANDARD_CELL.match(master))
    if unknown:
        print(f"SLVT SHARE FAIL: masters that are neither ASAP7 cells nor macros: {' '.join(unknown[:10])}")
        return 2

    excluded = Counter()
    cells = 0
    slvt = 0
    for master, count in counts.items():
        if master in macros:
            continue
        found = EXCLUDED.match(master)
        if found:
            excluded[found.group(1)] += count
            continue
        cells += count
        if master.endswith("_SL"):
            slvt += count
    if cells == 0:
        print(f"SLVT SHARE FAIL: no standard cell in {args.layout}")
        return 2

    share = 100.0 * slvt / cells
    left_out = ", ".join(f"{kind} {count}" for kind, count in sorted(excluded.items())) or "none"
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"standard cells {cells}, SLVT {slvt}; left out: {left_out}")
    print(f"SLVT SHARE {verdict}: {share:.2f}% of standard cells (limit {args.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
