#!/usr/bin/env python3
# ============================================================================
# eco_spares.py
# Metal-only ECO edits built from placed spare cells
# ============================================================================
"""Write the netlist edits of a metal-only ECO.

The routed netlist (spares included) and the netlist synthesized from the
new RTL are simulated on the same random values, as scripts/eco_netlist.py
does. For every register, macro input or output port whose next value
differs, one gate input in the routed fan-in cone is given a new function
made of one or two spare cells over nets that the routed netlist already
carries. The smallest such change wins; no gate may lose its last load, so
nothing is left dead. The spares are taken from the groups nearest to the
pins that they join. The edits are calls of the procs in flow/lib/eco_edit.tcl
and flow/lib/eco_metal.tcl.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

import eco_netlist as base

# ----------------------------------------------------------------------------
# Replacement forms
# ----------------------------------------------------------------------------

# Each form is a list of cells, the last one driving the new net. An input
# named a or b is a routed net, an input named n is the previous cell's
# output. A spare kind lists the group labels that can serve it: an AO22 or
# AOI22 with its second pair left on the tie is an AND2 or a NAND2.
FORMS = [
    ("inv",       1, [("inv",  {"A": "a"})]),
    ("nand2",     2, [("nand", {"A": "a", "B": "b"})]),
    ("nor2",      2, [("nor",  {"A": "a", "B": "b"})]),
    ("and2",      2, [("and",  {"A1": "a", "A2": "b"})]),
    ("or2",       2, [("nor",  {"A": "a", "B": "b"}), ("inv", {"A": "n"})]),
    ("and2_inv",  2, [("inv",  {"A": "a"}), ("and", {"A1": "n", "A2": "b"})]),
    ("nand2_inv", 2, [("inv",  {"A": "a"}), ("nand", {"A": "n", "B": "b"})]),
    ("nor2_inv",  2, [("inv",  {"A": "a"}), ("nor", {"A": "n", "B": "b"})]),
    ("and_nand",  2, [("nand", {"A": "a", "B": "b"}), ("and", {"A1": "c", "A2": "n"})]),
    ("and_nor",   2, [("nor",  {"A": "a", "B": "b"}), ("and", {"A1": "c", "A2": "n"})]),
    ("nand_nand", 2, [("nand", {"A": "a", "B": "b"}), ("nand", {"A": "c", "B": "n"})]),
    ("nor_nor",   2, [("nor",  {"A": "a", "B": "b"}), ("nor", {"A": "c", "B": "n"})]),
]

# A spare whose inputs all stay on its tie gives a constant: 0 from an AO22,
# 1 from an inverter or a NAND2. Taken only with --constants.
CONSTANT_FORMS = [
    ("zero", 1, [("zero", {})]),
    ("one",  1, [("one",  {})]),
]

KINDS = {
    "inv":  [("inv", "A", "Y")],
    "nand": [("nand2", None, "Y"), ("aoi22", None, "Y")],
    "nor":  [("nor2", None, "Y")],
    "and":  [("mux", None, "Y")],
    "zero": [("mux", None, "Y")],
    "one":  [("inv", None, "Y"), ("nand2", None, "Y")],
}

# Pin names of the spare masters for each kind
PINS = {
    ("nand", "nand2"): {"A": "A", "B": "B"},
    ("nand", "aoi22"): {"A": "A1", "B": "A2"},
    ("nor", "nor2"):   {"A": "A", "B": "B"},
    ("and", "mux"):    {"A1": "A1", "A2": "A2"},
    ("inv", "inv"):    {"A": "A"},
}


def apply_form(form, a, b, c, mask):
    cells = form[2]
    value = None
    for kind, inputs in cells:
        def get(name):
            return {"a": a, "b": b, "c": c, "n": value}[name]
        if kind == "inv":
            value = ~get(inputs["A"]) & mask
        elif kind == "nand":
            value = ~(get(inputs["A"]) & get(inputs["B"])) & mask
        elif kind == "nor":
            value = ~(get(inputs["A"]) | get(inputs["B"])) & mask
        elif kind == "and":
            value = get(inputs["A1"]) & get(inputs["A2"])
        elif kind == "zero":
            value = 0
        elif kind == "one":
            value = mask
    return value


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------


def read_def_places(path):
    places = {}
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------


class Search:
    def __init__(self, old, new, depth, constants=False, shared=False):
        self.old = old
        self.new = new
        self.depth = depth
        self.forms = FORMS
        self.shared = shared
        self.old_points = old.endpoints()
        self.new_points = new.endpoints()
        self.point_of = defaultdict(list)
        for key, net in self.old_points.items():
            self.point_of[net].append(key)
        self.index = {}
        for net, value in old.sig.items():
            if net in base.CONSTANTS or net not in old.driver or value in (0, old.mask):
                continue
            key = (value, old.support.get(net, 0))
            if key not in self.index or net < self.index[key]:
                self.index[key] = net

    def gate_of(self, design, net):
        source = design.driver.get(net)
        if source is None or source[0] == "<port>":
            return None
        inst = source[0]
        if design.kind(design.insts[inst][0]) != "gate":
            return None
        return inst

    def cone(self, design, net, depth):
        gates = []
        nets = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, level = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            inst = self.gate_of(design, current)
            if inst is None or level >= depth:
                continue
            gates.append(inst)
            master, pins = design.insts[inst]
            for pin, source in sorted(pins.items()):
                if design.pin_dir(master, pin) != "output":
                    frontier.append((design.canon(source), level + 1))
        return gates, nets

    def fanout(self, inst, limit=4000):
        reached = set()
        frontier = [inst]
        while frontier and len(reached) < limit:
            current = frontier.pop()
            master, pins = self.old.insts[current]
            for pin, net in pins.items():
                if self.old.pin_dir(master, pin) != "output":
                    continue
                for user, _ in self.old.loads[self.old.canon(net)]:
                    if user == "<port>" or user in reached:
                        continue
                    if self.old.kind(self.old.insts[user][0]) != "gate":
                        continue
                    reached.add(user)
                    frontier.append(user)
        return reached

    def evaluate_path(self, order, override_inst, override_pin, value):
        # Values of the cone gates after one input pin takes a new value
        local = {}

        def sig(net):
            net = self.old.canon(net)
            return local.get(net, self.old.sig.get(net, 0))

        for inst in order:
            master, pins = self.old.insts[inst]
            cell = self.old.library[master]
            for pin, entry in cell["pins"].items():
                if entry["dir"] != "output" or pin not in pins:
                    continue
                names, code = base.compile_function(entry["function"])
                env = {}
                for name in names:
                    if inst == override_inst and name == override_pin:
                        env[name] = value
                    else:
                        env[name] = sig(pins.get(name, "1'b0"))
                local[self.old.canon(pins[pin])] = eval(code, {}, env) & self.old.mask
        return local

    def affected(self, inst, pin, value, target_key):
        # Every endpoint behind the changed pin must take the new netlist's
        # value; returns the endpoints that the pin reaches, or None.
        downstream = self.fanout(inst, limit=20000)
        order = sorted([inst] + list(downstream), key=lambda name: self.old.rank[name])
        local = self.evaluate_path(order, inst, pin, value)
        reached = []
        for net, now in local.items():
            for key in self.point_of.get(net, ()):
                if now != self.new.sig.get(self.new_points[key]):
                    return None
                reached.append(key)
        if target_key not in reached:
            return None
        return reached

    def solve_constant(self, key, depth):
        # A gate input tied to 0 or 1 over a deeper cone, the pin that puts
        # the most endpoints right first
        old_net = self.old_points[key]
        target = self.new.sig[self.new_points[key]]
        rank = self.old.rank
        gates, _ = self.cone(self.old, old_net, depth)
        best = None
        for inst in sorted(gates, key=lambda name: -rank[name]):
            master, inst_pins = self.old.insts[inst]
            downstream = self.fanout(inst)
            order = sorted([inst] + [gate for gate in gates if gate in downstream], key=lambda name: rank[name])
            for pin, current in sorted(inst_pins.items()):
                if self.old.pin_dir(master, pin) == "output":
                    continue
                for form in CONSTANT_FORMS:
                    value = apply_form(form, 0, 0, 0, self.old.mask)
                    local = self.evaluate_path(order, inst, pin, value)
                    if local.get(old_net, self.old.sig.get(old_net)) != target:
                        continue
                    reached = self.affected(inst, pin, value, key)
                    if reached is None:
                        continue
                    score = (-len(reached), -rank.get(inst, len(rank)), pin)
                    if best is None or score < best[0]:
                        best = (score, 1, inst, pin, self.old.canon(current), form, None, None, reached)
        return best

    def idle_pins(self, inst, pin, value):
        # Inputs of the gate that no longer change its output once the pin
        # holds the constant; they are tied too, so that no pin is left
        # without a path for timing
        master, pins = self.old.insts[inst]
        cell = self.old.library[master]
        idle = []
        for other in sorted(pins):
            if other == pin or self.old.pin_dir(master, other) == "output":
                continue
            same = True
            for out, entry in cell["pins"].items():
                if entry["dir"] != "output" or out not in pins:
                    continue
                names, code = base.compile_function(entry["function"])
                results = []
                for flip in (0, self.old.mask):
                    env = {}
                    for name in names:
                        if name == pin:
                            env[name] = value
                        else:
                            env[name] = self.old.sig.get(self.old.canon(pins.get(name, "1'b0")), 0)
                        if name == other:
                            env[name] ^= flip
                    results.append(eval(code, {}, env) & self.old.mask)
                same = same and results[0] == results[1]
            if same:
                idle.append(other)
        return idle

    def solve(self, key):
        old_net = self.old_points[key]
        new_net = self.new_points[key]
        target = self.new.sig[new_net]
        target_support = self.new.support.get(new_net, 0)
        mask = self.old.mask
        gates, old_nets = self.cone(self.old, old_net, self.depth)
        _, new_nets = self.cone(self.new, new_net, self.depth)

        candidates = set(net for net in old_nets if net in self.old.sig and net not in base.CONSTANTS)
        for net in new_nets:
            value = self.new.sig.get(net)
            support = self.new.support.get(net, 0)
            for index_key in ((value, support), (~value & mask if value is not None else None, support)):
                if index_key in self.index:
                    candidates.add(self.index[index_key])
        candidates = sorted(candidates)

        # The endpoint's own pin first, then the gate inputs of its cone
        rank = self.old.rank
        pins = []
        if key[0] == "reg":
            pins.append((key[1], "D", old_net, None, [], candidates))
        for inst in sorted(gates, key=lambda name: -rank[name]):
            master, inst_pins = self.old.insts[inst]
            downstream = self.fanout(inst)
            order = sorted([inst] + [gate for gate in gates if gate in downstream], key=lambda name: rank[name])
            usable = [net for net in candidates
                      if self.gate_of(self.old, net) not in downstream and self.gate_of(self.old, net) != inst]
            for pin, current in sorted(inst_pins.items()):
                if self.old.pin_dir(master, pin) != "output":
                    pins.append((inst, pin, self.old.canon(current), inst, order, usable))

        best = None
        for inst, pin, current, gate, order, usable in pins:
            loads = [load for load in self.old.loads[current] if load != (inst, pin)]
            for form in self.forms:
                cost = len(form[2])
                roles = set(name for _, inputs in form[2] for name in inputs.values())
                if not roles:
                    pairs = iter([(None, None)])
                else:
                    pairs = ((a, b) for a in usable for b in (usable if "b" in roles else [None])
                             if b is None or (a != b and (form[0] not in ("nand2", "nor2", "and2", "or2") or a < b)))
                for a, b in pairs:
                    used = set(net for net in (a, b, current if "c" in roles else None) if net)
                    # A net left without loads is swept with its dead cone
                    # only where constants are allowed.
                    if not loads and current not in used and roles:
                        continue
                    # The new function must read exactly the target's inputs,
                    # which random values alone can miss in a rare corner.
                    support = 0
                    for net in used:
                        support |= self.old.support.get(net, 0)
                    if gate is None and support != target_support:
                        continue
                    if gate is not None and support & ~target_support:
                        continue
                    value = apply_form(form, self.old.sig[a] if a else 0, self.old.sig.get(b, 0) if b else 0,
                                       self.old.sig.get(current, 0), mask)
                    if gate is None:
                        if value != target:
                            continue
                        reached = [key]
                    else:
                        local = self.evaluate_path(order, inst, pin, value)
                        if local.get(old_net, self.old.sig.get(old_net)) != target:
                            continue
                        reached = self.affected(inst, pin, value, key)
                        if reached is None:
                            continue
                    # A pin that reaches other endpoints too puts the spares
                    # on their paths, so it comes after a pin of its own.
                    if self.shared:
                        score = (-len(reached), cost, -rank.get(inst, len(rank)))
                    else:
                        score = (len(reached) > 1, cost, -rank.get(inst, len(rank)))
                    if best is None or score < best[0]:
                        best = (score, cost, inst, pin, current, form, a, b, reached)
                    break
        return best

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------


def spare_pool(places):
    pool = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.fullmatch(r"spare_(\w+?)_([a-z0-9]+)_(\d+)", name)
        if match and match.group(2) != "tie":
            pool[match.group(2)].append((name, match.group(1), master, x, y))
    return pool


def take_spare(pool, used, kind, x, y):
    best = None
    for label, _, output in KINDS[kind]:
        for name, group, master, sx, sy in pool.get(label, []):
            if name in used:
                continue
            distance = abs(sx - x) + abs(sy - y)
            if best is None or (distance, name) < (best[0], best[1]):
                best = (distance, name, label, group, output)
    if best is None:
        raise SystemExit("eco_spares: no spare left for a %s" % kind)
    used.add(best[1])
    return best


def driver_names(design, net):
    source = design.driver.get(net)
    return [source[0]] if source and source[0] != "<port>" else []


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist with its spares")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for the places")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-port", action="append", default=["scan_out"])
    parser.add_argument("--hold-low", action="append", default=["scan_en", "test_mode"])
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--width", type=int, default=6144)
    parser.add_argument("--out", required=True)
    parser.add_argument("--constants", action="store_true",
                        help="also tie a gate input to a constant from a spare, sweeping the cone left dead")
    parser.add_argument("--net-prefix", default="eco_metal_net",
                        help="names of the new nets, apart from those of an earlier ECO")
    parser.add_argument("--shared", action="store_true",
                        help="prefer one edit that serves several endpoints")
    args = parser.parse_args()

    read = base.read_netlist
    taken = set()

    # A spare that an earlier ECO joined into the logic is read as logic and
    # stays out of the pool; an unused one has only tie nets on its pins.
    def read_without_spares(path, buses):
        ports, aliases, insts = read(path, buses)
        kept = {}
        for name, cell in insts.items():
            if name.startswith("spare_"):
                if all(re.fullmatch(r"spare_\w+_tie_\w+_net", str(net)) for net in cell[1].values()):
                    continue
                taken.add(name)
            kept[name] = cell
        return ports, aliases, kept

    base.read_netlist = read_without_spares
    library = base.read_liberty(args.lib)
    values = {}
    old = base.Design(args.old, library, args.width, values, args.scan_port, args.hold_low)
    new = base.Design(args.new, library, args.width, values, args.scan_port, args.hold_low)
    old.simulate()
    new.simulate()
    places = read_def_places(args.def_file)

    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        extra = sorted(set(old_points) ^ set(new_points))[:10]
        raise SystemExit("eco_spares: the endpoints differ, which needs more than metal: %s" % (extra,))
    changed = [key for key in sorted(new_points)
               if old.sig.get(old_points[key]) != new.sig.get(new_points[key])]
    if not changed:
        raise SystemExit("eco_spares: no endpoint changed")

    search = Search(old, new, args.depth, args.constants, args.shared)
    pool = spare_pool(places)
    used = set(taken)
    done = set()
    lines = []
    kinds = defaultdict(int)
    nets = 0
    for key in changed:
        if key in done:
            continue
        solution = search.solve_constant(key, args.depth + 4) if args.constants else None
        if solution is None:
            solution = search.solve(key)
        if solution is None:
            raise SystemExit("eco_spares: no change of one or two spares found for %s" % (key,))
        _, cost, inst, pin, current, form, a, b, reached = solution
        done.add(key)
        if args.shared:
            done.update(reached)
        # Each spare goes near what drives it, the last one also near its load
        roles_of = {"a": a, "b": b, "c": current}
        lines.append("")
        if a is None:
            lines.append("# %s: %s/%s is tied to %d from a spare" % (
                " ".join(str(part) for part in key), inst, pin, 0 if form[0] == "zero" else 1))
        else:
            lines.append("# %s: %s/%s takes %s of %s%s%s" % (
                " ".join(str(part) for part in key), inst, pin, form[0], a, " and %s" % b if b else "",
                " with %s" % current if any(name == "c" for _, inputs in form[2] for name in inputs.values()) else ""))
        previous = None
        previous_place = None
        for step, (kind, inputs) in enumerate(form[2]):
            # A gate deep in a path drives a long wire worse than a register
            # does, so a gate-driven input pulls its spare twice as hard.
            names = []
            for source in inputs.values():
                if source in roles_of:
                    for name in driver_names(old, roles_of[source]):
                        weight = 1 if old.kind(old.insts[name][0]) == "flop" else 2
                        names += [name] * weight
            if step == len(form[2]) - 1:
                names.append(inst)
            points = [places[name][1:] for name in names if name in places]
            if previous_place:
                points.append(previous_place)
            if not points:
                raise SystemExit("eco_spares: no placed cell near %s" % inst)
            anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            distance, spare, label, group, output = take_spare(pool, used, kind, *anchor)
            previous_place = places[spare][1:]
            kinds[label] += 1
            nets += 1
            net = "%s_%d" % (args.net_prefix, nets)
            lines.append("eco_use_spare %s" % spare)
            for role, source in sorted(inputs.items()):
                source_net = {"a": a, "b": b, "c": current, "n": previous}[source]
                lines.append("eco_connect  %s %s %s" % (spare, PINS[(kind, label)][role], base.tcl_word(source_net)))
            lines.append("eco_add_net  %s" % net)
            lines.append("eco_connect  %s %s %s" % (spare, output, net))
            previous = net
        lines.append("eco_connect  %s %s %s" % (base.tcl_word(inst), pin, previous))
        if a is None:
            for other in search.idle_pins(inst, pin, apply_form(form, 0, 0, 0, old.mask)):
                lines.append("eco_connect  %s %s %s" % (base.tcl_word(inst), other, previous))

    summary = [
        "endpoints changed   %d" % len(changed),
        "spares used         %d  (%s)" % (sum(kinds.values()), ", ".join("%s %d" % item for item in sorted(kinds.items()))),
        "cells added         0",
    ]
    with open(args.out, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# %s\n" % args.out.split("/")[-1])
        handle.write("# %s\n" % ("Spare-cell netlist edits" if args.constants else "Metal-only netlist edits on spare cells"))
        handle.write("# " + "=" * 76 + "\n\n")
        handle.write("# Written by scripts/eco_spares.py; do not edit.\n")
        for line in summary:
            handle.write("#   %s\n" % line)
        for line in lines:
            handle.write(line + "\n")
        if args.constants:
            handle.write("\neco_sweep\neco_spare_done\n")
        else:
            handle.write("\neco_metal_done\n")
    for line in summary:
        print("eco_spares: " + line)
    for key in changed:
        print("eco_spares: changed %s" % (key,))


if __name__ == "__main__":
    sys.exit(main())
