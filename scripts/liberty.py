import re

TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if not rest:
                return
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"line {line}: cannot read {rest[:40]!r}")
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield "string", quoted[1:-1].replace("\\\n", "").replace("\\\r\n", "")
        elif punctuation is not None:
            yield punctuation, punctuation
        elif word is not None:
            if word == "\\":
                continue
            yield "word", word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError("unexpected end of the library")
        kind, value = stream[index]
        if expected is not None and kind != expected:
            raise ValueError(f"expected {expected!r} but read {value!r} at token {index}")
        index += 1
        return kind, value

    def body(group):
        nonlocal index
        while True:
            kind, value = take()
            if kind == "}":
                return
            name = value
            kind, value = take()
            if kind == ":":
                group.attributes[name] = take()[1]
                if index < len(stream) and stream[index][0] == ";":
                    take(";")
            elif kind == "(":
                args = []
                while True:
                    kind, value = take()
                    if kind == ")":
                        break
                    if kind != ",":
                        args.append(value)
                if index < len(stream) and stream[index][0] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index][0] == ";":
                        take(";")
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"cannot read {name!r} followed by {value!r}")

    kind, name = take("word")
    take("(")
    args = []
    while stream[index][0] != ")":
        kind, value = take()
        if kind != ",":
            args.append(value)
    take(")")
    take("{")
    library = Group(name, args)
    body(library)
    return library


def read(path):
    with open(path) as file:
        return parse(file.read())
