# Verilog netlist tokens

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(path):
    text = open(path).read()
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(), line
        line += match.group().count("\n")
        position = match.end()


def statements(path):
    statement = []
    for kind, value, line in tokens(path):
        statement.append((kind, value, line))
        if value in (";", "endmodule"):
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"{path}:{statement[0][2]}: statement without an end")
