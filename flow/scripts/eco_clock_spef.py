"""Copy an extraction with clock leaf pins moved to new delay buffers.

Usage: eco_clock_spef.py IN.spef MOVES OUT.spef

Each line of MOVES is 'NET LEAF PIN BUFFER': the ECO's clock balance put a
chain of delay buffers at the input PIN of instance LEAF, and NET, which fed
LEAF, now feeds the chain's first instance BUFFER (input A) in LEAF's place.
Within NET's section the pin LEAF:PIN is renamed BUFFER:A, so that NET keeps
its extracted wiring. A line whose NET or pin is not found is an error.
"""

import re
import sys


def plain(name):
    """A name without its escapes: the database escapes '/', '[' and ']',
    the extraction '.' as well."""
    return re.sub(r"\\(.)", r"\1", name)


def main(source, moves_file, target):
    moves = {}
    with open(moves_file) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f"eco_clock_spef: malformed move: {line.strip()}")
            net, leaf, pin, buffer = fields
            moves.setdefault(net, []).append((leaf, pin, buffer))

    with open(source) as stream:
        lines = stream.read().split("\n")

    # Name map: mapped index by name
    index = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                index[plain(fields[1])] = fields[0]

    def reference(name):
        return index.get(plain(name), name)

    # Net sections to edit, by their reference
    wanted = {}
    for net, entries in moves.items():
        renames = {}
        for leaf, pin, buffer in entries:
            renames[f"{reference(leaf)}:{pin}"] = f"{buffer}:A"
        wanted[reference(net)] = (net, renames)

    done = set()
    renamed = 0
    current = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            fields = line.split()
            current = wanted.get(fields[1])
            if current:
                done.add(fields[1])
                found = set()
            continue
        if current is None:
            continue
        if line.startswith("*END"):
            net, renames = current
            missing = set(renames) - found
            if missing:
                sys.exit(f"eco_clock_spef: {net} has no pin {' '.join(sorted(missing))}")
            current = None
            continue
        fields = line.split(" ")
        changed = False
        for position, field in enumerate(fields):
            if field in current[1]:
                found.add(field)
                fields[position] = current[1][field]
                changed = True
        if changed:
            lines[number] = " ".join(fields)
            renamed += 1

    missing = set(wanted) - done
    if missing:
        sys.exit(f"eco_clock_spef: no section for {' '.join(sorted(wanted[key][0] for key in missing))}")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    print(f"eco_clock_spef: {len(moves)} nets, {sum(len(entries) for entries in moves.values())} pins moved, "
          f"{renamed} lines changed")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
