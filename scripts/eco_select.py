#!/usr/bin/env python3
# ============================================================================
# eco_select.py
# Spare-cell edit that ORs a selected register bit into a gate input
# ============================================================================
"""Write the netlist edits that give one gate input of a routed netlist the
new function ``input | ~data[select]``, where ``data`` and ``select`` are
register groups of the routed netlist and the selection is built from spare
cells.

Both netlists are simulated on the same random values, as
scripts/eco_spares.py does. Every gate input in the fan-in cone of the
changed registers is tried with the new function, and the pin that puts
every changed register right, and no other endpoint wrong, is taken. The
selection is a tree of inverting 2:1 selections (AOI22 or OAI22) over the
registers' inverted outputs, one level per select bit, followed by an
inverter and a NAND2 that join it to the pin's old net. The spares nearest
to the pin are taken. The edits are calls of the procs in
flow/lib/eco_edit.tcl, flow/lib/eco_metal.tcl and flow/lib/eco_spare.tcl.
"""

import argparse
import sys

import eco_netlist as base
import eco_spares as spares


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------


def register_outputs(design, pattern):
    # Inverted outputs of a register group, in bit order
    found = {}
    for name, (master, pins) in design.insts.items():
        if design.kind(master) != "flop" or not name.startswith(pattern + "\\["):
            continue
        index = int(name.split("\\[")[1].split("\\]")[0])
        found[index] = design.canon(pins["QN"])
    if not found or sorted(found) != list(range(len(found))):
        raise SystemExit("eco_select: register group %s not found whole" % pattern)
    return [found[index] for index in range(len(found))]


