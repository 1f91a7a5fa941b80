"""Liberty reader for the hand-off checks: groups, simple and complex attributes."""
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read(path):
    """The top group of a Liberty file. A syntax error or an early end of
    file raises ValueError."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise ValueError(f"{path}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            raise ValueError(f"{path}: file ends inside a group")
        return tokens[position]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while peek() != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif mark == "(":
                args = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if peek() == "{":
                    take("{")
                    group.groups.append(body(Group(name, args)))
                else:
                    take(";")
                    group.attributes[name] = args
            else:
                raise ValueError(f"{path}: '{mark}' after '{name}'")

    kind = take()
    take("(")
    args = [take().strip('"')]
    take(")")
    take("{")
    library = body(Group(kind, args))
    if position != len(tokens):
        raise ValueError(f"{path}: text after the library group")
    return library


def pins(cell):
    """Every bit pin of a cell, those of its buses included."""
    found = []
    for group in cell.groups:
        if group.kind == "pin":
            found.append(group)
        elif group.kind == "bus":
            found.extend(group.find("pin"))
    return found
