#!/usr/bin/env python3
"""SLVT share of the standard cells of ramona_mac, every mac_tile copy counted."""

import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
    | (?P<escaped>\\\S+)
    | (?P<word>[A-Za-z_][\w$]*)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<number>[0-9'][\w']*)
    | (?P<mark>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor",
                "assign", "parameter", "localparam", "defparam"}
BEHAVIOUR = {"always", "initial", "function", "task", "generate", "begin", "specify"}


class ReadError(Exception):
    pass


class LineNumber:
    """Counted only when an error message prints it."""

    def __init__(self, text, offset):
        self.text = text
        self.offset = offset

    def __str__(self):
        return str(self.text.count("\n", 0, self.offset) + 1)


def verilog_statements(text):
    """Yield the offset and the (kind, value) tokens of each statement. endmodule is one on its own."""
    tokens = []
    depth = 0
    start = None
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if start is None:
            start = match.start()
        if kind == "word" and value == "endmodule" and depth == 0 and not tokens:
            yield start, [(kind, value)]
            start = None
            continue
        if kind == "mark" and value in "({[":
            depth += 1
        elif kind == "mark" and value in ")}]":
            depth -= 1
        if kind == "mark" and value == ";" and depth == 0:
            yield start, tokens
            tokens = []
            start = None
            continue
        tokens.append((kind, value))
    if tokens:
        raise ReadError("statement without its semicolon at the end of the file")


def read_verilog(path):
    """Masters of the leaf instances under the netlist's top module, and that module's name."""
    with open(path) as stream:
        text = stream.read()
    modules = {}
    current = None
    for offset, tokens in verilog_statements(text):
        line = LineNumber(text, offset)
        first_kind, first = tokens[0]
        if first == "endmodule":
            if current is None:
                raise ReadError(f"line {line}: endmodule outside a module")
            current = None
            continue
        if first == "module":
            current = modules.setdefault(tokens[1][1].lstrip("\\"), Counter())
            continue
        if current is None:
            raise ReadError(f"line {line}: '{first}' outside a module")
        if first in DECLARATIONS:
            continue
        if first in BEHAVIOUR:
            raise ReadError(f"line {line}: '{first}' is behavioural code, not a netlist")
        if first_kind not in ("word", "escaped"):
            raise ReadError(f"line {line}: statement not understood")

        # An instance: the master, then each name at the outer level. Parameters
        # and connections sit inside parentheses.
        names = 0
        depth = 0
        for kind, value in tokens[1:]:
            if kind == "mark" and value in "({[":
                depth += 1
            elif kind == "mark" and value in ")}]":
                depth -= 1
            elif depth == 0 and kind in ("word", "escaped"):
                names += 1
        if not names:
            raise ReadError(f"line {line}: instance of {first} without a name")
        current[first.lstrip("\\")] += names
    if current is not None:
        raise ReadError("last module has no endmodule")
    if not modules:
        raise ReadError("no module")

    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ReadError(f"{len(tops)} top modules ({', '.join(tops)})")

    flat = {}

    def expand(name):
        if name not in flat:
            leaves = Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in expand(master).items():
                        leaves[leaf] += count * leaf_count
                else:
                    leaves[master] += count
            flat[name] = leaves
        return flat[name]

    return tops[0], expand(tops[0])


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise ReadError("no DESIGN or COMPONENTS section")
    masters = Counter()
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"component entry not understood: {' '.join(words[:6])}")
        masters[words[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise ReadError(f"{sum(masters.values())} components read, {section.group(1)} declared")
    return design.group(1), masters


def read_level(path):
    try:
        return read_def(path) if path.endswith(".def") else read_verilog(path)
    except (OSError, UnicodeDecodeError, ReadError) as error:
        raise ReadError(f"{path}: {error}") from None


def tally(masters):
    """Standard cells by flavor, physical-only cells, and other masters (macros)."""
    flavors = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        flavor = FLAVOR.search(master)
        if not flavor:
            others[master] += count
        elif master.startswith(PHYSICAL_ONLY):
            physical += count
        else:
            flavors[FLAVOR_NAMES[flavor.group(1)]] += count
    return flavors, physical, others


def share(flavors):
    total = sum(flavors.values())
    return total, 100.0 * flavors["SLVT"] / total if total else 0.0


def report(label, flavors, physical=None):
    total, percent = share(flavors)
    mix = ", ".join(f"{name} {flavors[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if flavors[name])
    line = f"{label:<42} {total:>8} cells, SLVT {flavors['SLVT']:>7} ({percent:5.2f}%)  [{mix}]"
    if physical is not None:
        line += f", {physical} physical-only cells left out"
    print(line)


def main(arguments):
    if len(arguments) != 2:
        raise ReadError("usage: slvt_share.py TOP_NETLIST TILE_NETLIST (Verilog, or DEF by the .def suffix)")
    top_path, tile_path = arguments
    top_name, top_masters = read_level(top_path)
    tile_name, tile_masters = read_level(tile_path)

    top_flavors, top_physical, macros = tally(top_masters)
    tile_flavors, tile_physical, tile_others = tally(tile_masters)
    copies = macros.pop(tile_name, 0)
    if not copies:
        raise ReadError(f"{top_path} has no instance of {tile_name}")
    if tile_others:
        raise ReadError(f"{tile_path} has masters other than ASAP7 cells: {', '.join(sorted(tile_others))}")
    if not sum(top_flavors.values()) or not sum(tile_flavors.values()):
        raise ReadError("a level without standard cells")

    whole = Counter(top_flavors)
    for name, count in tile_flavors.items():
        whole[name] += copies * count

    print(f"Top {top_name} from {top_path}")
    print(f"  macros: {', '.join(f'{name} {count}' for name, count in sorted(macros.items())) or 'none'}, "
          f"{tile_name} {copies}")
    print(f"Tile {tile_name} from {tile_path}")
    report(f"{top_name} own cells", top_flavors, top_physical)
    report(f"{tile_name}, one copy", tile_flavors, tile_physical)
    report(f"whole block ({top_name} + {copies} x {tile_name})", whole)

    total, percent = share(whole)
    result = f"SLVT share {percent:.2f}% of {total} cells (limit {LIMIT_PCT:.0f}%)"
    if percent > LIMIT_PCT:
        print(f"FAIL {result}")
        return 1
    print(f"PASS {result}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except ReadError as error:
        print(f"FAIL SLVT share not measured: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL SLVT share not measured: {type(error).__name__}: {error}")
        sys.exit(1)
