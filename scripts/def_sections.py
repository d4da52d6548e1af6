# ==============================================================================
# def_sections.py
# Components and special nets read from a DEF
# ==============================================================================

import re


class DefError(Exception):
    pass


def section(path, name):
    """Statements of one DEF section, each ending at its semicolon."""
    text = open(path).read()
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no {name} section")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise DefError(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    for statement in statements:
        if not statement.startswith("- "):
            raise DefError(f"{path}: unparsed {name} entry '{statement[:60]}'")
    return statements


def components(path):
    """Instance name and master of each component."""
    cells = {}
    for statement in section(path, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3:
            raise DefError(f"{path}: unparsed component '{statement}'")
        cells[fields[1]] = fields[2]
    return cells


def special_wiring(path):
    """Each net's special wires and vias, with every '*' point written out."""
    wiring = {}
    for statement in section(path, "SPECIALNETS"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        net = tokens[1]
        pieces = []
        current = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and (token == "NEW" or tokens[index - 1] == "+"):
                if current:
                    pieces.append(current)
                current = []
                point = None
                index += 1
                continue
            if current is None:
                index += 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if point is not None:
                    values = [point[i] if value == "*" and i < 2 else value for i, value in enumerate(values)]
                if "*" in values[:2]:
                    raise DefError(f"{path}: '*' with no point before it in net {net}")
                point = values[:2]
                current.append("(" + " ".join(values) + ")")
                index = close + 1
                continue
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "USE":
                index += 2
                continue
            current.append(token)
            index += 1
        if current:
            pieces.append(current)
        wiring[net] = [" ".join(piece).removesuffix(" +") for piece in pieces]
    return wiring
