"""Reads a flat gate-level Verilog netlist: its cells with their pin connections, and its assign statements."""
import re

KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def concatenation(text, path):
    # most significant bit first
    if not text.endswith("}"):
        raise NetlistError(f"{path}: unparsed concatenation {text[:60]}")
    bits = []
    for item in text[1:-1].split(","):
        item = item.strip()
        constant = re.fullmatch(r"([0-9]+)'b([01]+)", item)
        bus = re.fullmatch(r"(\S+)\[([0-9]+):([0-9]+)\]", item)
        if constant:
            bits += [f"1'b{digit}" for digit in constant.group(2).zfill(int(constant.group(1)))]
        elif bus and not item.startswith("\\"):
            high, low = int(bus.group(2)), int(bus.group(3))
            step = -1 if high >= low else 1
            bits += [f"{bus.group(1)}[{index}]" for index in range(high, low + step, step)]
        elif item:
            bits.append(net_name(item))
        else:
            raise NetlistError(f"{path}: empty item in {text[:60]}")
    return bits


def read_netlist(path):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    source = re.sub(r"^\s*`[^\n]*", " ", source, flags=re.M)
    escaped = []

    def hide(match):
        escaped.append(match.group(0)[1:].rstrip())
        return f" @{len(escaped) - 1}@ "

    source = re.sub(r"\\\S+\s", hide, source)

    def show(text):
        return re.sub(r"@([0-9]+)@", lambda match: escaped[int(match.group(1))], text)

    cells = {}
    aliases = []
    modules = 0
    inside = False
    for statement in source.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            inside = False
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            modules += 1
            inside = True
            continue
        if not inside:
            raise NetlistError(f"{path}: text outside a module: {show(statement)[:80]}")
        word = statement.split(" ")[0]
        if word in KEYWORDS:
            continue
        if word == "assign":
            match = re.fullmatch(r"assign (.+?) = (.+)", statement)
            if not match:
                raise NetlistError(f"{path}: unparsed assign: {show(statement)[:80]}")
            aliases.append((net_name(show(match.group(1))), net_name(show(match.group(2)))))
            continue
        match = re.fullmatch(r"(\S+) (@[0-9]+@|[A-Za-z_][A-Za-z0-9_$]*) ?\((.*)\)", statement)
        if not match:
            raise NetlistError(f"{path}: unparsed statement: {show(statement)[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+) ?\(([^()]*)\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = concatenation(show(net), path)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net_name(show(net))
        cells[show(match.group(2))] = (match.group(1), pins)
    if modules != 1 or inside:
        raise NetlistError(f"{path}: expected one complete flat module, found {modules}")
    return cells, aliases
