import re

# layers taken out of the stack, with every via that names one of them
UPPER_LAYERS = ("V7", "M8", "V8", "M9", "V9")

LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING")


class LefBlock:
    def __init__(self, kind, name, lines):
        self.kind = kind
        self.name = name
        self.lines = lines

    def layers(self):
        """Layers named by a via or via rule."""
        return [m.group(1) for line in self.lines[1:] if (m := re.match(r"\s*LAYER\s+(\S+)\s*;", line))]

    def body(self):
        """The definition without blank lines or comments, for comparison."""
        return [line.split("#")[0].strip() for line in self.lines if line.split("#")[0].strip()]


def lef_parts(text):
    """Split a LEF into top-level blocks and the loose lines between them, in order."""
    parts = []
    block = None
    for line in text.splitlines(keepends=True):
        if block is None:
            words = line.split()
            if words and words[0] in LEF_BLOCKS:
                name = words[1] if len(words) > 1 and words[0] not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else words[0]
                block = LefBlock(words[0], name, [line])
            else:
                parts.append(line)
            continue
        block.lines.append(line)
        if re.match(rf"\s*END\s+{re.escape(block.name)}\s*$", line):
            parts.append(block)
            block = None
    if block is not None:
        raise ValueError(f"{block.kind} {block.name} has no END")
    return parts


def lef_blocks(text):
    return [part for part in lef_parts(text) if isinstance(part, LefBlock)]


def uses_upper(block):
    if block.kind == "LAYER":
        return block.name in UPPER_LAYERS
    if block.kind in ("VIA", "VIARULE"):
        return any(layer in UPPER_LAYERS for layer in block.layers())
    return False


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|/\*.*?\*/|//[^\n]*|[(){}:;,]|\n|[^\s(){}:;,"]+|[ \t\r]+', re.S)


def liberty_tokens(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        word = match.group()
        if word == "\n":
            line += 1
        elif word == "\\\n":
            line += 1
        elif word.startswith("/*") or word.startswith("//") or word.isspace():
            line += word.count("\n")
        else:
            tokens.append((word, line, match.start(), match.end()))
            line += word.count("\n")
    return tokens


class LibertyNode:
    def __init__(self, name, args, children, start, end, line):
        self.name = name
        self.args = args
        self.children = children
        self.start = start
        self.end = end
        self.line = line

    @property
    def is_group(self):
        return self.children is not None

    def key(self):
        """Everything but the place in the file."""
        inner = None if self.children is None else tuple(child.key() for child in self.children)
        return (self.name, tuple(self.args), inner)

    def walk(self):
        yield self
        for child in self.children or ():
            yield from child.walk()


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, 0, len(text), len(text))

    def statement():
        nonlocal position
        name, line, start, end = peek()
        position += 1
        word = peek()[0]
        if word == ":":
            position += 1
            value = []
            while peek()[0] not in (";", "}", None) and peek()[1] == line:
                value.append(peek()[0])
                position += 1
            end = peek(-1)[3]
            if peek()[0] == ";":
                end = peek()[3]
                position += 1
            return LibertyNode(name, value, None, start, end, line)
        if word != "(":
            raise ValueError(f"line {line}: unexpected {word!r} after {name}")
        position += 1
        args = []
        while peek()[0] != ")":
            if peek()[0] is None:
                raise ValueError(f"line {line}: {name}( is not closed")
            if peek()[0] != ",":
                args.append(peek()[0])
            position += 1
        end = peek()[3]
        position += 1
        if peek()[0] == "{":
            position += 1
            children = []
            while peek()[0] != "}":
                if peek()[0] is None:
                    raise ValueError(f"line {line}: group {name} is not closed")
                children.append(statement())
            end = peek()[3]
            position += 1
            return LibertyNode(name, args, children, start, end, line)
        if peek()[0] == ";":
            end = peek()[3]
            position += 1
        return LibertyNode(name, args, None, start, end, line)

    nodes = []
    while peek()[0] is not None:
        nodes.append(statement())
    if len(nodes) != 1 or nodes[0].name != "library":
        raise ValueError("a Liberty file holds one library group")
    return nodes[0]


def is_power(node):
    """Power data and power tables. The unit of leakage is kept, since it only scales numbers."""
    return "power" in node.name and node.name != "leakage_power_unit"


def without_power(node):
    if not node.is_group:
        return node
    kept = [without_power(child) for child in node.children if not is_power(child)]
    return LibertyNode(node.name, node.args, kept, node.start, node.end, node.line)


def timing_tables(node, path=()):
    """Each table of each timing group, keyed by its place: cell, pin, related pin, type and table name."""
    found = {}
    here = path + ((node.name, " ".join(node.args)),)
    if node.is_group and node.name == "timing":
        attributes = {child.name: " ".join(child.args) for child in node.children if not child.is_group}
        label = here[:-1] + (("timing", f"{attributes.get('related_pin', '')} {attributes.get('timing_type', '')}"),)
        for child in node.children:
            if child.is_group:
                key = label + ((child.name, " ".join(child.args)),)
                if key in found:
                    raise ValueError(f"two tables at {key}")
                found[key] = child.key()
        return found
    for child in node.children or ():
        for key, table in timing_tables(child, here).items():
            if key in found:
                raise ValueError(f"two tables at {key}")
            found[key] = table
    return found
