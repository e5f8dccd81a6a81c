import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
TOKEN = re.compile(r"\\\S+|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    else:
        text = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
    text = text.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in text]


# bits of the expression at tokens[position], most significant first, and the next position
def expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = token.rstrip()
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def parse(paths):
    modules = {}
    for path in paths:
        tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = tokens.index(";", position) + 1
                continue
            if token == "endmodule":
                module = None
                position += 1
                continue
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if module is None or not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [item.rstrip() for item in rest if item != ","]:
                    if width is not None:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
            elif head == "assign":
                equal = statement.index("=")
                left, _ = expression(module, statement, 1)
                right, _ = expression(module, statement, equal + 1)
                module.assigns.append((left, right))
            else:
                cell = head
                name = statement[1].rstrip()
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        if statement[index + 3] == ")":
                            pins[pin] = []
                            index += 4
                        else:
                            bits, index = expression(module, statement, index + 3)
                            pins[pin] = bits
                            index += 1
                    else:
                        index += 1
                module.instances.append((cell, name, pins))
    return modules


# The platform models only the R flavour, so the copy maps L and SL cells to R, which have the
# same function, and leaves out the fill, decap and tap cells.
def simulation_copy(source, target):
    text = open(source).read()
    text = re.sub(r"\b([A-Za-z0-9]+_ASAP7_75t)_S?L\b", r"\1_R", text)
    statements = text.split(";")
    kept = [statement for statement in statements
            if not PHYSICAL.match(statement.lstrip()) or "(" not in statement]
    with open(target, "w") as out:
        out.write(";".join(kept))


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] != "copy":
        sys.exit("usage: netlist.py copy NETLIST COPY")
    simulation_copy(sys.argv[2], sys.argv[3])
