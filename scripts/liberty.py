"""Liberty reader for timing views"""

import bisect
import re

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-!\[\]\$'&|^~*]+)
  | (?P<punct>[(){}:;,])
  | (?P<other>.)
''', re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def attr(self, key, default=None):
        values = self.attrs.get(key)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def tokenize(text):
    line = 1
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise LibertyError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def parse(text):
    """Parse Liberty text into its top group; every statement must be understood."""
    tokens = tokenize(text)
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", "", tokens[-1][2] if tokens else 0)

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end":
            raise LibertyError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise LibertyError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        current = []
        while peek()[1] != ")":
            kind, value, line = take()
            if value == ",":
                values.append(" ".join(current))
                current = []
            elif kind in ("word", "string"):
                current.append(value)
            else:
                raise LibertyError(f"line {line}: unexpected {value!r} in an argument list")
        take(")")
        if current or values:
            values.append(" ".join(current))
        return [unquote(value.strip()) for value in values]

    def body(group):
        while True:
            kind, value, line = peek()
            if kind == "end":
                raise LibertyError(f"line {line}: file ends inside group {group.kind}({', '.join(group.args)})")
            if value == "}":
                take("}")
                return
            if kind != "word":
                raise LibertyError(f"line {line}: unexpected {value!r}")
            take()
            if peek()[1] == ":":
                take(":")
                parts = []
                while peek()[1] not in (";", "}"):
                    next_kind, next_value, next_line = take()
                    if next_kind not in ("word", "string"):
                        raise LibertyError(f"line {next_line}: unexpected {next_value!r} in attribute {value}")
                    parts.append(next_value)
                if peek()[1] == ";":
                    take(";")
                if not parts:
                    raise LibertyError(f"line {line}: attribute {value} has no value")
                group.attrs.setdefault(value, []).append(unquote(" ".join(parts)))
            elif peek()[1] == "(":
                args = arguments()
                if peek()[1] == "{":
                    take("{")
                    child = Group(value, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[1] == ";":
                        take(";")
                    group.attrs.setdefault(value, []).append(args)
            else:
                raise LibertyError(f"line {line}: cannot read statement {value!r}")

    kind, value, line = take()
    if value != "library":
        raise LibertyError(f"line {line}: file does not start with a library group")
    top = Group(value, arguments(), line)
    take("{")
    body(top)
    if peek()[0] != "end":
        raise LibertyError(f"line {peek()[2]}: text after the library group")
    return top


def numbers(text, line):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"line {line}: not a list of numbers: {text!r}") from None


class Table:
    """A lookup table with its axes named by variable."""

    def __init__(self, group, templates):
        self.line = group.line
        template = templates.get(group.name)
        if template is None and group.name != "scalar":
            raise LibertyError(f"line {group.line}: unknown table template {group.name}")
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            variable = template.attr(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.attrs.get(f"index_{number}") or template.attrs.get(f"index_{number}")
            if not index:
                raise LibertyError(f"line {group.line}: table has no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(index[-1][0], group.line))
        rows = group.attr("values")
        if rows is None:
            raise LibertyError(f"line {group.line}: table has no values")
        self.values = [numbers(row, group.line) for row in rows]
        if len(self.axes) == 2:
            fits = len(self.values) == len(self.axes[0]) and all(len(row) == len(self.axes[1]) for row in self.values)
        else:
            size = len(self.axes[0]) if self.axes else 1
            fits = len(self.axes) < 2 and sum(len(row) for row in self.values) == size
        if not fits:
            raise LibertyError(f"line {group.line}: table values do not fit its axes")

    def evaluate(self, **point):
        """Interpolate linearly, and extrapolate from the end segments like a timer."""
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise LibertyError(f"line {self.line}: no value given for {', '.join(missing)}")
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], [value for row in self.values for value in row], point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


class View:
    """One cell of a timing view, with its pins and arcs."""

    TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
    LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}

    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="strict") as handle:
            self.library = parse(handle.read())
        time_unit = self.library.attr("time_unit", "1ns").replace(" ", "")
        if time_unit not in self.TIME_UNITS:
            raise LibertyError(f"time unit {time_unit} is not handled")
        self.time_scale = self.TIME_UNITS[time_unit]
        load = self.library.attr("capacitive_load_unit")
        if not load or len(load) != 2 or load[1].lower() not in self.LOAD_UNITS:
            raise LibertyError(f"capacitive load unit {load} is not handled")
        self.load_scale = float(load[0]) * self.LOAD_UNITS[load[1].lower()]
        self.templates = {group.name: group for group in self.library.groups if group.kind.endswith("_template")}
        cells = self.library.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"view holds {len(cells)} cells, not one")
        self.cell = cells[0]
        self.pins = {}
        self._collect(self.cell)

    def _collect(self, group):
        for child in group.groups:
            if child.kind == "pin":
                for name in child.args:
                    self.pins[name] = child
            elif child.kind in ("bus", "bundle"):
                self._collect(child)

    def table(self, group, kind):
        tables = group.children(kind)
        if len(tables) != 1:
            raise LibertyError(f"line {group.line}: {len(tables)} {kind} tables in one arc")
        return Table(tables[0], self.templates)

    def capacitance(self, pin_name):
        pin = self.pins[pin_name]
        value = pin.attr("capacitance")
        if value is None:
            raise LibertyError(f"pin {pin_name} has no capacitance")
        return float(value) * self.load_scale