def net_of(design, value, name):
    # A driven net of the routed netlist that carries the value
    for net in sorted(design.sig):
        if design.sig[net] == value and net in design.driver and net not in base.CONSTANTS:
            return net
    raise SystemExit("eco_select: no net carries %s" % name)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist with its spares")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for the places")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--data", required=True, help="register group selected, by its name without the index")
    parser.add_argument("--select", required=True, help="register group that selects, by its name without the index")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--width", type=int, default=6144)
    parser.add_argument("--net-prefix", default="eco_select_net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    read = base.read_netlist
    taken = set()

    def read_without_spares(path, buses):
        ports, aliases, insts = read(path, buses)
        kept = {}
        for name, cell in insts.items():
            if name.startswith("spare_"):
                if all(spares.re.fullmatch(r"spare_\w+_tie_\w+_net", str(net)) for net in cell[1].values()):
                    continue
                taken.add(name)
            kept[name] = cell
        return ports, aliases, kept

    base.read_netlist = read_without_spares
    library = base.read_liberty(args.lib)
    values = {}
    old = base.Design(args.old, library, args.width, values, ["scan_out"], ["scan_en", "test_mode"])
    new = base.Design(args.new, library, args.width, values, ["scan_out"], ["scan_en", "test_mode"])
    old.simulate()
    new.simulate()
    places = spares.read_def_places(args.def_file)
    mask = old.mask

    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        raise SystemExit("eco_select: the endpoints differ")
    changed = [key for key in sorted(new_points)
               if old.sig.get(old_points[key]) != new.sig.get(new_points[key])]
    if not changed:
        raise SystemExit("eco_select: no endpoint changed")

    # Selected value, bit by bit of the random words
    data = register_outputs(old, args.data)
    select = register_outputs(old, args.select)
    if len(data) != 1 << len(select):
        raise SystemExit("eco_select: %d data bits for %d select bits" % (len(data), len(select)))
    chosen = 0
    for bit in range(args.width):
        index = sum((((~old.sig[select[level]]) >> bit) & 1) << level for level in range(len(select)))
        chosen |= ((old.sig[data[index]] >> bit) & 1) << bit
    inverted_data = chosen                       # ~data[select]

    # The pin whose new function puts every changed register right
    search = spares.Search(old, new, args.depth)
    rank = old.rank
    best = None
    for key in changed:
        gates, _ = search.cone(old, old_points[key], args.depth)
        for inst in sorted(gates, key=lambda name: -rank[name]):
            master, pins = old.insts[inst]
            for pin, current in sorted(pins.items()):
                if old.pin_dir(master, pin) == "output":
                    continue
                value = old.sig.get(old.canon(current), 0) | inverted_data
                reached = search.affected(inst, pin, value, key)
                if reached is None or not set(changed) <= set(reached):
                    continue
                if best is None or -rank[inst] < best[0]:
                    best = (-rank[inst], inst, pin, old.canon(current), reached)
        if best is not None:
            break
    if best is None:
        raise SystemExit("eco_select: no gate input takes the selection for every changed register")
    _, inst, pin, current, reached = best

    # Select lines, true and inverted
    select_nets = []
    for level, qn in enumerate(select):
        select_nets.append((net_of(old, ~old.sig[qn] & mask, "select bit %d" % level), qn))

    # Spares nearest to the pin
    pool = spares.spare_pool(places)
    used = set(taken)
    anchor = places[inst][1:]
    lines = []
    nets = [0]

    def take(kinds):
        best_spare = None
        for label in kinds:
            for name, group, master, x, y in pool.get(label, []):
                if name in used:
                    continue
                distance = abs(x - anchor[0]) + abs(y - anchor[1])
                if best_spare is None or (distance, name) < best_spare[:2]:
                    best_spare = (distance, name, label)
        if best_spare is None:
            raise SystemExit("eco_select: no spare left of %s" % "/".join(kinds))
        used.add(best_spare[1])
        return best_spare[1], best_spare[2]

    def new_net():
        nets[0] += 1
        return "%s_%d" % (args.net_prefix, nets[0])

    def place(cell, connections, output):
        net = new_net()
        lines.append("eco_use_spare %s" % cell)
        for spare_pin, source in connections:
            lines.append("eco_connect  %s %s %s" % (cell, spare_pin, base.tcl_word(source)))
        lines.append("eco_add_net  %s" % net)
        lines.append("eco_connect  %s %s %s" % (cell, output, net))
        return net

    # Inverting selection per level: AOI22 (a & ~s | b & s) or OAI22
    # ((a | s) & (b | ~s)), both giving ~(s ? b : a)
    level_nets = list(data)
    kinds_used = {}
    for level, (true_net, inverted_net) in enumerate(select_nets):
        lines.append("")
        lines.append("# select level %d on %s" % (level, true_net))
        following = []
        for pair in range(0, len(level_nets), 2):
            cell, label = take(["aoi22", "oai22"])
            kinds_used[label] = kinds_used.get(label, 0) + 1
            a, b = level_nets[pair], level_nets[pair + 1]
            if label == "aoi22":
                connections = [("A1", a), ("A2", inverted_net), ("B1", b), ("B2", true_net)]
            else:
                connections = [("A1", a), ("A2", true_net), ("B1", b), ("B2", inverted_net)]
            following.append(place(cell, connections, "Y"))
        level_nets = following
    # Levels alternate polarity: the data are inverted outputs
    selected = level_nets[0]
    selected_is_true = len(select) % 2 == 1

    lines.append("")
    lines.append("# %s/%s takes %s | ~data[select]" % (inst, pin, current))
    cell, label = take(["inv"])
    kinds_used[label] = kinds_used.get(label, 0) + 1
    old_inverted = place(cell, [("A", current)], "Y")
    if selected_is_true:
        cell, label = take(["nand2"])
        kinds_used[label] = kinds_used.get(label, 0) + 1
        joined = place(cell, [("A", old_inverted), ("B", selected)], "Y")
    else:
        raise SystemExit("eco_select: an even number of select levels is not built")
    lines.append("eco_connect  %s %s %s" % (base.tcl_word(inst), pin, joined))

    summary = [
        "endpoints changed   %d" % len(changed),
        "pin                 %s/%s" % (inst, pin),
        "spares used         %d  (%s)" % (sum(kinds_used.values()),
                                          ", ".join("%s %d" % item for item in sorted(kinds_used.items()))),
        "cells added         0",
    ]
    with open(args.out, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# %s\n" % args.out.split("/")[-1])
        handle.write("# Spare-cell selection joined into one gate input\n")
        handle.write("# " + "=" * 76 + "\n\n")
        handle.write("# Written by scripts/eco_select.py; do not edit.\n")
        for line in summary:
            handle.write("#   %s\n" % line)
        for line in lines:
            handle.write(line + "\n")
        handle.write("\neco_sweep\neco_spare_done\n")
    for line in summary:
        print("eco_select: " + line)


if __name__ == "__main__":
    sys.exit(main())
