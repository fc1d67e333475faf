#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a tile or top netlist in Icarus."""
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLAVORS = ("L", "R", "SL")
CLOCKS = ("core_clk", "fabric_clk")
PERIOD_NS = 10
EXTRA_CYCLES = 256


def cell_models(kit, path):
    """The kit's RVT models, renamed for every flavor in the netlist."""
    primitives, modules = {}, []
    for source in sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [kit / "empty.v"]:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for body in re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            # Zero-delay flops race through the clock tree's buffers, so QN
            # gets 100 ps to settle after the edge.
            modules.append(body.replace("buf (QN, int_fwire_IQN);", "buf #0.1 (QN, int_fwire_IQN);"))
    if not any(body.startswith("module SDFHx1_") and "#0.1" in body for body in modules):
        sys.exit("FAIL: the kit's SDFHx1 model no longer has the expected QN buffer")
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for flavor in FLAVORS:
        lines += [re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", body) for body in modules]
    path.write_text("\n\n".join(lines) + "\n")


def macro_stubs(kit, names, path):
    """Empty modules with the ports of the kit's macro models."""
    stubs = ["`timescale 1ns/10ps"]
    for name in sorted(names):
        source = kit / f"{name}.v"
        if not source.exists():
            sys.exit(f"FAIL: {name} is neither in the netlists nor in {kit}")
        text = source.read_text()
        header = re.search(rf"^module\s+{name}\s*\((.*?)\);", text, re.M | re.S)
        declarations = re.findall(r"^\s*((?:parameter|input|output)\b[^;]*;)", text, re.M)
        if not header or not declarations:
            sys.exit(f"FAIL: no port list in {source}")
        lines = [re.sub(r"^output\s+reg\b", "output", line) for line in declarations]
        stubs.append(f"module {name} ({header.group(1).strip()});\n    " + "\n    ".join(lines) + "\nendmodule")
    path.write_text("\n\n".join(stubs) + "\n")


def modules(netlists):
    """{name: body} of every module in the netlists."""
    found = {}
    for netlist in netlists:
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", netlist, re.M | re.S):
            found[match.group(1)] = match.group(0)
    return found


def cells(body):
    """The master of every instance in a module body."""
    found = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", body, re.M)
    return [master for master in found if master != "module"]


def own_flops(body):
    return sum(master.startswith("SDFH") for master in cells(body))


def instances(bodies, top, count=1, found=None):
    """{module: instances under top}, top included once."""
    found = {} if found is None else found
    found[top] = found.get(top, 0) + count
    for master in cells(bodies[top]):
        if master in bodies:
            instances(bodies, master, count, found)
    return found


def chain_lengths(reports, modules_used):
    """Lengths of every chain that the stitch reports list, one for each
    instance of their module."""
    expected = []
    covered = set()
    for entry in reports:
        module, _, name = entry.partition("=")
        if module not in modules_used or not name:
            sys.exit(f"FAIL: --report {entry} does not name a module of the design and a file")
        counts = {}
        for line in Path(name).read_text().splitlines():
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"FAIL: {name}: unexpected line {line!r}")
            counts[fields[0]] = counts.get(fields[0], 0) + 1
        expected += sorted(counts.values()) * modules_used[module]
        covered.add(module)
    return expected, covered


