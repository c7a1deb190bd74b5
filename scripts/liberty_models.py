import gzip
import re
from pathlib import Path

CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


class LibertyError(Exception):
    pass


# LIBERTY READING

def _tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def _group(tokens):
    statements = []
    words = []
    for token in tokens:
        if token == "}":
            return statements
        if token == "{":
            name, arguments = _head(words)
            statements.append(("group", name, arguments, _group(tokens)))
            words = []
        elif token == ";":
            if words:
                statements.append(_statement(words))
            words = []
        else:
            words.append(token)
    return statements


def _head(words):
    name = words[0]
    arguments = [word.strip('"') for word in words[2:-1] if word != ","]
    return name, arguments


def _statement(words):
    if len(words) >= 3 and words[1] == ":":
        return ("attribute", words[0], " ".join(words[2:]).strip('"'))
    name, arguments = _head(words)
    return ("complex", name, arguments)


def _attributes(statements):
    return {name: value for kind, name, value, *rest in statements if kind == "attribute"}


def _groups(statements, wanted):
    return [(arguments, body) for kind, name, arguments, *rest in statements
            if kind == "group" and name == wanted for body in rest]


class Cell:
    def __init__(self, name, statements):
        self.name = name
        self.attributes = _attributes(statements)
        self.pins = []
        self.functions = {}
        for arguments, body in _groups(statements, "pin"):
            attributes = _attributes(body)
            for pin in arguments:
                direction = attributes.get("direction", "")
                if direction in ("input", "output", "inout"):
                    self.pins.append((pin, direction))
                function = attributes.get("function") or attributes.get("state_function")
                if function and direction in ("output", "inout"):
                    self.functions[pin] = function
        self.flops = [(arguments, _attributes(body)) for arguments, body in _groups(statements, "ff")]
        self.latches = [(arguments, _attributes(body)) for arguments, body in _groups(statements, "latch")]
        self.statetables = [(arguments, _attributes(body)) for arguments, body in _groups(statements, "statetable")]

    def inputs(self):
        return [pin for pin, direction in self.pins if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins if direction != "input"]

    def repeater(self):
        if len(self.inputs()) != 1 or len(self.outputs()) != 1 or self.flops or self.latches or self.statetables:
            return None
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        if function.strip("()") == source:
            return "buffer"
        if function.strip("()") in ("!" + source, source + "'", "!(" + source + ")"):
            return "inverter"
        return None


def _open(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Only the named cells are parsed, each from the text between its own header
# and the next cell's, so a library is read once and quickly.
def read_cells(paths, names):
    wanted = set(names)
    cells = {}
    for path in paths:
        if not wanted - set(cells):
            break
        with _open(path) as handle:
            text = handle.read()
        starts = [(match.group(1), match.end()) for match in CELL_START.finditer(text)]
        for number, (name, start) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][1] if number + 1 < len(starts) else len(text)
            cells[name] = Cell(name, _group(_tokens(text[start:end])))
    return cells


# EXPRESSIONS
# Liberty binds inversion tightest, then XOR, AND and OR. Juxtaposed names
# mean AND.

def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        factors = [parse_xor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        operands = [parse_unary()]
        while peek() == "^":
            take()
            operands.append(parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary():
        token = take() if peek() is not None else None
        if token == "!":
            value = "~" + parse_unary()
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise LibertyError(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise LibertyError(f"cannot read expression {text!r}")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = parse_or()
    if position != len(tokens):
        raise LibertyError(f"trailing text in expression {text!r}")
    return result


# MODELS
# Logic, latches and clock gates settle in the active region and flops update
# in the non-blocking region, so in zero-delay simulation a clock that passes
# buffers and clock gates still reaches its flops before any data moves.

def verilog_model(cell):
    ports = [pin for pin, direction in cell.pins]
    used = {name for function in cell.functions.values() for name in re.findall(r"\w+", function)}
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin, direction in cell.pins:
        lines.append(f"  {direction} {pin};")

    for index, (variables, attributes) in enumerate(cell.flops):
        state, complement = (variables + [None, None])[:2]
        clock = expression(attributes["clocked_on"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire model_clock{index} = {clock};")
        events = [f"posedge model_clock{index}"]
        branches = []
        if "clear" in attributes and "preset" in attributes:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": "~" + state, "X": "1'bx"}[attributes.get("clear_preset_var1", "X")]
            branches.append((f"model_clear{index} && model_preset{index}", both))
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in attributes:
                lines.append(f"  wire model_{kind}{index} = {expression(attributes[kind])};")
                events.append(f"posedge model_{kind}{index}")
                branches.append((f"model_{kind}{index}", value))
        lines.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        prefix = "    else " if branches else "    "
        lines.append(f"{prefix}{state} <= {expression(attributes['next_state'])};")
        lines.append("  end")
        if complement and complement in used:
            lines.append(f"  wire {complement} = ~{state};")

    for index, (variables, attributes) in enumerate(cell.latches):
        state, complement = (variables + [None, None])[:2]
        lines.append(f"  reg {state};")
        lines.append("  always @* begin")
        keyword = "if"
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in attributes:
                lines.append(f"    {keyword} ({expression(attributes[kind])}) {state} = {value};")
                keyword = "else if"
        lines.append(f"    {keyword} ({expression(attributes['enable'])}) {state} = {expression(attributes['data_in'])};")
        lines.append("  end")
        if complement and complement in used:
            lines.append(f"  wire {complement} = ~{state};")

    # A statetable becomes a priority list of its rows. Rows that hold the
    # state assign nothing, which keeps the stored value.
    for arguments, attributes in cell.statetables:
        inputs = arguments[0].split()
        nodes = arguments[1].split()
        for node in nodes:
            lines.append(f"  reg {node};")
        lines.append("  always @* begin")
        keyword = "if"
        for row in attributes["table"].replace("\\", " ").split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or not fields[0]:
                continue
            levels, current, following = fields
            terms = []
            for signal, level in list(zip(inputs, levels)) + list(zip(nodes, current)):
                if level == "H":
                    terms.append(signal)
                elif level == "L":
                    terms.append("~" + signal)
                elif level != "-":
                    raise LibertyError(f"{cell.name}: statetable level {level} is not modelled")
            condition = " & ".join(terms) if terms else "1'b1"
            assignments = []
            for node, value in zip(nodes, following):
                if value in ("L", "H"):
                    assignments.append(f"{node} = 1'b{1 if value == 'H' else 0};")
                elif value == "X":
                    assignments.append(f"{node} = 1'bx;")
                elif value not in ("N", "-"):
                    raise LibertyError(f"{cell.name}: statetable value {value} is not modelled")
            lines.append(f"    {keyword} ({condition}) begin {' '.join(assignments)} end")
            keyword = "else if"
        lines.append("  end")

    for pin, function in cell.functions.items():
        lines.append(f"  assign {pin} = {expression(function)};")
    missing = [pin for pin in cell.outputs() if pin not in cell.functions]
    if missing:
        raise LibertyError(f"{cell.name}: no function for {', '.join(missing)}")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def liberty_files(directory, corner="TT"):
    directory = Path(directory)
    files = sorted(directory.glob(f"*_{corner}_*.lib")) + sorted(directory.glob(f"*_{corner}_*.lib.gz"))
    if not files:
        raise LibertyError(f"no {corner} Liberty files in {directory}")
    return files
