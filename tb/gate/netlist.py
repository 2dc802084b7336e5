import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self._parse()

    # tokens with their offsets, comments dropped
    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            token = match.group()
            if token.startswith("//") or token.startswith("/*"):
                continue
            yield token, match.start()

    def _parse(self):
        tokens = list(self._tokens())
        position = 0

        def statement():
            nonlocal position
            begin = position
            while tokens[position][0] != ";":
                position += 1
            position += 1
            return tokens[begin:position]

        while position < len(tokens):
            word, offset = tokens[position]
            if word == "module":
                if self.module is not None:
                    sys.exit(f"{self.module}: the netlist must hold one flat module")
                self.module = tokens[position + 1][0]
                statement()
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout"):
                self._declare(statement())
            elif word in ("wire", "supply0", "supply1"):
                statement()
            elif word == "assign":
                items = [token for token, _ in statement()]
                equals = items.index("=")
                left = self._nets(items[1:equals])
                right = self._nets(items[equals + 1:-1])
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                items = statement()
                self._instance(items)

    def _declare(self, items):
        words = [token for token, _ in items]
        direction = words[0]
        if words[1] == "[":
            high, low = int(words[2]), int(words[4])
            names = words[6:-1:2]
            for name in names:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{self._name(name)}[{bit}]"] = direction
        else:
            for name in words[1:-1:2]:
                self.ports[self._name(name)] = direction

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    # flattens a connection (net, bit, constant or concatenation) into one name per bit, msb first
    def _nets(self, words):
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            name = self._name(word)
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                name = f"{name}[{words[index + 2]}]"
                index += 3
            nets.append(name)
            index += 1
        return nets

    def _instance(self, items):
        words = [token for token, _ in items]
        cell, name = words[0], self._name(words[1])
        pins = {}
        index = 3
        while index < len(words) - 2:
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                close = index + 2
                while True:
                    if words[close] == "(":
                        depth += 1
                    elif words[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                pins[pin] = self._nets(words[index + 3:close])
                index = close + 1
            else:
                index += 1
        self.instances[name] = Instance(cell, name, pins, items[0][1], items[-1][1] + 1)

    # the net that a bit of a connection really is, through assign statements
    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def cells(self):
        return sorted({instance.cell for instance in self.instances.values()})


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return f"\\{name} "
