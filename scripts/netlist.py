import gzip
import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATIONS = {"input", "output", "inout"}
SKIPPED = {"wire", "tri", "reg", "supply0", "supply1", "wand", "wor", "tri0", "tri1", "genvar",
           "parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"}
HEADER = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
RANGE = re.compile(r"^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*")
SEPARATOR = re.compile(r"\s*(,\s*)?")
PIN = re.compile(r"\.\s*(\w+)\s*\(")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # (direction, name, msb, lsb), msb None for a scalar
        self.instances = []              # (cell type, instance name, {pin: connection}, line)
        self.assigns = []                # (left, right, line)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def blank(match):
    return "\n" * match.group(0).count("\n")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    return re.sub(r"^[ \t]*`[^\n]*", "", text, flags=re.M)


def net_name(text):
    """One net as a key: escaped names keep their backslash and lose the closing space."""
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def statements(body, line):
    """Split a module body at semicolons outside escaped names, with line numbers."""
    text = ""
    for token in re.finditer(r"\\\S+|;|[^\\;]+", body):
        if token.group(0) != ";":
            text += token.group(0)
            continue
        stripped = text.lstrip()
        if stripped:
            yield line + text[:len(text) - len(stripped)].count("\n"), stripped.rstrip()
        line += text.count("\n")
        text = ""
    if text.strip():
        raise NetlistError(f"line {line}: statement without ';'")


def connections(text, line):
    """Named pin connections of one instance: {pin: connection text}."""
    pins = {}
    index = 0
    while True:
        match = SEPARATOR.match(text, index)
        index = match.end()
        if index >= len(text):
            return pins
        match = PIN.match(text, index)
        if not match:
            raise NetlistError(f"line {line}: cannot read the pins at {text[index:index + 40]!r}")
        pin = match.group(1)
        index = match.end()
        depth = 1
        start = index
        while depth:
            if index >= len(text):
                raise NetlistError(f"line {line}: pin {pin} is not closed")
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            index += 1
        pins[pin] = text[start:index - 1].strip()


def outside(text, start, end):
    """Anything between modules is an error, such as a module cut off before endmodule."""
    gap = text[start:end]
    if not gap.strip():
        return
    line = text.count("\n", 0, start + len(gap) - len(gap.lstrip())) + 1
    first = gap.strip().splitlines()[0]
    if re.match(r"module\b", first):
        raise NetlistError(f"line {line}: {first[:60]!r} has no endmodule")
    raise NetlistError(f"line {line}: text outside a module: {first[:60]!r}")


def parse(text):
    """Every module of a structural netlist."""
    text = strip_comments(text)
    modules = {}
    pattern = re.compile(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)
    position = 0
    for match in pattern.finditer(text):
        outside(text, position, match.start())
        position = match.end()
        module = Module(match.group(1))
        body = match.group(2)
        body_line = text.count("\n", 0, match.start(2)) + 1
        header_end = body.find(";")
        if header_end < 0:
            raise NetlistError(f"module {module.name}: no port list")
        header_line = body_line + body[:header_end].count("\n")
        if re.search(r"\b(input|output|inout)\b", body[:header_end]):
            raise NetlistError(f"module {module.name}: ports declared in the header are not read")
        for line, statement in statements(body[header_end + 1:], header_line):
            word = statement.split(None, 1)[0].split("[")[0]
            if word in DECLARATIONS:
                rest = statement[len(word):].strip()
                rest = re.sub(r"^(wire|logic|reg)\b\s*", "", rest)
                bits = RANGE.match(rest)
                msb, lsb = (int(bits.group(1)), int(bits.group(2))) if bits else (None, None)
                rest = rest[bits.end():] if bits else rest
                for name in rest.split(","):
                    if not re.fullmatch(IDENTIFIER, name.strip()):
                        raise NetlistError(f"line {line}: cannot read port {name.strip()!r}")
                    module.ports.append((word, net_name(name), msb, lsb))
            elif word == "assign":
                left, equals, right = statement[len(word):].partition("=")
                if not equals:
                    raise NetlistError(f"line {line}: cannot read {statement[:60]!r}")
                module.assigns.append((left.strip(), right.strip(), line))
            elif word not in SKIPPED:
                found = HEADER.match(statement)
                if not found:
                    raise NetlistError(f"line {line}: cannot read {statement[:60]!r}")
                module.instances.append((found.group(1), net_name(found.group(2)),
                                         connections(found.group(3), line), line))
        modules[module.name] = module
    outside(text, position, len(text))
    return modules


def read(path):
    return parse(read_text(path))


# KIT MODELS
def kit_models(model_folder):
    """Modules and primitives of the kit's RVT models, by name."""
    blocks = {}
    for path in sorted(model_folder.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [model_folder / "empty.v"]:
        text = read_text(path)
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.S | re.M):
            blocks.setdefault(match.group(2), match.group(0))
    return blocks


def outputs(blocks, cell_type):
    kit = KIT_CELL.match(cell_type)
    source = blocks.get(f"{kit.group(1)}_ASAP7_75t_R", "") if kit else ""
    pins = set()
    for names in re.findall(r"^\s*output\s+([\w\s,]+);", source, re.M):
        pins.update(name.strip() for name in names.split(","))
    return pins


def cell_models(module, blocks, target):
    """Kit models of the cells in the netlist, each flavour renamed from the RVT model."""
    needed = sorted({cell_type for cell_type, _, _, _ in module.instances if KIT_CELL.match(cell_type)})
    parts = ["`timescale 1ns / 1ps\n"]
    primitives = set()
    for cell_type in needed:
        base = KIT_CELL.match(cell_type).group(1)
        source = blocks.get(f"{base}_ASAP7_75t_R")
        if source is None:
            raise NetlistError(f"no kit model of {cell_type}")
        parts.append(source.replace(f"{base}_ASAP7_75t_R", cell_type, 1))
        primitives.update(re.findall(r"^\s*(altos_\w+)\s", source, re.M))
    for name in sorted(primitives):
        parts.insert(1, blocks[name])
    target.write_text("\n\n".join(parts) + "\n")
