#!/usr/bin/env python3
"""Cells of ramona_mac by unit, after synthesis and in the final netlist, as an RST table."""

import argparse
import re
import sys
from collections import Counter

from slvt_share import ReadError, verilog_statements

# Plan units with their instances and the specification's estimates
UNITS = [
    ("stream loader", ["u_loader"], 1000),
    ("descriptor queue and op sequencer", ["u_desc_queue", "u_sequencer"], 2000),
    ("preload table", ["u_preload"], 3000),
    ("operand feeder", ["u_feeder"], 2500),
    ("column remap", ["u_remap"], 1000),
    ("test sequencer", ["u_test"], 1500),
    ("drain network and output packer", ["u_drain", "u_packer"], 5500),
    ("AHB registers", ["u_ahb_regs", "u_core_regs"], 2500),
    ("port registers", ["top"], None),
]
TOP_GATES = ("u_beat_gate", "u_desc_gate")
TOP_CLOCKS = ("beat_clk", "desc_beat_clk")

MACROS = re.compile(r"^(mac_tile|fakeram_\w+)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Cells the flow adds, by the name each step gives them
CLOCK_UNIT = re.compile(r"^clkbuf_\w*?_(u_\w+?)/")
CLOCK_NET = re.compile(r"^clkbuf_\w*?_(\w+)$")
CLOCK_TREE = re.compile(r"^(core_clk_\w+_buffer|clknet_split_\d+_buffer|clone_\d+_\w+_buffer|clkbuf_ram_\w+_buffer)$")
CLOCK_DELAY = re.compile(r"^core_clk_delay_\d+_buffer$")
HOLD = re.compile(r"^(hold\d+|eco_hold_\d+)$")
REPAIR = re.compile(r"^(wire|load_slew|rebuffer|split|max_length|max_cap|pattern_write_buffer)\d*$")
PORT = re.compile(r"^(input|output)\d+$")
SCAN = re.compile(r"^scan_input\d+$")

FLOW_ROWS = [
    ("clock tree", "``core_clk`` and ``fabric_clk`` trunks, leaves and SRAM clock pins"),
    ("clock balancing", "``core_clk_delay`` buffers"),
    ("hold repair", "``hold`` buffers outside the units"),
    ("slew and timing repair", "``wire``, ``load_slew``, ``rebuffer`` outside the units"),
    ("port buffers", "``input``, ``output``"),
    ("scan", "``scan_input`` buffers"),
]


def read_netlist(path):
    """Leaf instances of every module as (master, name), and the top module's name."""
    with open(path) as stream:
        text = stream.read()
    modules = {}
    current = None
    for offset, tokens in verilog_statements(text):
        kind, first = tokens[0]
        if first == "endmodule":
            current = None
            continue
        if first == "module":
            current = modules.setdefault(tokens[1][1].lstrip("\\"), [])
            continue
        if current is None:
            raise ReadError(f"line {text.count(chr(10), 0, offset) + 1}: '{first}' outside a module")
        if first in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        names = []
        depth = 0
        for token_kind, value in tokens[1:]:
            if value in ("(", "[", "{") and token_kind == "mark":
                depth += 1
            elif value in (")", "]", "}") and token_kind == "mark":
                depth -= 1
            elif depth == 0 and token_kind in ("word", "escaped"):
                names.append(value)
        if kind not in ("word", "escaped") or len(names) != 1:
            raise ReadError(f"line {text.count(chr(10), 0, offset) + 1}: statement not understood")
        current.append((first.lstrip("\\"), names[0].lstrip("\\")))
    if not modules:
        raise ReadError("no module")
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ReadError(f"{len(tops)} top modules")
    return modules, tops[0]


def flat_cells(path):
    """Standard cells of the top module, with hierarchical names joined by '/'."""
    modules, top = read_netlist(path)
    cells = {}

    def expand(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                expand(master, prefix + name + "/")
            elif not MACROS.match(master) and not master.startswith(PHYSICAL_ONLY):
                cells[prefix + name] = master

    expand(top, "")
    if not cells:
        raise ReadError("no standard cells")
    return cells


def owner(name):
    """Instance that a cell name belongs to, or None for the top's own logic."""
    head = name.split("/")[0]
    if "/" in name and head not in TOP_GATES:
        return head
    return None


def count_synthesis(cells):
    counts = Counter()
    for name in cells:
        counts[owner(name) or "top"] += 1
    return counts


def count_final(cells, synthesized):
    """Cells by row, and by row the ones the flow added: repair buffers and clock buffers."""
    total = Counter()
    repair = Counter()
    clock = Counter()
    unknown = []
    for name in cells:
        leaf = name.split("/")[-1]
        unit = owner(name)
        if name in synthesized:
            total[unit or "top"] += 1
        elif unit and (HOLD.match(leaf) or REPAIR.match(leaf)):
            total[unit] += 1
            repair[unit] += 1
        elif CLOCK_UNIT.match(name):
            unit = CLOCK_UNIT.match(name).group(1)
            total[unit] += 1
            clock[unit] += 1
        elif CLOCK_NET.match(name) and CLOCK_NET.match(name).group(1) in TOP_CLOCKS:
            total["top"] += 1
            clock["top"] += 1
        elif CLOCK_DELAY.match(name):
            total["clock balancing"] += 1
        elif CLOCK_TREE.match(name) or CLOCK_NET.match(name):
            total["clock tree"] += 1
        elif HOLD.match(name):
            total["hold repair"] += 1
        elif REPAIR.match(name):
            total["slew and timing repair"] += 1
        elif PORT.match(name):
            total["port buffers"] += 1
        elif SCAN.match(name):
            total["scan"] += 1
        else:
            unknown.append(name)
    if unknown:
        raise ReadError(f"{len(unknown)} final cells fit no row, for example {', '.join(sorted(unknown)[:5])}")
    return total, repair, clock


def figure(value):
    return f"{value:,}"


def table(synthesis, final, repair, clock, source):
    rows = []
    known = {"top"}
    for unit, instances, estimate in UNITS:
        for index, instance in enumerate(instances):
            known.add(instance)
            rows.append([
                unit if index == 0 else "",
                "top level" if instance == "top" else f"``{instance}``",
                figure(estimate) if estimate and index == 0 else "",
                figure(synthesis[instance]),
                figure(final[instance]),
                figure(repair[instance]),
                figure(clock[instance]),
            ])
    stray = sorted((set(synthesis) | set(final)) - known - {row for row, _ in FLOW_ROWS})
    if stray:
        raise ReadError(f"cells under instances with no row: {', '.join(stray)}")
    for row, note in FLOW_ROWS:
        rows.append([row, note, "", "", figure(final[row]), "", ""])
    estimate = sum(value for _, _, value in UNITS if value)
    rows.append(["total", "", figure(estimate), figure(sum(synthesis.values())), figure(sum(final.values())),
                 figure(sum(repair.values())), figure(sum(clock.values()))])

    header = ["unit", "instance", "estimate", "synthesis", "final", "repair buffers", "clock buffers"]
    lines = [f".. Generated by scripts/cell_table.py from {source}. Do not edit by hand.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 30 18 10 10 10 11 11", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(line.rstrip() for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="synthesized netlist (synth.v)")
    parser.add_argument("final", help="final netlist (final.v)")
    parser.add_argument("--source", required=True, help="run and commit, for the generated-by line")
    options = parser.parse_args()

    try:
        synthesized = flat_cells(options.synth)
        finished = flat_cells(options.final)
        final, repair, clock = count_final(finished, synthesized)
        text = table(count_synthesis(synthesized), final, repair, clock, options.source)
    except (OSError, UnicodeDecodeError, ReadError) as error:
        sys.exit(f"cell_table: {error}")

    # Synthesized cells the flow removed or renamed
    missing = Counter()
    for name in synthesized:
        if name not in finished:
            missing[owner(name) or "top"] += 1
    for unit, count in sorted(missing.items()):
        print(f"cell_table: {count} synthesized cells of {unit} not in the final netlist", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