def top_ports(bodies, top):
    """{name: (direction, width)} from the top module's declarations."""
    if top not in bodies:
        sys.exit(f"FAIL: no module {top} in the netlists")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", bodies[top], re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def testbench(path, top, ports, chains, cycles):
    connections, drives = [], []
    clocks = [name for name in CLOCKS if name in ports]
    for name, (direction, width) in sorted(ports.items()):
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            drives.append(f"    wire {declared}{name};")
        elif name not in ("scan_en", "scan_in"):
            drives.append(f"    reg {declared}{name} = 0;")
        connections.append(f"        .{name}({name})")
    # Both clocks run in phase at the shift period.
    toggles = " ".join(f"{name} = ~{name};" for name in clocks)
    path.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
    reg scan_en = 1;
    reg [{chains - 1}:0] scan_in = 0;
    reg [{chains - 1}:0] pattern [0:{cycles - 1}];
{chr(10).join(drives)}
    integer cycle;

    {top} dut (
{(',' + chr(10)).join(connections)}
    );

    always #{PERIOD_NS / 2} begin {toggles} end

    initial begin
        $readmemb("pattern.mem", pattern);
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            @(negedge core_clk);
            $display("OUT %0d %b", cycle, scan_out);
            scan_in = pattern[cycle];
        end
        $finish;
    end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", type=Path, nargs="+", help="the top's netlist first, then those of its blocks")
    parser.add_argument("--top", default="mac_tile")
    parser.add_argument("--work", type=Path, default=Path("build/mac_tile/scan_sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="scan_chains.rpt of a stitched module, which sets the length each chain must have")
    args = parser.parse_args()

    bodies = modules([netlist.read_text() for netlist in args.netlists])
    ports = top_ports(bodies, args.top)
    for name in ("core_clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            sys.exit(f"FAIL: {args.top} has no port {name}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        sys.exit("FAIL: scan_in and scan_out differ in width")
    used = instances(bodies, args.top)
    flops = sum(count * own_flops(bodies[module]) for module, count in used.items())
    if args.report:
        expected, covered = chain_lengths(args.report, used)
        uncovered = [module for module in used if own_flops(bodies[module]) and module not in covered]
        if uncovered:
            sys.exit(f"FAIL: no stitch report for {', '.join(uncovered)}")
        if len(expected) != chains:
            sys.exit(f"FAIL: the reports list {len(expected)} chains, {args.top} has {chains}")
        longest = max(expected)
    else:
        # No chain leaves its module, so the largest module bounds every chain.
        expected = None
        longest = max(own_flops(bodies[module]) for module in used)
    cycles = longest + EXTRA_CYCLES
    masters = {master for body in bodies.values() for master in cells(body)}
    macros = {master for master in masters if master not in bodies and "_ASAP7_75t_" not in master}

    # Testbench
    args.work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
    cell_models(kit / "stdcell", args.work / "cells.v")
    # The SRAM macros take no part in shifting, so they are left empty.
    macro_stubs(kit, macros, args.work / "macros.v")
    testbench(args.work / "scan_shift_tb.v", args.top, ports, chains, cycles)
    # A sparse pattern keeps most flops steady from cycle to cycle, which
    # cuts the logic's activity and the run time several times over.
    generator = random.Random(args.seed)
    pattern = [[int(generator.random() < 0.125) for _ in range(chains)] for _ in range(cycles)]
    (args.work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    # Simulation
    sources = ["scan_shift_tb.v", "cells.v", "macros.v"] + [str(netlist.resolve()) for netlist in args.netlists]
    compile_log = subprocess.run(["iverilog", "-o", "scan_shift.vvp"] + sources, cwd=args.work, capture_output=True, text=True)
    if compile_log.returncode:
        sys.exit(f"FAIL: iverilog\n{compile_log.stderr[-3000:]}")
    run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.work, capture_output=True, text=True)
    (args.work / "scan_shift.log").write_text(run.stdout + run.stderr)
    observed = {}
    for cycle, bits in re.findall(r"^OUT (\d+) ([01xz]+)$", run.stdout, re.M):
        observed[int(cycle)] = bits[::-1]
    if run.returncode or len(observed) != cycles:
        sys.exit(f"FAIL: vvp stopped after {len(observed)} of {cycles} cycles")

    # Each stage inverts, so a chain of L flops returns its input L cycles
    # later, inverted when L is odd.
    failed = False
    lengths = []
    for chain in range(chains):
        sent = [row[chain] for row in pattern]
        seen = [observed[cycle][chain] for cycle in range(cycles)]
        found = None
        for length in range(1, longest + 1):
            if all(seen[cycle] == str(sent[cycle - length] ^ (length & 1)) for cycle in range(length, cycles)):
                found = length
                break
        if found is None:
            unknown = sum(bit not in "01" for bit in seen[-EXTRA_CYCLES:])
            print(f"FAIL: chain {chain} does not return its pattern ({unknown} of the last {EXTRA_CYCLES} bits unknown)")
            failed = True
        else:
            print(f"chain {chain}: {found} flops, pattern returned{' inverted' if found & 1 else ''}")
            lengths.append(found)
    if not failed and sum(lengths) != flops:
        print(f"FAIL: the chains hold {sum(lengths)} flops, the netlist {flops}")
        failed = True
    if not failed and expected is not None and sorted(lengths) != sorted(expected):
        print(f"FAIL: the chain lengths differ from the stitch reports, {sorted(lengths)} against {sorted(expected)}")
        failed = True
    print("SCAN SHIFT FAIL" if failed else f"SCAN SHIFT PASS: {chains} chains, {flops} flops")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
