#!/usr/bin/env python3
"""Hold a level's databases and flow settings to the floorplan targets.

Usage: check_floorplan.py LEVEL SCAN_ODB PLACED_ODB
"""

import os
import re
import sys

# The odb module exists only inside OpenROAD, so a plain python3 hands over.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Planned pin edges, by port name pattern
TILE_EDGES = {
    "north": r"core_clk|core_rst_n|step_\w+|test_sel|tv_\w+|sig_sel",
    "south": r"drain_data|sig_byte",
    "east": r"scan_en|scan_in|scan_out",
}
TOP_EDGES = {
    "north": r"core_clk|core_rst_n|in_\w+|desc_\w+",
    "south": r"out_\w+",
    "west": r"ahb_\w+|fabric_clk|fabric_rst_n|safety_fault",
    "east": r"scan_en|scan_in|scan_out",
}

# Planned macro orientations at the top
MACRO_ORIENTATIONS = {
    "u_feeder/u_act0/u_ram": "R0",
    "u_feeder/u_act1/u_ram": "R0",
    "u_packer/u_out0/u_ram": "R0",
    "u_feeder/u_wgt0/u_ram": "MY",
    "u_feeder/u_wgt1/u_ram": "MY",
    "u_packer/u_out1/u_ram": "MY",
    "u_test/u_pattern/u_ram": "R0",
}

