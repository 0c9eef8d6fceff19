#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# Functional ECO edits from a routed and a new netlist
# ============================================================================
"""Write the netlist edits that turn a routed netlist into a new one.

Both netlists are simulated on the same random values of their registers,
ports and macro outputs. Every register, macro input and output port whose
next value differs in the new netlist gets the new netlist's fan-in cone,
rebuilt from the routed netlist's nets wherever one already carries the same
function over the same inputs, and the gates left without loads are swept.
The edits are written as calls of the procs in flow/lib/eco_edit.tcl.
"""

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            cell = read_cell(block_at(text, match.end() - 1))
            if name in cells:
                # a block's views before and after a change of its pins
                for pin, entry in cell["pins"].items():
                    cells[name]["pins"].setdefault(pin, entry)
                for bus, entry in cell.get("buses", {}).items():
                    cells[name].setdefault("buses", {}).setdefault(bus, entry)
            else:
                cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def read_cell(body):
    cell = {"pins": {}, "ff": None, "icg": "clock_gating_integrated_cell" in body}
    ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if ff:
        group = block_at(body, ff.end() - 1)
        state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group)
        cell["ff"] = (ff.group(1), ff.group(2), state.group(1))
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        group = block_at(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", group)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
        clock = re.search(r"\bclock\s*:\s*true", group)
        cell["pins"][match.group(1)] = {
            "dir": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "clock": bool(clock),
        }
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        group = block_at(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", group)
        width = None
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", group)
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", group):
            cell["pins"][pin.group(1)] = {"dir": direction.group(1), "function": None, "clock": False}
        cell.setdefault("buses", {})[match.group(1)] = (direction.group(1), bus_type and bus_type.group(1))
    return cell


COMPILED = {}


def compile_function(expression):
    if expression not in COMPILED:
        COMPILED[expression] = compile_expression(expression)
    return COMPILED[expression]


def compile_expression(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    text = re.sub(r"(\w+)'", r"~\1", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, compile(text, "<liberty>", "eval")


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(token):
    # The database keeps the brackets of an escaped name escaped, and those of
    # a bus bit plain.
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    match = re.fullmatch(r"(" + IDENT + r")\s*\[\s*(\d+)\s*\]", token)
    if match:
        base = match.group(1)
        base = base[1:].strip().replace("[", "\\[").replace("]", "\\]") if base.startswith("\\") else base
        return "%s[%s]" % (base, match.group(2))
    return token


def read_netlist(path, buses):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        direction = match.group(1)
        for name in match.group(4).split(","):
            name = net_name(name)
            if match.group(2) is None:
                ports[name] = direction
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
    aliases = []
    for match in re.finditer(r"\bassign\s+([^=]+)=\s*([^;]+);", text):
        aliases.append((net_name(match.group(1)), net_name(match.group(2))))
    insts = {}
    body = text[text.find(");") + 2:]
    pattern = re.compile(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((\s*\..*?)\)\s*;", re.S)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3).strip(), re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part.strip() for part in value.strip("{}").split(",")]
                direction, _ = buses.get((master, pin.group(1)), ("input", None))
                for index, part in enumerate(reversed(parts)):
                    pins["%s[%d]" % (pin.group(1), index)] = net_name(part)
            else:
                pins[pin.group(1)] = net_name(value)
        insts[net_name(match.group(2))] = (master, pins)
    return ports, aliases, insts


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


class Design:
    def __init__(self, path, library, width, values, scan_ports, hold_low):
        self.library = library
        buses = {}
        for cell_name, cell in library.items():
            for bus, entry in cell.get("buses", {}).items():
                buses[(cell_name, bus)] = entry
        self.ports, aliases, self.insts = read_netlist(path, buses)
        self.width = width
        self.mask = (1 << width) - 1
        self.values = values
        self.scan_ports = scan_ports
        self.hold_low = hold_low
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = library.get(master)
            for pin, net in pins.items():
                net = self.canon(net)
                direction = self.pin_dir(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.canon(port)] = ("<port>", port)
            else:
                self.loads[self.canon(port)].append(("<port>", port))

    def canon(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def pin_dir(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            raise SystemExit("eco_netlist: no Liberty cell %s" % master)
        entry = cell["pins"].get(pin)
        if entry is None:
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in cell.get("buses", {}):
                return cell["buses"][base][0]
            raise SystemExit("eco_netlist: cell %s has no pin %s" % (master, pin))
        return entry["dir"]

    def kind(self, master):
        cell = self.library[master]
        if cell["ff"]:
            return "flop"
        if cell["icg"]:
            return "icg"
        outputs = [pin for pin, entry in cell["pins"].items() if entry["dir"] == "output"]
        if not outputs:
            return "physical"
        if all(cell["pins"][pin]["function"] for pin in outputs):
            return "gate"
        return "macro"

    def leaf_value(self, key):
        if key not in self.values:
            self.values[key] = random_word(key, self.width)
        return self.values[key]

    def simulate(self):
        sig = {}
        support = {}
        self.leaf_index = {}

        def leaf(net, key):
            sig[net] = self.leaf_value(key)
            if key not in self.leaf_index:
                self.leaf_index[key] = len(LEAVES)
                LEAVES.setdefault(key, len(LEAVES))
            support[net] = 1 << LEAVES[key]

        for net, (inst, pin) in self.driver.items():
            if inst == "<port>":
                if pin in self.hold_low:
                    sig[net] = 0
                    support[net] = 0
                else:
                    leaf(net, ("port", pin))
                continue
            master = self.insts[inst][0]
            kind = self.kind(master)
            if kind == "flop":
                register = register_name(inst)
                cell = self.library[master]
                state, inverse, _ = cell["ff"]
                value = self.leaf_value(("reg", register))
                _, next_code = compile_function(cell["ff"][2])
                stored = eval(next_code, {}, {"D": value, "SE": 0, "SI": 0}) & self.mask
                _, code = compile_function(cell["pins"][pin]["function"])
                env = {state: stored, inverse: ~stored & self.mask}
                sig[net] = eval(code, {}, env) & self.mask
                if ("reg", register) not in LEAVES:
                    LEAVES[("reg", register)] = len(LEAVES)
                support[net] = 1 << LEAVES[("reg", register)]
            elif kind in ("macro", "icg"):
                leaf(net, ("macro", inst, pin))
        for constant, value in CONSTANTS.items():
            sig[constant] = self.mask if value else 0
            support[constant] = 0

        self.sig = sig
        self.support = support
        self.order = self.topological()
        for inst in self.order:
            self.evaluate(inst)

    def evaluate(self, inst):
        master, pins = self.insts[inst]
        cell = self.library[master]
        changed = []
        for pin, entry in cell["pins"].items():
            if entry["dir"] != "output" or pin not in pins:
                continue
            names, code = compile_function(entry["function"])
            env = {}
            mask = 0
            for name in names:
                net = self.canon(pins.get(name, "1'b0"))
                env[name] = self.sig.get(net, 0)
                mask |= self.support.get(net, 0)
            out = self.canon(pins[pin])
            value = eval(code, {}, env) & self.mask
            if self.sig.get(out) != value or self.support.get(out) != mask:
                changed.append(out)
            self.sig[out] = value
            self.support[out] = mask
        return changed

    def propagate(self, nets):
        # re-evaluate the gates behind the given nets in topological order
        rank = self.rank
        pending = set()
        for net in nets:
            for inst, _ in self.loads[net]:
                if inst in rank:
                    pending.add(inst)
        import heapq
        heap = [(rank[inst], inst) for inst in pending]
        heapq.heapify(heap)
        done = set()
        while heap:
            _, inst = heapq.heappop(heap)
            if inst in done:
                continue
            done.add(inst)
            for out in self.evaluate(inst):
                for user, _ in self.loads[out]:
                    if user in rank and user not in done:
                        heapq.heappush(heap, (rank[user], user))

    def reconnect(self, inst, pin, net):
        master, pins = self.insts[inst]
        previous = self.canon(pins[pin])
        self.loads[previous].remove((inst, pin))
        pins[pin] = net
        self.loads[net].append((inst, pin))
        return previous

    def topological(self):
        gates = [name for name, (master, _) in self.insts.items() if self.kind(master) == "gate"]
        gate_set = set(gates)
        waiting = {}
        users = defaultdict(list)
        for name in gates:
            master, pins = self.insts[name]
            count = 0
            for pin, net in pins.items():
                if self.pin_dir(master, pin) == "output":
                    continue
                source = self.driver.get(self.canon(net))
                if source and source[0] in gate_set:
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
        ready = [name for name in gates if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            raise SystemExit("eco_netlist: combinational loop in %d gates" % (len(gates) - len(order)))
        self.rank = {name: index for index, name in enumerate(order)}
        return order

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.insts.items():
            kind = self.kind(master)
            cell = self.library[master]
            if kind == "flop":
                points[("reg", register_name(name))] = self.canon(pins.get("D", "1'b0"))
            elif kind in ("macro", "icg"):
                for pin, net in pins.items():
                    entry = cell["pins"].get(pin) or {"dir": self.pin_dir(master, pin), "clock": False}
                    if entry["dir"] == "output" or entry.get("clock") or pin in ("CLK", "SE", "SI"):
                        continue
                    points[("macro", name, pin)] = self.canon(net)
        for port, direction in self.ports.items():
            if direction == "output" and port.split("[")[0] not in self.scan_ports:
                points[("port", port)] = self.canon(port)
        return points


LEAVES = {}


def register_name(inst):
    return inst


def random_word(key, width):
    generator = random.Random(repr(key))
    third = width // 3
    plain = generator.getrandbits(third)
    low = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
    high = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
    return plain | (low << third) | (high << (2 * third))


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------


class Eco:
    def __init__(self, old, new, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.lines = []
        self.made = {}
        self.count = Counter()
        self.index = {}
        for net, value in old.sig.items():
            if net in CONSTANTS or value in (0, old.mask):
                continue
            if net not in old.driver:
                continue
            key = (value, old.support.get(net, 0))
            if key not in self.index or self.prefer(net, self.index[key]):
                self.index[key] = net
        self.new_regs = {}

    def prefer(self, net, current):
        # a register or gate output before a buffer copy of it, and an input
        # port's buffer before the port
        def rank(name):
            inst, pin = self.old.driver[name]
            if inst == "<port>":
                return 3
            master = self.old.insts[inst][0]
            return 2 if master.startswith(("BUF", "HB")) else 1
        return rank(net) < rank(current)

    def emit(self, line):
        self.lines.append(line)

    def new_name(self, kind):
        self.count[kind] += 1
        return "%s%s_%d" % (self.prefix, kind, self.count[kind])

    def resolve(self, net):
        net = self.new.canon(net)
        if net in self.made:
            return self.made[net]
        if net in CONSTANTS:
            result = self.constant(CONSTANTS[net])
            self.made[net] = result
            return result
        value = self.new.sig[net]
        support = self.new.support.get(net, 0)
        inverse = ~value & self.new.mask
        source = self.new.driver.get(net)
        if source is None:
            raise SystemExit("eco_netlist: new net %s has no driver" % net)
        inst, pin = source
        if inst != "<port>" and self.new.kind(self.new.insts[inst][0]) == "flop":
            register = register_name(inst)
            if register in self.new_regs:
                result = self.flop_output(register, inst, pin)
                self.made[net] = result
                return result
        if value in (0, self.new.mask) and support == 0:
            result = self.constant(1 if value else 0)
        elif (value, support) in self.index:
            result = self.index[(value, support)]
        elif (inverse, support) in self.index:
            result = self.gate("INVx1_ASAP7_75t_R", {"A": self.index[(inverse, support)]}, "Y")
        elif inst == "<port>":
            raise SystemExit("eco_netlist: input port %s is new; add it before the edits" % pin)
        elif self.new.kind(self.new.insts[inst][0]) == "macro" and inst in self.old.insts \
                and pin not in self.old.insts[inst][1]:
            result = self.new_name("net")
            self.emit("eco_add_net  %s" % result)
            self.emit("eco_connect  %s %s %s" % (tcl_word(inst), pin, result))
        else:
            master, pins = self.new.insts[inst]
            kind = self.new.kind(master)
            if kind != "gate":
                raise SystemExit("eco_netlist: no match for %s, driven by %s %s (%s)" % (net, kind, inst, master))
            inputs = {}
            for name, source_net in pins.items():
                if self.new.pin_dir(master, name) != "output":
                    inputs[name] = self.resolve(source_net)
            result = self.gate(master, inputs, pin)
        self.made[net] = result
        return result

    def constant(self, value):
        key = ("const", value)
        if key not in self.made:
            master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
            self.made[key] = self.gate(master, {}, "H" if value else "L")
        return self.made[key]

    def gate(self, master, inputs, output):
        inst = self.new_name("cell")
        net = self.new_name("net")
        self.emit("eco_add_net  %s" % net)
        self.emit("eco_add_inst %s %s" % (inst, master))
        for pin, source in sorted(inputs.items()):
            self.emit("eco_connect  %s %s %s" % (inst, pin, tcl_word(source)))
        self.emit("eco_connect  %s %s %s" % (inst, output, net))
        return net

    def flop_output(self, register, inst, pin):
        net = self.new_regs[register]["outputs"].get(pin)
        if net is None:
            net = self.new_name("net")
            self.emit("eco_add_net  %s" % net)
            self.new_regs[register]["outputs"][pin] = net
        return net


def substitute_registers(old, new, removed, added, points_old, points_new, hint_pairs=()):
    """Move the loads of removed registers onto added ones where that makes
    the old netlist's endpoints equal to the new netlist's, so that a
    register that is split or renamed costs no copied cone."""
    moves = []
    if not removed or not added:
        return moves

    # Hints name, for an added register, the registers whose loads it goes
    # with; a term that combines a load with those settles it.
    hints = {}
    for leaf, register in hint_pairs:
        key = ("reg", leaf)
        if key not in LEAVES:
            raise SystemExit("eco_netlist: hint register %s is not in the netlists" % leaf)
        hints[register] = hints.get(register, 0) | (1 << LEAVES[key])

    # An added register may stand in for a removed one only where their next
    # values come from the same instances (a split register, say).
    names = {index: key for key, index in LEAVES.items()}

    def origins(design, register):
        master, pins = design.insts[register]
        mask = design.support.get(design.canon(pins.get("D", "1'b0")), 0)
        found = set()
        index = 0
        while mask:
            if mask & 1:
                found.add(names[index][1])
            mask >>= 1
            index += 1
        return found

    added_origins = {register: origins(new, register) for register in added}
    allowed = {}
    for register in removed:
        mine = origins(old, register)
        allowed[register] = {other for other in added if added_origins[other] & mine} or set(added)

    # load pins behind each removed register's buffers and inverters
    loads = []
    for register in removed:
        master, pins = old.insts[register]
        for pin, net in pins.items():
            if old.pin_dir(master, pin) != "output":
                continue
            front = [(old.canon(net), 0)]
            while front:
                net, parity = front.pop()
                for inst, load_pin in list(old.loads[net]):
                    if inst == "<port>":
                        continue
                    load_master = old.insts[inst][0]
                    if old.kind(load_master) != "gate":
                        continue
                    if load_master.startswith(("BUF", "HB")):
                        front += [(old.canon(n), parity) for p, n in old.insts[inst][1].items()
                                  if old.pin_dir(load_master, p) == "output"]
                    elif load_master.startswith("INV"):
                        front += [(old.canon(n), parity ^ 1) for p, n in old.insts[inst][1].items()
                                  if old.pin_dir(load_master, p) == "output"]
                    else:
                        loads.append((inst, load_pin, pin, parity, register))

    # added registers' outputs in both polarities, made on first use
    sources = {}
    for register in added:
        master, pins = new.insts[register]
        for pin in pins:
            if new.pin_dir(master, pin) == "output":
                sources[(register, pin)] = None

    def source(register, pin, parity):
        key = (register, pin, parity)
        if key not in SOURCE_NETS:
            base = "<new:%s:%s>" % (register, pin)
            if base not in old.sig:
                old.sig[base] = new.sig[new.canon(new.insts[register][1][pin])]
                old.support[base] = new.support[new.canon(new.insts[register][1][pin])]
            if parity == 0:
                SOURCE_NETS[key] = base
            else:
                name = "<inv:%s:%s>" % (register, pin)
                old.sig[name] = ~old.sig[base] & old.mask
                old.support[name] = old.support[base]
                SOURCE_NETS[key] = name
        return SOURCE_NETS[key]

    targets = []
    for key, net in points_new.items():
        if key in points_old:
            targets.append((points_old[key], new.sig.get(net)))

    def distance():
        return sum(bin(old.sig.get(net, 0) ^ value).count("1") for net, value in targets)

    # Start each load on the allowed added register whose first gates in the
    # new netlist combine it with most of the inputs that the load's gate
    # combines it with.
    def first_gates(design, net, seen=None):
        found = 0
        for inst, _ in design.loads[design.canon(net)]:
            if inst == "<port>":
                continue
            master, pins = design.insts[inst]
            if design.kind(master) != "gate":
                continue
            outputs = [n for p, n in pins.items() if design.pin_dir(master, p) == "output"]
            if master.startswith(("BUF", "HB", "INV")):
                for out in outputs:
                    found |= first_gates(design, out)
            else:
                for out in outputs:
                    found |= design.support.get(design.canon(out), 0)
        return found

    company = {}
    for register in added:
        master, pins = new.insts[register]
        company[register] = 0
        for pin, net in pins.items():
            if new.pin_dir(master, pin) == "output":
                company[register] |= first_gates(new, net)
    # The inputs a load is combined with are the other pins of its term: A1
    # goes with A2 and A3 in an AND-OR gate, and with every other pin in a
    # simple gate. A load whose term points to one register alone is settled.
    start = {}
    settled = set()
    for inst, pin, register_pin, parity, owner in loads:
        master, pins = old.insts[inst]
        term = re.match(r"([A-Z]+)\d+$", pin)
        mine = 0
        for other, net in pins.items():
            if other == pin or old.pin_dir(master, other) == "output":
                continue
            if term and not re.match(term.group(1) + r"\d+$", other):
                continue
            mine |= old.support.get(old.canon(net), 0)
        scores = []
        for register, out_pin in sources:
            if out_pin != register_pin or register not in allowed[owner]:
                continue
            if hints:
                score = bin(mine & hints.get(register, 0)).count("1")
            else:
                score = bin(mine & company[register]).count("1")
            scores.append((score, register, out_pin))
        scores.sort(reverse=True)
        start[(inst, pin)] = source(scores[0][1], scores[0][2], parity)
        if scores[0][0] > 0 and (len(scores) == 1 or scores[1][0] < scores[0][0]):
            settled.add((inst, pin))
        old.reconnect(inst, pin, start[(inst, pin)])
    old.propagate(list(set(start.values())) + [old.canon(old.insts[r][1][p]) for r in removed
                                               for p in old.insts[r][1] if old.pin_dir(old.insts[r][0], p) == "output"])
    print("eco_netlist: substitution start, %d bits apart, %d of %d loads settled by their terms"
          % (distance(), len(settled), len(loads)))

    # Every load takes the source that brings the endpoints nearest to the
    # new netlist's; later passes revisit loads whose effect was masked.
    chosen = dict(start)
    for sweep in range(4):
        improved = False
        for inst, pin, register_pin, parity, owner in loads:
            if (inst, pin) in settled:
                continue
            best = (distance(), chosen.get((inst, pin)))
            for register, out_pin in sources:
                if out_pin != register_pin or register not in allowed[owner]:
                    continue
                candidate = source(register, out_pin, parity)
                if candidate == chosen.get((inst, pin)):
                    continue
                previous = old.reconnect(inst, pin, candidate)
                old.propagate([candidate, previous])
                total = distance()
                old.reconnect(inst, pin, previous)
                old.propagate([candidate, previous])
                if total < best[0] or best[1] is None:
                    best = (total, candidate)
            if best[1] != chosen.get((inst, pin)):
                previous = old.reconnect(inst, pin, best[1])
                old.propagate([best[1], previous])
                chosen[(inst, pin)] = best[1]
                improved = True
        print("eco_netlist: substitution pass %d, %d bits apart" % (sweep + 1, distance()))
        if not improved:
            break
    # Loads on one gate may have to move together: try every pair there.
    if distance() > 0:
        by_gate = defaultdict(list)
        for inst, pin, register_pin, parity, owner in loads:
            by_gate[inst].append((pin, register_pin, parity, owner))
        for inst, pins in by_gate.items():
            if len(pins) < 2 or distance() == 0:
                continue
            for first in range(len(pins)):
                for second in range(first + 1, len(pins)):
                    best = (distance(), None)
                    (pin_a, reg_a, par_a, own_a), (pin_b, reg_b, par_b, own_b) = pins[first], pins[second]
                    for register_a, out_a in sources:
                        if out_a != reg_a or register_a not in allowed[own_a]:
                            continue
                        for register_b, out_b in sources:
                            if out_b != reg_b or register_b not in allowed[own_b]:
                                continue
                            a = source(register_a, out_a, par_a)
                            b = source(register_b, out_b, par_b)
                            old_a = old.reconnect(inst, pin_a, a)
                            old_b = old.reconnect(inst, pin_b, b)
                            old.propagate([a, b, old_a, old_b])
                            total = distance()
                            old.reconnect(inst, pin_a, old_a)
                            old.reconnect(inst, pin_b, old_b)
                            old.propagate([a, b, old_a, old_b])
                            if total < best[0]:
                                best = (total, (a, b))
                    if best[1]:
                        a, b = best[1]
                        old_a = old.reconnect(inst, pin_a, a)
                        old_b = old.reconnect(inst, pin_b, b)
                        old.propagate([a, b, old_a, old_b])
                        chosen[(inst, pin_a)] = a
                        chosen[(inst, pin_b)] = b
        print("eco_netlist: pairs tried, %d bits apart" % distance())
    moves = [(inst, pin, chosen[(inst, pin)]) for inst, pin, _, _, _ in loads]
    return moves


SOURCE_NETS = {}


def slot_of(old, new, register, removed):
    """The removed register whose next value comes from the same instances;
    the added one takes its clock leaf and place in the scan chain."""
    names = {index: key for key, index in LEAVES.items()}

    def origins(design, name):
        mask = design.support.get(design.canon(design.insts[name][1].get("D", "1'b0")), 0)
        found, index = set(), 0
        while mask:
            if mask & 1:
                found.add(names[index][1])
            mask >>= 1
            index += 1
        return found

    mine = origins(new, register)
    for candidate in removed:
        if origins(old, candidate) & mine:
            return candidate
    if not removed:
        raise SystemExit("eco_netlist: register %s has no removed register to take the place of" % register)
    return removed[0]


def tcl_word(name):
    return "{%s}" % name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--flop", required=True, help="scan flop master for new registers")
    parser.add_argument("--hints", help="pairs of a register and the added register its loads go with")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="inverter for a moved load of the other sense")
    parser.add_argument("--scan-port", action="append", default=["scan_out"])
    parser.add_argument("--hold-low", action="append", default=["scan_en", "test_mode"])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--width", type=int, default=6144)
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", default="")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    values = {}
    old = Design(args.old, library, args.width, values, args.scan_port, args.hold_low)
    new = Design(args.new, library, args.width, values, args.scan_port, args.hold_low)
    old.simulate()
    new.simulate()

    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
        elif old.sig.get(old_points[key]) != new.sig.get(net):
            changed.append(key)
    removed = sorted(key for key in old_points if key not in new_points)
    removed_regs = [key[1] for key in removed if key[0] == "reg"]
    for key in removed:
        if key[0] not in ("reg", "port"):
            raise SystemExit("eco_netlist: endpoint %s is gone from the new netlist" % (key,))

    added_regs = [key[1] for key in changed if key[0] == "reg" and key not in old_points]
    hint_pairs = []
    if args.hints:
        hint_pairs = [tuple(line.split()) for line in open(args.hints) if line.strip() and not line.startswith("#")]
    moves = substitute_registers(old, new, removed_regs, added_regs, old_points, new_points, hint_pairs)
    changed = [key for key in changed
               if key not in old_points or old.sig.get(old_points[key]) != new.sig.get(new_points[key])]

    eco = Eco(old, new, args.prefix)
    for register in added_regs:
        eco.new_regs[register] = {"outputs": {}}

    # Registers and ports first, so that cones may end on them
    eco.emit("# removed registers")
    for register in removed_regs:
        eco.emit("eco_remove_register %s" % tcl_word(register))
    eco.emit("# added registers")
    for register in added_regs:
        master, pins = new.insts[register]
        eco.emit("eco_add_register %s %s %s" % (tcl_word(register), args.flop, tcl_word(slot_of(old, new, register, removed_regs))))
        for pin in sorted(pins):
            if new.pin_dir(master, pin) == "output":
                eco.flop_output(register, register, pin)
                eco.emit("eco_connect  %s %s %s" % (tcl_word(register), pin, eco.new_regs[register]["outputs"][pin]))
    ports_added = [key[1] for key in changed if key[0] == "port" and key not in old_points]
    ports_removed = [key[1] for key in removed if key[0] == "port"]
    eco.emit("# ports")
    for port in ports_removed:
        eco.emit("eco_remove_port %s" % tcl_word(port))
    for port in ports_added:
        eco.emit("eco_add_port %s output" % tcl_word(port))

    eco.emit("# loads of removed registers moved to added ones")
    inverters = {}
    for inst, pin, source in moves:
        kind, register, out_pin = source.strip("<>").split(":", 2)
        net = eco.new_regs[register]["outputs"][out_pin]
        if kind == "inv":
            if source not in inverters:
                inverters[source] = eco.gate(args.inverter, {"A": net}, "Y")
            net = inverters[source]
        eco.emit("eco_connect  %s %s %s" % (tcl_word(inst), pin, tcl_word(net)))

    eco.emit("# cones")
    rewired = 0
    for key in changed:
        target = eco.resolve(new_points[key])
        if key[0] == "reg":
            eco.emit("eco_connect  %s D %s" % (tcl_word(key[1]), tcl_word(target)))
        elif key[0] == "macro":
            eco.emit("eco_connect  %s %s %s" % (tcl_word(key[1]), key[2], tcl_word(target)))
        else:
            eco.emit("eco_drive_port %s %s" % (tcl_word(key[1]), tcl_word(target)))
        rewired += 1
    eco.emit("# dead logic")
    eco.emit("eco_sweep")

    gates = sum(1 for line in eco.lines if line.startswith("eco_add_inst"))
    summary = [
        "endpoints changed   %d" % len(changed),
        "registers added     %d  (%s)" % (len(added_regs), ", ".join(added_regs)),
        "registers removed   %d  (%s)" % (len(removed_regs), ", ".join(removed_regs)),
        "ports added         %d  (%s)" % (len(ports_added), ", ".join(ports_added)),
        "ports removed       %d  (%s)" % (len(ports_removed), ", ".join(ports_removed)),
        "loads moved         %d" % len(moves),
        "gates added         %d" % gates,
    ]
    with open(args.out, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# %s\n" % args.out.split("/")[-1])
        handle.write("# Netlist edits of the functional ECO\n")
        handle.write("# " + "=" * 76 + "\n\n")
        handle.write("# Written by scripts/eco_netlist.py%s; do not edit.\n" % (" " + args.header if args.header else ""))
        for line in summary:
            handle.write("#   %s\n" % line)
        handle.write("\n")
        for line in eco.lines:
            handle.write(line + "\n")
    for line in summary:
        print("eco_netlist: " + line)
    for key in changed[:40]:
        print("eco_netlist: changed %s" % (key,))


if __name__ == "__main__":
    sys.exit(main())
