#!/usr/bin/env python3
"""Read-back of the hand-off scan chain reports against the hand-off netlists."""
import argparse
import re
import sys

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},.;:])|(.)",
                   re.DOTALL)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
THROUGH = ("BUF", "HB", "INV")


class NetlistError(Exception):
    pass


def tokens(path):
    text = open(path).read()
    found = []
    for match in TOKEN.finditer(text):
        item, stray = match.groups()
        if stray:
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path} line {line}: cannot read {text[match.start():match.start() + 40]!r}")
        if item:
            found.append(item)
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.masters = {}
        self.pins = {}
        self.loads = {}

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Netlist
# Only what the trace needs: port directions, the master of every instance,
# and the net on every pin bit.
class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.position = 0

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path} ends inside a statement")
        item = self.items[self.position]
        self.position += 1
        if expected is not None and item != expected:
            raise NetlistError(f"{self.path}: {item!r} where {expected!r} was expected")
        return item

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def statement(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            msb, lsb = self.range()
            while True:
                name = self.take()
                module.widths[name] = (msb, lsb)
                if keyword != "wire":
                    for bit in module.bits(name, msb, lsb):
                        module.ports[bit] = keyword
                if self.take() == ";":
                    return
        name = self.take().removeprefix("\\")
        module.masters[name] = keyword
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            connections[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.pins[name] = connections

    # Bits of a connection, most significant first, with None for a constant bit
    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if "'" in item:
            width = int(item.split("'")[0])
            return [None] * width
        if item.startswith("\\"):
            return [item]
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return [f"{item}[{bit}]"]
        if item in module.widths:
            return module.bits(item, *module.widths[item])
        return [item]


def connect(modules):
    """Fill every module's loads: {net: [(instance, pin bit)]}, pin bits
    named as the master's ports are."""
    for module in modules.values():
        for instance, connections in module.pins.items():
            master = modules.get(module.masters[instance])
            named = {}
            for pin, bits in connections.items():
                if master is not None and pin in master.widths and master.widths[pin][0] is not None:
                    names = master.bits(pin, *master.widths[pin])
                    if len(names) != len(bits):
                        raise NetlistError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, "
                                           f"{master.name} has {len(names)}")
                else:
                    names = [pin] * len(bits)
                for name, net in zip(names, bits):
                    named[name] = net
                    if net is not None:
                        module.loads.setdefault(net, []).append((instance, name))
            connections.clear()
            connections.update(named)


# Trace
# From a net back through buffers and inverters to a flop's QN, an output of
# a block instance or an input port of the module.
def driver(module, modules, net):
    if module.ports.get(net) == "input":
        return ("port", net)
    found = []
    for instance, pin in module.loads.get(net, []):
        master = module.masters[instance]
        if master in modules:
            if modules[master].ports.get(pin) == "output":
                found.append((instance, pin))
        elif pin in OUTPUT_PINS:
            found.append((instance, pin))
    if len(found) != 1:
        raise NetlistError(f"{module.name}: net {net} has {len(found)} drivers")
    return found[0]


def trace(module, modules, net):
    for _ in range(1000):
        if net is None:
            return ("constant",)
        source = driver(module, modules, net)
        if source[0] == "port":
            return source
        instance, pin = source
        master = module.masters[instance]
        if master in modules:
            return ("block", instance, pin)
        if master.startswith(THROUGH) and "A" in module.pins[instance]:
            net = module.pins[instance]["A"]
            continue
        if master.startswith("SDFH") and pin == "QN":
            return ("flop", instance)
        return ("cell", instance, master)
    raise NetlistError(f"{module.name}: no end found behind net {net}")


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "flop":
        return f"flop {source[1]}"
    if source[0] == "block":
        return f"{source[1]}/{source[2]}"
    if source[0] == "cell":
        return f"{source[1]} ({source[2]})"
    return "a constant"


# Reports
# One line a flop, '<chain> <instance>', in shift order from the scan input.
def read_report(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise NetlistError(f"{path} line {number}: unexpected line {line.rstrip()!r}")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains:
        raise NetlistError(f"{path} lists no chain")
    return chains


def check_level(module, modules, chains):
    problems = []
    scan_flops = {name for name, master in module.masters.items() if master.startswith("SDFH")}
    listed = {}
    for index, flops in sorted(chains.items()):
        misses = []
        previous = ("port", f"scan_in[{index}]")
        for position, flop in enumerate(flops):
            if flop not in scan_flops:
                misses.append(f"{flop} is no scan flop of the netlist")
                previous = None
                continue
            if flop in listed:
                misses.append(f"{flop} is also in chain {listed[flop]}")
            listed[flop] = index
            source = trace(module, modules, module.pins[flop].get("SI"))
            if previous is not None and source != previous:
                misses.append(f"SI of flop {position} ({flop}) comes from {describe(source)}, not {describe(previous)}")
            previous = ("flop", flop)
        output = f"scan_out[{index}]"
        if module.ports.get(output) != "output":
            misses.append(f"{module.name} has no output {output}")
        elif previous is not None:
            source = trace(module, modules, output)
            if source != previous:
                misses.append(f"{output} comes from {describe(source)}, not {describe(previous)}")
        if misses:
            problems.append(f"{module.name} chain {index}: {len(misses)} misses, first {misses[0]}")
    unlisted = scan_flops - set(listed)
    if unlisted:
        problems.append(f"{module.name}: {len(unlisted)} scan flops in no chain, such as {sorted(unlisted)[0]}")
    return problems


def width(module, port):
    return sum(1 for name in module.ports if name.startswith(f"{port}["))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("MODULE", "REPORT", "NETLIST"), required=True,
                        help="the top first, then its blocks")
    parser.add_argument("--chains", type=int, required=True, help="chains the top must have")
    arguments = parser.parse_args()

    try:
        modules = {}
        reports = {}
        for name, report, netlist in arguments.level:
            found = Parser(netlist).modules()
            if name not in found:
                raise NetlistError(f"{netlist} has no module {name}")
            modules.update(found)
            reports[name] = read_report(report)
        connect(modules)

        # Every level against its own report
        problems = []
        for name, chains in reports.items():
            problems += check_level(modules[name], modules, chains)

        # Chains of the top
        # A chain the top's report does not list must run from scan_in to
        # scan_out through exactly one chain of a block instance.
        top = modules[arguments.level[0][0]]
        rows = []
        count = width(top, "scan_in")
        if count != arguments.chains or width(top, "scan_out") != arguments.chains:
            problems.append(f"{top.name} has {count} scan inputs and {width(top, 'scan_out')} scan outputs, "
                            f"not {arguments.chains}")
        used = {}
        for index in range(count):
            if index in reports[top.name]:
                rows.append((index, top.name, len(reports[top.name][index])))
                continue
            source = trace(top, modules, f"scan_out[{index}]")
            block = top.masters.get(source[1]) if source[0] == "block" else None
            if block not in reports:
                problems.append(f"{top.name} chain {index}: scan_out[{index}] comes from {describe(source)}, "
                                "which no report covers")
                continue
            match = re.fullmatch(r"scan_out\[(\d+)\]", source[2])
            if not match or int(match.group(1)) not in reports[block]:
                problems.append(f"{top.name} chain {index}: scan_out[{index}] comes from {describe(source)}, "
                                f"no chain of the {block} report")
                continue
            inner = int(match.group(1))
            start = trace(top, modules, top.pins[source[1]].get(f"scan_in[{inner}]"))
            if start != ("port", f"scan_in[{index}]"):
                problems.append(f"{top.name} chain {index}: {source[1]}/scan_in[{inner}] comes from "
                                f"{describe(start)}, not port scan_in[{index}]")
            if (source[1], inner) in used:
                problems.append(f"{top.name} chains {used[(source[1], inner)]} and {index} share "
                                f"{source[1]} chain {inner}")
            used[(source[1], inner)] = index
            rows.append((index, f"{source[1]} chain {inner}", len(reports[block][inner])))
        for index in reports[top.name]:
            if index >= count:
                problems.append(f"{top.name} report lists chain {index}, the top has {count}")
        for instance, master in sorted(top.masters.items()):
            if master == top.name or master not in reports:
                continue
            for inner in reports[master]:
                if (instance, inner) not in used:
                    problems.append(f"{instance} chain {inner} is on no chain of {top.name}")
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    print(f"{'Chain':>5}  {'Through':<24}{'Flops':>7}")
    for index, through, flops in rows:
        print(f"{index:>5}  {through:<24}{flops:>7}")
    if problems:
        print(f"FAIL scan chains: {'; '.join(problems[:10])}")
        return 1
    lengths = [flops for _, _, flops in rows]
    print(f"PASS scan chains: {top.name} has {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"every listed flop in its place in the hand-off netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
