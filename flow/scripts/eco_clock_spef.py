"""Copy an extraction with the ECO's clock balance applied to it.

Usage: eco_clock_spef.py IN.spef MOVES OUT.spef

Each line of MOVES is one of:

  add NET LEAF PIN BUFFER   the balance put a chain of delay buffers at the
                            input PIN of instance LEAF, and NET, which fed
                            LEAF, now feeds the chain's first instance BUFFER
                            (input A): within NET's section the pin LEAF:PIN
                            is renamed BUFFER:A, so that NET keeps its wiring
  back NET BUFFER LEAF PIN  the balance took out the tree stage's delay
                            buffers at LEAF's input up to BUFFER, which NET
                            fed: within NET's section the pin BUFFER:A is
                            renamed LEAF:PIN
  drop NET                  NET, a removed buffer's output, is gone: its
                            section is left out

Within a net, 'back' renames apply before 'add' renames, so a leaf that got
its pin back and then a chain of its own ends at the chain's first buffer.
A line whose net or pin is not found is an error.
"""

import re
import sys


def plain(name):
    """A name without its escapes: the database escapes '/', '[' and ']',
    the extraction '.' as well."""
    return re.sub(r"\\(.)", r"\1", name)


def read_moves(moves_file):
    """Renames by net, in two stages, and the nets to drop."""
    backs, adds, drops = {}, {}, set()
    with open(moves_file) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "add" and len(fields) == 5:
                net, leaf, pin, buffer = fields[1:]
                adds.setdefault(net, []).append(((leaf, pin), (buffer, "A")))
            elif kind == "back" and len(fields) == 5:
                net, buffer, leaf, pin = fields[1:]
                backs.setdefault(net, []).append(((buffer, "A"), (leaf, pin)))
            elif kind == "drop" and len(fields) == 2:
                drops.add(fields[1])
            else:
                sys.exit(f"eco_clock_spef: malformed move: {line.strip()}")
    return backs, adds, drops


def main(source, moves_file, target):
    backs, adds, drops = read_moves(moves_file)
    both = set(backs) & drops | set(adds) & drops
    if both:
        sys.exit(f"eco_clock_spef: nets both renamed and dropped: {' '.join(sorted(both))}")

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

    def pin(entry):
        inst, name = entry
        return f"{reference(inst)}:{name}"

    # Net sections to edit, by their reference: two rename stages each
    wanted = {}
    for net in set(backs) | set(adds):
        stages = [{pin(old): pin(new) for old, new in moves.get(net, [])} for moves in (backs, adds)]
        wanted[reference(net)] = (net, stages)
    dropping = {reference(net): net for net in drops}

    done = set()
    renamed = 0
    current = None
    skipping = None
    output = []
    for line in lines:
        if skipping is not None:
            if line.startswith("*END"):
                skipping = None
            continue
        if line.startswith("*D_NET"):
            fields = line.split()
            if fields[1] in dropping:
                done.add(fields[1])
                skipping = fields[1]
                continue
            current = wanted.get(fields[1])
            if current:
                done.add(fields[1])
                found = [set(), set()]
            output.append(line)
            continue
        if current is None:
            output.append(line)
            continue
        if line.startswith("*END"):
            net, stages = current
            for stage, renames in enumerate(stages):
                missing = set(renames) - found[stage]
                if missing:
                    sys.exit(f"eco_clock_spef: {net} has no pin {' '.join(sorted(missing))}")
            current = None
            output.append(line)
            continue
        fields = line.split(" ")
        changed = False
        for position, field in enumerate(fields):
            for stage, renames in enumerate(current[1]):
                if field in renames:
                    found[stage].add(field)
                    field = renames[field]
                    changed = True
            fields[position] = field
        if changed:
            line = " ".join(fields)
            renamed += 1
        output.append(line)

    missing = (set(wanted) | set(dropping)) - done
    if missing:
        names = [wanted[key][0] if key in wanted else dropping[key] for key in missing]
        sys.exit(f"eco_clock_spef: no section for {' '.join(sorted(names))}")
    with open(target, "w") as stream:
        stream.write("\n".join(output))
    print(f"eco_clock_spef: {sum(len(moves) for moves in adds.values())} pins moved to new chains, "
          f"{sum(len(moves) for moves in backs.values())} given back to their leaves, {len(drops)} nets dropped, "
          f"{renamed} lines changed")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
