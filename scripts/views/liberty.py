"""Liberty reading and writing"""

import copy
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Attribute:
    def __init__(self, name, value):
        self.name = name
        self.value = value

    def key(self):
        return ("attribute", self.name, self.value)


class Complex:
    def __init__(self, name, args):
        self.name = name
        self.args = args

    def key(self):
        return ("complex", self.name, tuple(self.args))


class Group:
    def __init__(self, name, args, items):
        self.name = name
        self.args = args
        self.items = items

    def key(self):
        return ("group", self.name, tuple(self.args), tuple(item.key() for item in self.items))

    def title(self):
        return self.args[0].strip('"') if self.args else ""

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def value(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value.strip('"')
        return None

    def set_value(self, name, value, after=None):
        """Set a simple attribute, placed after the named one when it is new."""
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                item.value = value
                return
        position = len(self.items)
        for index, item in enumerate(self.items):
            if isinstance(item, Attribute) and item.name == after:
                position = index + 1
        self.items.insert(position, Attribute(name, value))

    def copy(self):
        return copy.deepcopy(self)


def parse_items(tokens, index, path):
    items = []
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return items, index + 1
        name = token
        index += 1
        if index >= len(tokens):
            raise ValueError(f"{path}: the file ends after {name}")
        if tokens[index] == ":":
            index += 1
            value = []
            while tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            items.append(Attribute(name, " ".join(value)))
            index += 1
        elif tokens[index] == "(":
            index += 1
            args = []
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = parse_items(tokens, index + 1, path)
                items.append(Group(name, args, body))
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                items.append(Complex(name, args))
        else:
            raise ValueError(f"{path}: unexpected {tokens[index]!r} after {name}")
    return items, index


def read(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    items, index = parse_items(tokens, 0, path)
    libraries = [item for item in items if isinstance(item, Group) and item.name == "library"]
    if len(libraries) != 1 or index != len(tokens):
        raise ValueError(f"{path}: not one library group")
    return libraries[0]


def format_group(group, indent=0):
    pad = "  " * indent
    lines = [f"{pad}{group.name} ({', '.join(group.args)}) {{"]
    for item in group.items:
        if isinstance(item, Group):
            lines.extend(format_group(item, indent + 1))
        elif isinstance(item, Attribute):
            lines.append(f"{pad}  {item.name} : {item.value};")
        elif len(item.args) > 1 and item.name == "values":
            inner = f",\\\n{pad}    ".join(item.args)
            lines.append(f"{pad}  {item.name} ({inner});")
        else:
            lines.append(f"{pad}  {item.name} ({', '.join(item.args)});")
    lines.append(f"{pad}}}")
    return lines


def write(path, library, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"/* {line} */\n")
        handle.write("\n".join(format_group(library)) + "\n")


def cell(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ValueError(f"library {library.title()} holds {len(cells)} cells, not one")
    return cells[0]


def pins(cell_group):
    """Every pin of a cell by name, bus bits included."""
    found = {}
    for group in cell_group.groups("pin"):
        found[group.title()] = group
    for bus in cell_group.groups("bus"):
        for group in bus.groups("pin"):
            found[group.title()] = group
    return found


def tables(group):
    """The table groups right under a group."""
    return [item for item in group.groups() if item.args and any(isinstance(value, Complex) and value.name == "values"
                                                                  for value in item.items)]
