"""Ports and instances of a flat gate-level netlist, with bus pins split into bits."""

import re


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise SystemExit(f"error: concatenation not understood: {expression[:60]}")
        return [plain_name(part) for part in expression[1:-1].split(",")]
    return [plain_name(expression)]


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise SystemExit(f"error: {path} holds {len(modules)} modules, a flat netlist is expected")
    ports = []
    instances = []
    aliases = []
    for statement in modules[0].split(";"):
        statement = statement.strip()
        alias = re.match(r"^assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^=\s]+)$", statement)
        if alias:
            aliases.append((plain_name(alias.group(1)), plain_name(alias.group(2))))
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = plain_name(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append(f"{name}[{bit}]")
                else:
                    ports.append(name)
            continue
        if not statement or re.match(r"^(module|wire|endmodule|reg|supply0|supply1)\b", statement):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"error: statement not understood: {statement[:80]}")
        master, name, body = match.groups()
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^{}]*\})|[^()]*?)\s*\)", body):
            if not expression:
                continue
            bits = split_bits(expression)
            if len(bits) == 1 and not expression.startswith("{"):
                pins.append((pin, bits[0]))
            else:
                for index, net in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", net))
        instances.append((plain_name(name), master, pins))
    return ports, instances, aliases
