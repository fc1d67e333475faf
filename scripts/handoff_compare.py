#!/usr/bin/env python3
"""Compare the timing model of ramona_mac with flat timing at its ports."""
import argparse
import csv
import re
import statistics
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.DOTALL)


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        text = open(path).read()
        self.items = []
        position = 0
        while text[position:].strip():
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"{path} line {line}: cannot read {text[position:position + 40]!r}")
            position = match.end()
            comment, continuation, string, symbol, word = match.groups()
            if not (comment or continuation):
                self.items.append(string[1:-1] if string else (symbol or word))
        self.position = 0

    def take(self, context):
        if self.position >= len(self.items):
            raise ParseError(f"the file ends inside {context}")
        self.position += 1
        return self.items[self.position - 1]


# Liberty groups
# A group is (kind, arguments, attributes, children). Attributes keep their
# last value, and a complex attribute (values, index_1) keeps its arguments.
def parse_group(stream, kind, arguments):
    context = f"{kind}({', '.join(arguments)})"
    attributes, children = {}, []
    while True:
        name = stream.take(context)
        if name == "}":
            return kind, arguments, attributes, children
        separator = stream.take(context)
        if separator == ":":
            value = []
            while (token := stream.take(context)) != ";":
                value.append(token)
            attributes[name] = " ".join(value)
        elif separator == "(":
            values = []
            while (token := stream.take(context)) != ")":
                if token != ",":
                    values.append(token)
            after = stream.take(context)
            if after == "{":
                children.append(parse_group(stream, name, values))
            elif after == ";":
                attributes[name] = values
            else:
                raise ParseError(f"{context}: {name}({values}) followed by {after!r}")
        else:
            raise ParseError(f"{context}: {name} followed by {separator!r}")


def read_liberty(path, cell_name):
    stream = Tokens(path)
    if [stream.take("the header") for _ in range(2)] != ["library", "("]:
        raise ParseError(f"{path} does not begin with a library group")
    name = stream.take("the header")
    if [stream.take("the header") for _ in range(2)] != [")", "{"]:
        raise ParseError(f"{path}: library {name} has no body")
    library = parse_group(stream, "library", [name])
    if stream.position != len(stream.items):
        raise ParseError(f"{path}: text after the library group")
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [cell_name]]
    if len(cells) != 1:
        raise ParseError(f"{path} has {len(cells)} cells named {cell_name}")

    # Pins, also those inside bus groups
    pins = {}
    pending = list(cells[0][3])
    while pending:
        group = pending.pop()
        if group[0] == "bus":
            pending.extend(group[3])
        elif group[0] == "pin":
            pins[group[1][0]] = group
    return pins


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(index, values, load):
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= load)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


