# Liberty reader for the views checks
import re


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot read the Liberty text at offset {position}")
            return
        position = match.end()
        comment, quoted, punctuation, word = match.groups()
        if comment:
            continue
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif punctuation:
            yield ("punct", punctuation)
        elif word:
            yield ("word", word)


def parse(path):
    stream = list(tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def group_body(group):
        while True:
            kind, value = take()
            if (kind, value) == ("punct", "}"):
                return
            if kind != "word":
                raise ValueError(f"unexpected '{value}' in group {group.kind}")
            name = value
            kind, value = take()
            if value == ":":
                words = []
                while peek()[1] != ";":
                    words.append(take()[1])
                take()
                group.attributes[name] = " ".join(words)
            elif value == "(":
                args = []
                while peek()[1] != ")":
                    token = take()
                    if token[1] != ",":
                        args.append(token[1])
                take()
                if peek()[1] == "{":
                    take()
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if peek()[1] == ";":
                        take()
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"unexpected '{value}' after {name}")

    kind, value = take()
    if value != "library" or take()[1] != "(":
        raise ValueError(f"{path} does not start with a library group")
    library = Group("library", [take()[1]])
    take()
    take()
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, load=None):
    """Value of a scalar table, or of a table over load at that load."""
    values = [numbers(row) for row in table.attributes.get("values", [])]
    if "index_2" in table.attributes or len(values) != 1:
        raise ValueError(f"table {table.kind} has more than one dimension")
    row = values[0]
    if len(row) == 1 and "index_1" not in table.attributes:
        return row[0]
    index = numbers(table.attributes["index_1"][0])
    if load is None or len(index) != len(row):
        raise ValueError(f"table {table.kind} needs a load on {len(index)} points")
    if len(index) == 1:
        return row[0]
    for lower in range(len(index) - 1):
        if load <= index[lower + 1] or lower == len(index) - 2:
            break
    x0, x1 = index[lower], index[lower + 1]
    y0, y1 = row[lower], row[lower + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def cell_pins(cell):
    for pin in cell.children("pin"):
        yield pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            yield pin
