import re

STATEMENT = re.compile(r"((?:\\\S+\s|[^;])*);", re.S)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = re.compile(rf"\s*({IDENTIFIER})\s*(?:\[\s*(\d+)\s*\])?\s*$")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
CONSTANT = re.compile(r"\s*(\d+)'[bB]([01xXzZ]+)\s*$")
PIN = re.compile(rf"\.({IDENTIFIER})\s*\(")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def bits_of(module, text):
    """Names of the nets of an expression, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(f"cannot read {text!r}")
        bits = []
        for part in split_top(text[1:-1]):
            bits += bits_of(module, part)
        return bits
    constant = CONSTANT.match(text)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(2).rjust(width, "0")[-width:]
        return ["1'b" + digit.lower() for digit in digits]
    match = BIT.match(text)
    if not match:
        raise ValueError(f"cannot read {text!r}")
    name = clean(match.group(1))
    if match.group(2) is not None:
        return [f"{name}[{match.group(2)}]"]
    return module.port_bits(name)


def read(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    modules = {}
    module = None
    tail = 0
    for match in STATEMENT.finditer(text):
        tail = match.end()
        statement = match.group(1).strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            header = re.match(rf"module\s+({IDENTIFIER})\s*(?:\((.*)\))?\s*$", statement, re.S)
            if not header:
                raise ValueError(f"{path}: cannot read {statement[:60]!r}")
            module = Module(clean(header.group(1)))
            module.ports = [clean(port) for port in split_top(header.group(2) or "") if port.strip()]
            modules[module.name] = module
        elif module is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:60]!r}")
        elif keyword in ("input", "output", "inout", "wire"):
            rest = words[1]
            width = RANGE.match(rest.strip())
            if width:
                rest = rest.strip()[width.end():]
            for name in split_top(rest):
                name = clean(name)
                if width:
                    module.widths[name] = (int(width.group(1)), int(width.group(2)))
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            lefts, rights = bits_of(module, left), bits_of(module, right)
            if len(lefts) != len(rights):
                raise ValueError(f"{path}: widths differ in {statement[:60]!r}")
            module.aliases += list(zip(lefts, rights))
        else:
            instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read {statement[:60]!r}")
            cell, name, body = clean(instance.group(1)), clean(instance.group(2)), instance.group(3)
            pins = {}
            for part in split_top(body):
                part = part.strip()
                if not part:
                    continue
                pin = PIN.match(part)
                if not pin or not part.endswith(")"):
                    raise ValueError(f"{path}: {name}: positional or unreadable connection {part[:60]!r}")
                pins[clean(pin.group(1))] = part[pin.end():-1]
            module.instances[name] = (cell, pins)
    rest = text[tail:].split()
    if module is not None and rest[:1] == ["endmodule"]:
        module = None
        rest = rest[1:]
    if rest:
        raise ValueError(f"{path}: cannot read the end of the file: {' '.join(rest)[:60]!r}")
    if module is not None:
        raise ValueError(f"{path}: module {module.name} has no endmodule")
    return modules