# Model figures
# {(check, port, transition, clock): ps}: setup and hold constraints at the
# inputs, clock-to-output at the outputs for the given load.
def model_figures(pins, load):
    figures = {}
    for port, (_, _, attributes, children) in pins.items():
        for timing in (child for child in children if child[0] == "timing"):
            kind = timing[2].get("timing_type")
            clock = timing[2].get("related_pin")
            tables = {child[0]: child for child in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                for transition in ("rise", "fall"):
                    table = tables.get(f"{transition}_constraint")
                    if table is None:
                        raise ParseError(f"{port}: {kind} arc without {transition}_constraint")
                    figures[(kind.split("_")[0], port, transition, clock)] = numbers(table[2]["values"])[0]
            elif kind == "rising_edge":
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table is None:
                        raise ParseError(f"{port}: clock-to-output arc without cell_{transition}")
                    value = interpolate(numbers(table[2]["index_1"]), numbers(table[2]["values"]), load)
                    figures[("output", port, transition, clock)] = value
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise ParseError(f"{port}: timing type {kind} is not compared")
    return figures


# Flat figures
# A row without a clock is a sampled port without a path for that check.
def flat_figures(path):
    figures = {"ocv": {}, "nominal": {}}
    ports = set()
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ParseError(f"{path} has no figures")
    for row in rows:
        ports.add(row["port"])
        if not row["clock"]:
            continue
        key = (row["check"], row["port"], row["transition"], row["clock"])
        figures[row["derate"]][key] = (float(row["figure"]), row["other_end"])
    for derate, found in figures.items():
        if not found:
            raise ParseError(f"{path} has no figures {derate}")
    return figures, ports


def summary(differences):
    if not differences:
        return "none"
    values = [value for value, _ in differences]
    return (f"{min(values):+.1f} to {max(values):+.1f} ps, "
            f"mean {statistics.mean(values):+.1f} ps")


def largest(differences):
    if not differences:
        return ""
    value, port = max(differences, key=lambda item: abs(item[0]))
    return f"{port} {value:+.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "LIBERTY", "FIGURES"), required=True)
    parser.add_argument("--load", type=float, required=True, help="output load of the constraints, fF")
    parser.add_argument("--show", nargs="+", default=[], help="ports listed one by one")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [
        "Timing model of ramona_mac against flat timing",
        "",
        "The model is the hand-off Liberty, with clock-to-output read at the",
        f"constraints' output load of {arguments.load:g} fF. The flat figures come from the",
        "hand-off netlists and SPEF of ramona_mac and mac_tile under the flow",
        "constraints, with propagated clocks and without clock uncertainty, once",
        "with the constraints' derates and once without any. Setup and hold are",
        "given as constraints against the clock edge at the port, as in Liberty.",
        "The ports are the lowest, middle and highest bit of every bus and every",
        "single-bit port. A positive flat - model difference means the model is",
        "optimistic, except for the outputs' min arrival, where a negative one is.",
        "",
    ]
    problems = []
    for corner, liberty, figures_path in arguments.corner:
        try:
            model = model_figures(read_liberty(liberty, "ramona_mac"), arguments.load)
            flat, sampled = flat_figures(figures_path)
        except (ParseError, OSError, KeyError, ValueError) as error:
            print(f"FAIL {corner}: {error}")
            return 1

        lines += [corner, "-" * len(corner), ""]

        # Coverage
        # Every flat path of a sampled port needs a model arc. Arcs without
        # a flat path are listed.
        model = {key: value for key, value in model.items() if key[1] in sampled}
        checks_model = set(model)
        flat_keys = {key if key[0] in ("setup", "hold") else ("output",) + key[1:] for key in flat["ocv"]}
        without_flat = sorted(checks_model - flat_keys)
        without_model = sorted(flat_keys - checks_model)
        lines.append(f"Sampled ports {len(sampled)}, their model arcs {len(model)}, without a flat path {len(without_flat)}, "
                     f"flat paths without a model arc {len(without_model)}")
        for key in without_flat[:10]:
            lines.append(f"  no flat path: {' '.join(key)}")
        for key in without_model[:10]:
            lines.append(f"  no model arc: {' '.join(key)}")
        if without_model:
            problems.append(f"{corner}: {len(without_model)} flat paths without a model arc")
        lines.append("")

        # Differences
        lines.append(f"{'Check':<14}{'Arcs':>6}  {'flat - model, no derate':<36}{'flat - model, with derates':<36}"
                     "largest with derates")
        for check, flat_check in (("setup", "setup"), ("hold", "hold"), ("output", "max"), ("output", "min")):
            nominal, derated = [], []
            for key, value in model.items():
                if key[0] != check:
                    continue
                flat_key = (flat_check,) + key[1:]
                if flat_key in flat["nominal"]:
                    nominal.append((flat["nominal"][flat_key][0] - value, key[1]))
                if flat_key in flat["ocv"]:
                    derated.append((flat["ocv"][flat_key][0] - value, key[1]))
            label = check if check != "output" else f"output {flat_check}"
            lines.append(f"{label:<14}{len(derated):>6}  {summary(nominal):<36}{summary(derated):<36}{largest(derated)}")
        lines.append("")

        # Ports one by one
        lines.append(f"{'Port':<18}{'Check':<8}{'Edge':<6}{'Clock':<12}{'Model':>9}{'Flat':>9}{'Flat OCV':>10}  Other end")
        for port in arguments.show:
            if not any(key[1] == port for key in model):
                problems.append(f"{corner}: {port} has no model arc among the sampled ports")
            for key in sorted(key for key in model if key[1] == port):
                for flat_check in (("max", "min") if key[0] == "output" else (key[0],)):
                    flat_key = (flat_check,) + key[1:]
                    if flat_key not in flat["ocv"] or flat_key not in flat["nominal"]:
                        continue
                    check = key[0] if key[0] != "output" else flat_check
                    lines.append(f"{port:<18}{check:<8}{key[2]:<6}{key[3]:<12}{model[key]:>9.1f}"
                                 f"{flat['nominal'][flat_key][0]:>9.1f}{flat['ocv'][flat_key][0]:>10.1f}  "
                                 f"{flat['ocv'][flat_key][1]}")
        lines.append("")

    open(arguments.report, "w").write("\n".join(lines))
    if problems:
        print(f"FAIL model comparison: {'; '.join(problems)}")
        return 1
    print(f"PASS model comparison: {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
