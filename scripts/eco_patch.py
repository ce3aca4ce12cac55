#!/usr/bin/env python3
"""Functional patch of a routed layout from the synthesized netlist of the patched RTL.

Registers, clock gates and macros keep their names from synthesis to layout, so both netlists are simulated with
the same random values on every register and macro output and every input port. An input of a register, clock gate
or macro, or an output port, whose values differ between the two is an endpoint to patch. Its cone is rebuilt from
the new netlist: a new net whose values equal those of a layout net reuses that net, and every other gate is added.
Gates of the layout that then drive nothing are swept. The patched layout netlist is simulated again with other
values, and every endpoint must agree with the new netlist. The equivalence check of sign-off is the proof; this is
the patch and its first check.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
CLOCK_PINS = {"CLK", "clk"}


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    head = text.index(");")
    body = text[head + 2:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            if kind == "wire":
                continue
            for name in match.group(5).split(","):
                name = strip_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"eco_patch: {path}: assign statements are not handled: {statement[:120]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: {path}: unparsed statement: {statement[:160]}")
        cell, name, connections = match.group(1), strip_name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            value = pin.group(2)
            if not value:
                continue
            if value.startswith("{"):
                bits = [strip_name(bit) for bit in value.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            else:
                pins[pin.group(1)] = strip_name(value)
        instances[name] = (cell, pins)
    return ports, instances


def parse_liberty(paths):
    """cell -> {pin: direction}, and cell -> {output pin: function as a Python expression}"""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1).upper()
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return directions, functions


def parse_lef_directions(paths, directions):
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro].setdefault(pin, words[1].upper())


def is_boundary(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "fake", "TAP", "FILLER", "DECAP"))


class Netlist:
    def __init__(self, path, directions, functions, ports=None, instances=None):
        self.path = path
        if instances is None:
            ports, instances = parse_netlist(path)
        self.ports = ports
        self.instances = instances
        self.directions = directions
        self.functions = functions
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in self.directions and cell.startswith(("TAP", "FILL", "DECAP")):
                self.directions[cell] = {}
            if cell not in self.directions:
                raise SystemExit(f"eco_patch: {self.path}: no pin directions for {cell}")
            for pin, net in pins.items():
                direction = self.directions[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {self.path}: {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                if port in self.driver:
                    raise SystemExit(f"eco_patch: {self.path}: input port {port} is driven inside")
                self.driver[port] = ("", port)

    def input_pins(self, name):
        cell, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[cell][pin] != "OUTPUT")

    def leaf(self, net):
        """the leaf that a net stands for, or None where a gate computes it"""
        if re.fullmatch(r"1'b[01]", net):
            return ("C", net[-1])
        if net not in self.driver:
            return ("U", net)
        name, pin = self.driver[net]
        if name == "":
            return ("P", net)
        cell = self.instances[name][0]
        if is_boundary(cell) or pin not in self.functions.get(cell, {}):
            return ("B", name, pin)
        return None

    def simulate(self, seed):
        values = {}
        for net in self.driver:
            self.value(net, values, seed)
        return values

    def value(self, net, values, seed):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                values[top] = leaf_value(leaf, seed)
                stack.pop()
                continue
            name, pin = self.driver[top]
            sources = self.input_pins(name)
            missing = [source for _, source in sources if source not in values]
            if missing:
                if len(stack) > 4 * len(self.driver):
                    raise SystemExit(f"eco_patch: {self.path}: combinational loop through {name}")
                stack.extend(missing)
                continue
            cell = self.instances[name][0]
            scope = {p: values[s] for p, s in sources}
            expression = self.functions[cell][pin]
            if expression.strip() in ("0", "1"):
                result = MASK if expression.strip() == "1" else 0
            else:
                result = eval(expression, {"__builtins__": {}}, scope) & MASK
            values[top] = result
            stack.pop()
        return values[net]


def leaf_value(leaf, seed):
    if leaf[0] == "C":
        return MASK if leaf[1] == "1" else 0
    digest = hashlib.sha256((seed + "|" + "|".join(leaf)).encode()).digest()
    state = int.from_bytes(digest, "big")
    value = 0
    # blocks of 64 patterns with a bias of 1/8, 1/2 or 7/8, so that wide terms also switch
    for block in range(PATTERNS // 64):
        state = (state * 6364136223846793005 + 1442695040888963407) % (1 << 256)
        bias = (state >> 200) % 3
        words = []
        for _ in range(3):
            state = (state * 6364136223846793005 + 1442695040888963407) % (1 << 256)
            words.append((state >> 64) & ((1 << 64) - 1))
        if bias == 0:
            chunk = words[0] & words[1] & words[2]
        elif bias == 1:
            chunk = words[0]
        else:
            chunk = words[0] | words[1] | words[2]
        value |= chunk << (64 * block)
    return value


class Edits:
    def __init__(self, prefix, layout):
        self.prefix = prefix
        self.layout = layout
        self.added = []
        self.nets = []
        self.connections = []
        self.disconnections = []
        self.flops = {}
        self.swept = []
        self.reused = set()
        self.counter = 0
        self.tie_nets = {}
        self.removed_loads = defaultdict(set)
        self.added_loads = defaultdict(int)
        self.anchors = []

    def new_net(self):
        self.counter += 1
        name = f"{self.prefix}net{self.counter}"
        self.nets.append(name)
        return name

    def new_flop(self, name, cell):
        scan_cell = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", cell)
        output = self.new_net()
        self.flops[name] = (scan_cell, output)
        self.added.append((name, scan_cell))
        self.connections.append((name, "QN", output))

    def tie(self, value):
        if value not in self.tie_nets:
            cell = "TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R"
            name = f"{self.prefix}tie{value}"
            net = self.new_net()
            self.added.append((name, cell))
            self.connections.append((name, "H" if value == "1" else "L", net))
            self.tie_nets[value] = net
        return self.tie_nets[value]

    def add_gate(self, source_name, cell, output_pin, inputs):
        name = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", source_name).strip("_")
        output = self.new_net()
        self.added.append((name, cell))
        self.connections.append((name, output_pin, output))
        for pin, net in inputs.items():
            self.connections.append((name, pin, net))
            self.added_loads[net] += 1
        return output

    def reconnect(self, name, pin, net):
        old = self.layout.instances[name][1].get(pin)
        if old == net:
            return False
        if old is not None:
            self.disconnections.append((name, pin))
            self.removed_loads[old].add((name, pin))
        self.connections.append((name, pin, net))
        self.added_loads[net] += 1
        return True

    def sweep(self):
        """gates of the layout whose outputs no longer reach a load"""
        layout = self.layout
        load_count = {net: len(loads) for net, loads in layout.loads.items()}
        for net, loads in self.removed_loads.items():
            load_count[net] = load_count.get(net, 0) - len(loads)
        for net, count in self.added_loads.items():
            load_count[net] = load_count.get(net, 0) + count
        output_ports = {port for port, kind in layout.ports.items() if kind == "output"}
        dead = set()
        work = list(self.removed_loads)
        while work:
            net = work.pop()
            if net in output_ports or load_count.get(net, 0) > 0 or net not in layout.driver:
                continue
            name, pin = layout.driver[net]
            if name == "" or name in dead:
                continue
            cell, pins = layout.instances[name]
            if is_boundary(cell) or any(n in layout.ports for n in pins.values()):
                continue
            outputs = [n for p, n in pins.items() if layout.directions[cell][p] == "OUTPUT"]
            if any(n in output_ports or load_count.get(n, 0) > 0 for n in outputs):
                continue
            dead.add(name)
            for p, n in pins.items():
                if layout.directions[cell][p] != "OUTPUT":
                    load_count[n] = load_count.get(n, 0) - 1
                    work.append(n)
        self.swept = sorted(dead)

    def apply(self):
        """the layout netlist with the edits, for the check"""
        instances = {name: (cell, dict(pins)) for name, (cell, pins) in self.layout.instances.items()}
        for name in self.swept:
            del instances[name]
        for name, cell in self.added:
            instances[name] = (cell, {})
        for name, pin in self.disconnections:
            del instances[name][1][pin]
        for name, pin, net in self.connections:
            instances[name][1][pin] = net
        return instances

    def write(self, path):
        with open(path, "w") as out:
            out.write("# generated by scripts/eco_patch.py: database edits of the functional patch\n")
            out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
            # the database keeps brackets of escaped names with a backslash, and bus bits without
            out.write("proc eco_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
                      "  if {$net eq \"NULL\"} { set net [[ord::get_db_block] findNet [eco_escaped $name]] }\n"
                      "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }\n  return $net\n}\n")
            out.write("proc eco_inst {name} {\n  set inst [[ord::get_db_block] findInst [eco_escaped $name]]\n"
                      "  if {$inst eq \"NULL\"} { set inst [[ord::get_db_block] findInst $name] }\n"
                      "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }\n  return $inst\n}\n")
            out.write("proc eco_escaped {name} {\n  string map {\\[ \\\\\\[ \\] \\\\\\]} $name\n}\n")
            for name in self.swept:
                out.write(f"odb::dbInst_destroy [eco_inst {{{name}}}]\n")
            for net in self.nets:
                out.write(f"odb::dbNet_create $block {{{net}}}\n")
            for name, cell in self.added:
                out.write(f"odb::dbInst_create $block [$db findMaster {cell}] [eco_escaped {{{name}}}]\n")
            for name, pin in self.disconnections:
                out.write(f"[[eco_inst {{{name}}}] findITerm {{{pin}}}] disconnect\n")
            for name, pin, net in self.connections:
                out.write(f"[[eco_inst {{{name}}}] findITerm {{{pin}}}] connect [eco_net {{{net}}}]\n")
            touched = set(self.nets)
            touched.update(self.layout.instances[name][1][pin] for name, pin in self.disconnections)
            touched.update(net for _, _, net in self.connections)
            for name in self.swept:
                touched.update(self.layout.instances[name][1].values())
            touched = sorted(net for net in touched if not re.fullmatch(r"1'b[01]", net))
            out.write("set eco_new_cells {\n" + "".join(f"  {{{name}}}\n" for name, _ in self.added) + "}\n")
            out.write("set eco_touched_nets {\n" + "".join(f"  {{{net}}}\n" for net in touched) + "}\n")
            out.write("set eco_new_registers {\n" +
                      "".join(f"  {{{{{name}}} {{{anchor}}}}}\n" for name, anchor in self.anchors) + "}\n")


def endpoints(netlist, inserted_ports):
    """inputs of registers, clock gates and macros, and output ports, without clock pins and scan

    The layout's scan chains drive the scan outputs and the clock gates' test enables, which synthesis leaves
    tied, so those are not compared.
    """
    points = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not is_boundary(cell):
            continue
        for pin, net in sorted(pins.items()):
            if netlist.directions[cell][pin] == "OUTPUT" or pin in CLOCK_PINS:
                continue
            if cell.startswith("ICG") and pin == "SE":
                continue
            points.append((name, pin, net))
    for port, kind in sorted(netlist.ports.items()):
        if kind == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted_ports):
            points.append(("", port, port))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs, for their pin directions")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout's scan drives, as patterns")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--doctor", action="store_true",
                        help="leave the first changed register input unpatched, so that the check must fail")
    args = parser.parse_args()

    directions, functions = parse_liberty(args.liberty)
    parse_lef_directions(args.lef, directions)
    new = Netlist(args.new, directions, functions)
    layout = Netlist(args.layout, directions, functions)

    # two sets of values, so that a net is reused only where both agree
    new_first, new_second = new.simulate("patch"), new.simulate("second")
    layout_first, layout_second = layout.simulate("patch"), layout.simulate("second")
    new_values = {net: (value, new_second[net]) for net, value in new_first.items()}
    layout_values = {net: (value, layout_second[net]) for net, value in layout_first.items()}
    constant = {(0, 0): "0", (MASK, MASK): "1"}

    new_registers = sorted(name for name, (cell, _) in new.instances.items()
                           if is_boundary(cell) and name not in layout.instances)
    lost = sorted(name for name, (cell, _) in layout.instances.items()
                  if cell.startswith(("DFF", "SDF", "ICG", "fake")) and name not in new.instances)
    if lost:
        raise SystemExit(f"eco_patch: registers of the layout that the patch removes are not handled: {lost[:5]}")

    # Nets of the new netlist that read a new register. Such a function cannot exist in the layout, so these
    # nets are never matched to a layout net, and every endpoint that reads one is patched: the random values
    # alone missed three such endpoints (two slot flags and a gearbox count) of the first patch.
    reads_new = {}
    for net in new.driver:
        stack = [net]
        while stack:
            top = stack[-1]
            if top in reads_new:
                stack.pop()
                continue
            leaf = new.leaf(top)
            if leaf is not None:
                reads_new[top] = leaf[0] == "B" and leaf[1] in new_registers
                stack.pop()
                continue
            sources = [source for _, source in new.input_pins(new.driver[top][0])]
            missing = [source for source in sources if source not in reads_new]
            if missing:
                stack.extend(missing)
                continue
            reads_new[top] = any(reads_new[source] for source in sources)
            stack.pop()

    changed = []
    for name, pin, net in endpoints(new, args.inserted_port):
        if reads_new.get(net, False) and name not in new_registers:
            changed.append((name, pin, net))
            continue
        if name == "":
            layout_net = pin
        elif name in new_registers:
            changed.append((name, pin, net))
            continue
        else:
            layout_net = layout.instances[name][1].get(pin)
        if layout_net is None or layout_values.get(layout_net) != new_values[net]:
            changed.append((name, pin, net))

    # layout nets by their values; output port nets stand for their port buffer's input
    by_value = {}
    output_ports = {port for port, kind in layout.ports.items() if kind == "output"}
    for net, value in layout_values.items():
        if net in output_ports or value in constant:
            continue
        leaf = layout.leaf(net)
        if leaf is not None and leaf[0] == "B" and leaf[2] in ("GCLK",):
            continue
        by_value.setdefault(value, net)

    edits = Edits(args.prefix, layout)
    for name in new_registers:
        cell = new.instances[name][0]
        if not cell.startswith("DFFHQN"):
            raise SystemExit(f"eco_patch: new register {name} is a {cell}, which has no scan twin here")
        edits.new_flop(name, cell)

    resolved = {}

    def resolve(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in resolved:
                stack.pop()
                continue
            value = new_values[top]
            leaf = new.leaf(top)
            if leaf is not None and leaf[0] == "B" and leaf[1] in edits.flops:
                resolved[top] = edits.flops[leaf[1]][1]
                stack.pop()
                continue
            if value in constant and (leaf is None or leaf[0] == "C"):
                resolved[top] = edits.tie(constant[value])
                stack.pop()
                continue
            if value in by_value and not reads_new[top]:
                resolved[top] = by_value[value]
                edits.reused.add(by_value[value])
                stack.pop()
                continue
            if leaf is not None:
                raise SystemExit(f"eco_patch: the leaf {leaf} has no net in the layout")
            name, pin = new.driver[top]
            sources = new.input_pins(name)
            missing = [source for _, source in sources if source not in resolved]
            if missing:
                stack.extend(missing)
                continue
            cell = new.instances[name][0]
            resolved[top] = edits.add_gate(name, cell, pin, {p: resolved[s] for p, s in sources})
            stack.pop()
        return resolved[net]

    moved = 0
    if args.doctor:
        changed = changed[1:]
    for name, pin, net in changed:
        target = resolve(net)
        if name == "":
            driver, _ = layout.driver[pin]
            cell = layout.instances[driver][0]
            if not cell.startswith("BUF"):
                raise SystemExit(f"eco_patch: output port {pin} is driven by {cell}, not by a port buffer")
            moved += edits.reconnect(driver, "A", target)
        elif name in edits.flops:
            edits.connections.append((name, pin, target))
            edits.added_loads[target] += 1
        else:
            moved += edits.reconnect(name, pin, target)

    edits.sweep()

    # Each new register takes the clock leaf, scan enable and place in its scan chain of an existing register
    # of the same clock: the one that its next state reads most often.
    for name in new_registers:
        clock = new.instances[name][1].get("CLK")
        counts = defaultdict(int)
        seen = set()
        stack = [new.instances[name][1]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = new.leaf(net)
            if leaf is None:
                stack.extend(source for _, source in new.input_pins(new.driver[net][0]))
            elif leaf[0] == "B" and leaf[1] in layout.instances and leaf[1] not in new_registers:
                cell, pins = new.instances[leaf[1]]
                if cell.startswith("DFF") and pins.get("CLK") == clock:
                    counts[leaf[1]] += 1
        if not counts:
            raise SystemExit(f"eco_patch: new register {name} reads no register of its own clock")
        anchor = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
        edits.anchors.append((name, anchor))

    # check: the patched layout netlist against the new netlist, with other values
    patched = Netlist("patched layout", directions, functions, dict(layout.ports), edits.apply())
    check_new = new.simulate("check")
    check_patched = patched.simulate("check")
    failures = []
    for name, pin, net in endpoints(new, args.inserted_port):
        patched_net = pin if name == "" else patched.instances[name][1].get(pin)
        if patched_net is None or check_patched.get(patched_net) != check_new[net]:
            failures.append(f"{name}/{pin}" if name else pin)
    edits.write(args.tcl)

    with open(args.summary, "w") as summary:
        summary.write(f"changed endpoints\t{len(changed)}\n")
        summary.write(f"pins moved\t{moved}\n")
        summary.write(f"new registers\t{len(new_registers)}\n")
        summary.write(f"gates added\t{len(edits.added) - len(new_registers)}\n")
        summary.write(f"cells swept\t{len(edits.swept)}\n")
        summary.write(f"layout nets reused\t{len(edits.reused)}\n")
        summary.write(f"endpoints that differ after the patch\t{len(failures)}\n")
        for point in failures:
            summary.write(f"differs\t{point}\n")
        for name, pin, _ in changed:
            summary.write(f"endpoint\t{name}\t{pin}\n")
        for name in edits.swept:
            summary.write(f"swept\t{name}\t{layout.instances[name][0]}\n")
        for name, cell in edits.added:
            summary.write(f"added\t{name}\t{cell}\n")
    for line in open(args.summary).read().splitlines()[:7]:
        print("eco_patch: " + line.replace("\t", ": "))
    if failures:
        print(f"eco_patch: FAIL, {len(failures)} endpoints differ after the patch, first {failures[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