LEVELS = {
    "mac_tile": {"edges": TILE_EDGES, "signal_top": "M6", "supply_pins": {"M6"}, "supply_top": "M6"},
    "ramona_mac": {"edges": TOP_EDGES, "signal_top": "M7", "supply_pins": {"M9"}, "supply_top": "M9"},
}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL  {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def port_name(bterm):
    return re.sub(r"\[\d+\]$", "", bterm.getName())


def edge_of(box, die):
    sides = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(sides, key=sides.get) if min(sides.values()) == 0 else None


def inside(inst, box):
    x, y = inst.getLocation()
    return box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax()


def median_gap(positions):
    gaps = sorted(b - a for a, b in zip(positions, positions[1:]))
    return gaps[len(gaps) // 2] / 1000 if gaps else 0


def utilization(block):
    core = block.getCoreArea()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
    return 100.0 * cells / core.area()


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in LEVELS:
        sys.exit(__doc__)
    level, scan_path, placed_path = sys.argv[1:]
    plan = LEVELS[level]

    # Utilization after the scan swap
    _, block = load(scan_path)
    if level == "mac_tile":
        value = utilization(block)
        check(54.0 <= value <= 60.0, f"tile utilization after the scan swap is {value:.1f}% (54 to 60%)")
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check(not flops, f"{len(flops)} registers without scan after the swap")
    scan_enable = block.findBTerm("scan_en").getNet()
    unscanned = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("SDFH") and inst.findITerm("SE").getNet() != scan_enable]
    check(not unscanned, f"{len(unscanned)} scan flops with SE off scan_en")

    # Pins
    _, block = load(placed_path)
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = port_name(bterm)
        planned = [edge for edge, pattern in plan["edges"].items() if re.fullmatch(pattern, name)]
        pins = bterm.getBPins()
        if not planned or not pins:
            check(False, f"pin {bterm.getName()} has no planned edge or is not placed")
            continue
        actual = edge_of(pins[0].getBBox(), die)
        if actual != planned[0]:
            check(False, f"pin {bterm.getName()} is on the {actual} edge, planned {planned[0]}")
    check(not any(f.startswith("pin ") for f in failures), "every signal pin is on its planned edge")

    clock = block.findBTerm("core_clk").getBPins()[0].getBBox()
    middle = (die.xMin() + die.xMax()) / 2
    offset = abs((clock.xMin() + clock.xMax()) / 2 - middle) / 1000
    check(offset <= 2.0, f"core_clk is {offset:.2f} um from the middle of the north edge (2 um at most)")

    # Lanes stacked north to south
    if level == "mac_tile":
        tops = []
        for lane in range(8):
            region = block.findRegion(f"lane{lane}")
            if region is None:
                check(False, f"lane{lane} has no fence")
                continue
            box = region.getBoundaries()[0]
            tops.append(box.yMax())
            members = region.getRegionInsts()
            outside = [inst for inst in members if not inside(inst, box)]
            check(members and not outside, f"lane{lane}: {len(members)} cells, {len(outside)} outside its fence")
        check(tops == sorted(tops, reverse=True), "lane fences stack from lane 0 in the north to lane 7 in the south")

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        planned = MACRO_ORIENTATIONS.get(inst.getName(), "R0")
        check(inst.getOrient() == planned, f"{inst.getName()} is {inst.getOrient()}, planned {planned}")
        check(inst.getHalo() is not None, f"{inst.getName()} has a halo")
        check(inst.isFixed(), f"{inst.getName()} is fixed")
    if level == "ramona_mac":
        names = {inst.getName() for inst in macros}
        missing = sorted((set(MACRO_ORIENTATIONS) | {f"u_tile{tile}" for tile in range(8)}) - names)
        check(not missing, f"every planned macro is placed (missing: {missing})")

        # Plain channels between tiles
        tiles = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == "mac_tile"),
                       key=lambda box: box.xMin())
        for west, east in zip(tiles, tiles[1:]):
            width = (east.xMin() - west.xMax()) / 1000
            if width > 20:
                continue
            rows = [row for row in block.getRows()
                    if row.getBBox().xMax() > west.xMax() and row.getBBox().xMin() < east.xMin()
                    and row.getBBox().yMin() >= west.yMin() and row.getBBox().yMax() <= west.yMax()]
            check(width <= 12.0 and not rows, f"channel of {width:.2f} um at x = {west.xMax() / 1000:.2f} um, {len(rows)} rows")

    # Supply layers
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires() if not box.isVia()}
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        check(plan["supply_top"] in layers and max(layers, key=lambda name: int(name[1:])) == plan["supply_top"],
              f"{net.getName()} straps reach {plan['supply_top']} and no higher ({sorted(layers)})")
        if plan["supply_pins"]:
            check(pin_layers == plan["supply_pins"], f"{net.getName()} block pins on {sorted(pin_layers)}")

    # Supply pins of every cell and macro on a supply net
    floating = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
                for iterm in inst.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND")
                and (iterm.getNet() is None or iterm.getNet().getSigType() not in ("POWER", "GROUND"))]
    check(not floating, f"{len(floating)} supply pins off the supply nets {floating[:3]}")

    # M9 over the spine at half the die's pitch
    if level == "ramona_mac":
        spine = [inst.getBBox() for inst in macros if inst.getName().startswith(("u_feeder/", "u_packer/"))]
        left = min(box.xMin() for box in spine)
        right = max(box.xMax() for box in spine)
        straps = sorted({box.xMin() for swire in block.findNet("VDD").getSWires() for box in swire.getWires()
                         if not box.isVia() and box.getTechLayer().getName() == "M9"})
        over_spine = [x for x in straps if left <= x < right]
        elsewhere = [x for x in straps if not left - 30000 <= x < right + 30000]
        spine_pitch = median_gap(over_spine)
        die_pitch = median_gap(elsewhere)
        check(0 < spine_pitch <= die_pitch / 2 + 0.5,
              f"VDD M9 pitch is {spine_pitch:.1f} um over the spine and {die_pitch:.1f} um elsewhere")

    # Routing layer settings
    settings = open(os.path.join(ROOT, "flow", level, "settings.tcl")).read()
    match = re.search(r"set_routing_layers\s+-signal\s+M(\d)-M(\d)", settings)
    check(match is not None and f"M{match.group(2)}" == plan["signal_top"],
          f"signal routing stops at {plan['signal_top']} ({match.group(0) if match else 'no setting'})")

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: passed")


main()
