#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and shift bench generation
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

SCAN_FLOP   = re.compile(r"^SDF[HL]x\w+$")
PLAIN_FLOP  = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)\w*$")
CLOCK_GATE  = re.compile(r"^ICGx\w+$")
BUFFER      = re.compile(r"^(BUF|HB)\w+$")
INVERTER    = re.compile(r"^(INV|CKINV)\w+$")
FLAVOURS    = ("L", "SL")

TOKEN = re.compile(r"""
    //[^\n]*
  | /\*.*?\*/
  | (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (\d+)
  | (\S)
""", re.S | re.X)


def fail_usage(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(2)


def base_name(cell):
    return cell.split("_ASAP7_")[0]


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name, path):
        self.name      = name
        self.path      = path
        self.ports     = []
        self.direction = {}
        self.bits      = {}
        self.assigns   = []
        self.instances = []


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastindex is None:
            continue
        tokens.append((match.group(match.lastindex), match.start()))
    return tokens


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(literal):
    width, value = literal.split("'")
    digits = value[1:].replace("_", "")
    width = int(width)
    if value[0] not in "bB":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[value[0].lower()])
        digits = format(number, "b")
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


def read_netlist(path, modules):
    text   = Path(path).read_text()
    tokens = tokenize(text)
    cursor = 0

    def take(expected=None):
        nonlocal cursor
        token = tokens[cursor][0]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: '{expected}' expected, '{token}' found at offset {tokens[cursor][1]}")
        cursor += 1
        return token

    def peek():
        return tokens[cursor][0]

    def number():
        return int(take())

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take("[")
            msb = number()
            if peek() == ":":
                take(":")
                lsb = number()
                take("]")
                return bus_bits(token, msb, lsb)
            take("]")
            return [f"{token}[{msb}]"]
        return module.bits.get(token, [token])

    while cursor < len(tokens):
        take("module")
        module = Module(take(), path)
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            start = tokens[cursor][1]
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bits = None
                if peek() == "[":
                    take("[")
                    msb = number()
                    take(":")
                    lsb = number()
                    take("]")
                    bits = (msb, lsb)
                while True:
                    name = take()
                    module.bits[name] = bus_bits(name, *bits) if bits else [name]
                    if keyword != "wire":
                        module.ports.append(name)
                        module.direction[name] = keyword
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(left, right))
                continue
            name = take()
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                connections[pin] = [] if peek() == ")" else expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            end = tokens[cursor - 1][1] + 1
            module.instances.append((keyword, name, connections, start, end))
        modules[module.name] = module
    return text


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            words = re.findall(r"\w+|[;,()\[\]]", match.group(2))
            direction = None
            for word in words:
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction == "output" and re.match(r"^[A-Za-z_]\w*$", word) \
                        and word not in ("logic", "wire", "reg"):
                    names.add(word)
            outputs[match.group(1)] = names
    for flavour in FLAVOURS:
        for cell in list(outputs):
            if cell.endswith("_ASAP7_75t_R"):
                outputs[cell[:-1] + flavour] = outputs[cell]
    return outputs


# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, top, cell_outputs):
        self.top          = top
        self.modules      = modules
        self.cell_outputs = cell_outputs
        self.parent       = []
        self.instances    = []
        self.top_bits     = {}
        self.top_ports    = {}
        self.unknown      = set()
        self.constant     = {"1'b0": self.new_net(), "1'b1": self.new_net()}

        # Top ports, then the hierarchy flattened below them
        module = modules[top]
        ports  = {}
        for port in module.ports:
            self.top_ports[port] = module.direction[port]
            for bit in module.bits[port]:
                ports[bit] = self.new_net()
                self.top_bits[bit] = ports[bit]
        self.flatten(module, "", ports)

        # Drivers and loads of each net
        self.loads  = defaultdict(list)
        self.driver = {}
        for bit, net in self.top_bits.items():
            net = self.find(net)
            self.top_bits[bit] = net
            if self.top_ports[bit.split("[")[0]] == "input":
                self.driver[net] = ("port", bit)
        self.scan_outputs = defaultdict(list)
        for bit, net in self.top_bits.items():
            if bit.startswith("scan_out["):
                self.scan_outputs[net].append(bit)
        for index, (path, cell, module_name, pins) in enumerate(self.instances):
            outputs = cell_outputs.get(cell)
            if outputs is None:
                self.unknown.add(cell)
                outputs = set()
            for pin, nets in pins.items():
                nets = [self.find(net) for net in nets]
                pins[pin] = nets
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = (index, pin)
                    else:
                        self.loads[net].append((index, pin))

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second in self.constant.values():
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, ports):
        local = dict(ports)

        def net_of(bit):
            if bit in self.constant:
                return self.constant[bit]
            if bit.startswith("1'b"):
                return self.new_net()
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        for left, right in module.assigns:
            self.join(net_of(left), net_of(right))
        for cell, name, connections, _, _ in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_ports = {}
                for port, bits in connections.items():
                    for child_bit, bit in zip(child.bits[port], bits):
                        child_ports[child_bit] = net_of(bit)
                self.flatten(child, f"{prefix}{name}/", child_ports)
                continue
            if not connections:
                continue
            pins = {pin: [net_of(bit) for bit in bits] for pin, bits in connections.items()}
            self.instances.append((prefix + name, cell, module.name, pins))

    def cell_base(self, index):
        return base_name(self.instances[index][1])

    def output_net(self, index, pin):
        nets = self.instances[index][3].get(pin, [])
        return nets[0] if nets else None

    def input_net(self, index):
        path, cell, _, pins = self.instances[index]
        outputs = self.cell_outputs.get(cell, set())
        inputs = [nets[0] for pin, nets in pins.items() if pin not in outputs and nets]
        return inputs[0] if len(inputs) == 1 else None


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def scan_ends(design, net):
    """Scan inputs and scan outputs that net reaches through buffers and
    inverters, each with the inversions on the way."""
    ends = []
    seen = {net}
    queue = deque([(net, 0)])
    while queue:
        net, inversions = queue.popleft()
        for bit in design.scan_outputs.get(net, []):
            ends.append(("port", bit, inversions))
        for index, pin in design.loads.get(net, []):
            base = design.cell_base(index)
            if SCAN_FLOP.match(base) and pin == "SI":
                ends.append(("flop", index, inversions))
            elif BUFFER.match(base) or INVERTER.match(base):
                next_net = design.output_net(index, "Y")
                if next_net is not None and next_net not in seen:
                    seen.add(next_net)
                    queue.append((next_net, inversions + (1 if INVERTER.match(base) else 0)))
    return ends


def clock_root(design, net, cache):
    """Clock port behind a clock pin, through buffers, inverters and clock
    gates; a falling edge at the pin is named as such."""
    trail = []
    root, inversions = None, 0
    while root is None:
        if net in cache:
            root, inversions = cache[net]
            break
        driver = design.driver.get(net)
        if len(trail) > 256:
            root = "a loop"
        elif net in design.constant.values():
            root = "a constant"
        elif driver is None:
            root = "no driver"
        elif driver[0] == "port":
            root = driver[1]
        elif CLOCK_GATE.match(design.cell_base(driver[0])):
            trail.append((net, False))
            net = design.instances[driver[0]][3]["CLK"][0]
        elif BUFFER.match(design.cell_base(driver[0])) or INVERTER.match(design.cell_base(driver[0])):
            trail.append((net, INVERTER.match(design.cell_base(driver[0])) is not None))
            net = design.input_net(driver[0])
        else:
            root = f"{design.instances[driver[0]][0]} ({design.instances[driver[0]][1]})"
    for visited, inverted in reversed(trail):
        inversions += inverted
        cache[visited] = (root, inversions)
    return root if inversions % 2 == 0 else f"falling {root}"


def trace(design, chain_count):
    chains = []
    owner = {}
    clock_cache = {}
    for chain in range(chain_count):
        start = design.top_bits.get(f"scan_in[{chain}]")
        flops, inversions, fault, end = [], 0, None, None
        net = start
        while True:
            ends = scan_ends(design, net)
            if len(ends) != 1:
                where = design.instances[flops[-1]][0] if flops else f"scan_in[{chain}]"
                fault = f"{'no' if not ends else len(ends)} scan links after {where}"
                break
            kind, target, path_inversions = ends[0]
            inversions += path_inversions
            if kind == "port":
                end = target
                break
            if target in owner:
                fault = f"{design.instances[target][0]} is reached twice"
                break
            owner[target] = chain
            flops.append(target)
            inversions += 1
            net = design.output_net(target, "QN")
            if net is None:
                fault = f"{design.instances[target][0]} has no QN net"
                break
        clocks = sorted({clock_root(design, design.instances[flop][3]["CLK"][0], clock_cache) for flop in flops})
        if end is not None and end != f"scan_out[{chain}]":
            fault = f"chain ends at {end}"
        blocks = sorted({design.instances[flop][0].split("/")[0] if "/" in design.instances[flop][0]
                         else design.top for flop in flops})
        chains.append({
            "chain":  chain,
            "blocks": blocks,
            "length": len(flops),
            "parity": inversions % 2,
            "clocks": clocks,
            "fault":  fault,
            "flops":  [design.instances[flop][0] for flop in flops],
        })
    return chains, owner


# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

def apply_faults(fault_file, modules, design, chains, texts, out_dir):
    """Writes a copy of each netlist with the faults of fault_file in it and
    returns the copies' paths. An edit in a module that is placed several
    times reaches every copy of it."""
    by_name = {instance[0]: index for index, instance in enumerate(design.instances)}
    edits = defaultdict(list)

    def instance_at(chain, position):
        flops = chains[chain]["flops"]
        if not 1 <= position <= len(flops):
            fail_usage(f"chain {chain} has no position {position}")
        path = flops[position - 1]
        module = modules[design.instances[by_name[path]][2]]
        local = path.split("/")[-1]
        for cell, name, connections, start, end in module.instances:
            if name == local:
                return module, start, end, path
        fail_usage(f"no instance {path}")

    def pin_text(module, start, end, pin):
        text = texts[module.path]
        match = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % pin, text[start:end])
        if match is None:
            fail_usage(f"no pin {pin} at offset {start}")
        return start + match.start(1), start + match.end(1), match.group(1)

    for line in Path(fault_file).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        kind, chain = words[0], int(words[1])
        if kind == "swap":
            first  = instance_at(chain, int(words[2]))
            second = instance_at(chain, int(words[3]))
            first_si  = pin_text(*first[:3], "SI")
            second_si = pin_text(*second[:3], "SI")
            edits[first[0].path].append((first_si[0], first_si[1], second_si[2]))
            edits[second[0].path].append((second_si[0], second_si[1], first_si[2]))
            print(f"fault: scan inputs of {first[3]} and {second[3]} swapped")
        elif kind == "hold":
            target = instance_at(chain, int(words[2]))
            se = pin_text(*target[:3], "SE")
            edits[target[0].path].append((se[0], se[1], "1'b0"))
            print(f"fault: scan enable of {target[3]} tied low")
        elif kind == "clock":
            target = instance_at(chain, int(words[2]))
            other  = instance_at(int(words[3]), 1)
            clock = pin_text(*target[:3], "CLK")
            edits[target[0].path].append((clock[0], clock[1], pin_text(*other[:3], "CLK")[2]))
            print(f"fault: {target[3]} clocked as {other[3]}")
        elif kind == "break":
            target = instance_at(chain, int(words[2]))
            si = pin_text(*target[:3], "SI")
            edits[target[0].path].append((si[0], si[1], "1'b0"))
            print(f"fault: scan input of {target[3]} tied low")
        else:
            fail_usage(f"unknown fault '{kind}' in {fault_file}")

    copies = {}
    for path, text in texts.items():
        if not edits[path]:
            copies[path] = path
            continue
        for start, end, replacement in sorted(edits[path], reverse=True):
            text = text[:start] + replacement + text[end:]
        copy = Path(out_dir) / ("faulty_" + Path(path).name)
        copy.write_text(f"// Made by scripts/scan_shift.py from {path} with the faults of {fault_file}\n" + text)
        copies[path] = str(copy)
    return copies


# ----------------------------------------------------------------------------
# Bench files
# ----------------------------------------------------------------------------

def write_cell_copies(cell_files, out_dir):
    """The kit's cell models carry one flavour in their names: the other
    flavours get copies with the names changed and the shared primitives left
    out, so that each primitive is defined once."""
    copies = []
    cell_dir = Path(out_dir) / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    for path in cell_files:
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", Path(path).read_text(), flags=re.S)
        for flavour in FLAVOURS:
            copy = cell_dir / f"{Path(path).stem}_{flavour}.v"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            copies.append(str(copy))
    return copies


def write_bench(design, modules, top, chains, args):
    out_dir = Path(args.out)
    count   = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(f"1'b{chain['parity']}" for chain in chains)

    (out_dir / "scan_shift_chains.sv").write_text(f"""\
// ============================================================================
// scan_shift_chains.sv
// Traced chains of {top}, made by scripts/scan_shift.py
// ============================================================================

package scan_shift_chains;

  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

endpackage
""")

    # Each further clock rises later within the first half period, so that a
    # link between two clocks shifts one bit too far.
    clocks = []
    for index, clock in enumerate(args.clocks):
        if index == 0:
            continue
        clocks.append(f"  logic {clock};\n  assign #({4.0 * index / len(args.clocks):.3f}) {clock} = shift_clock;\n")
    clock_lines = "\n" + "".join(clocks) if clocks else ""

    module = modules[top]
    connections = []
    for port in module.ports:
        width = len(module.bits[port])
        if port == args.clocks[0]:
            value = "shift_clock"
        elif port in args.clocks:
            value = port
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in ("scan_en", "test_mode") or port in args.high:
            value = f"{width}'b" + "1" * width
        elif module.direction[port] == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    hookup = ",\n".join(connections)

    (out_dir / "scan_shift_dut.sv").write_text(f"""\
// ============================================================================
// scan_shift_dut.sv
// Shift mode hookup of {top}, made by scripts/scan_shift.py
// ============================================================================

module scan_shift_dut
  import scan_shift_chains::*;
(
  input  logic              shift_clock,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);
{clock_lines}
  {top} dut (
{hookup}
  );

endmodule
""")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(args):
    out_dir = Path(args.out)
    trace_result = json.loads((out_dir / "chains.json").read_text())
    chains = trace_result["chains"]
    failures = list(trace_result["failures"])

    simulated = {}
    log = out_dir / "sim.log"
    log_text = log.read_text(errors="replace") if log.exists() else ""
    for match in re.finditer(r"^SCAN chain=(\d+) traced=(\d+) simulated=(-?\d+) flushed=(\S+) "
                             r"compared=(\d+) mismatches=(\d+)", log_text, re.M):
        simulated[int(match.group(1))] = match.groups()[1:]
    if not re.search(r"^SCAN DONE", log_text, re.M):
        failures.append(f"the shift simulation did not finish ({log})")

    print(f"{'chain':<6} {'block':<10} {'clock':<17} {'traced':>7} {'simulated':>10} {'parity':>7} "
          f"{'flushed':>8} {'compared':>9} {'mismatches':>11}  result")
    for chain in chains:
        number = chain["chain"]
        clock = ",".join(chain["clocks"]) or "-"
        result = simulated.get(number)
        problems = []
        if chain["fault"]:
            problems.append(chain["fault"])
        if len(chain["clocks"]) > 1:
            problems.append("mixes clocks")
        for root in chain["clocks"]:
            if root not in trace_result["clocks"]:
                problems.append(f"clocked from {root}")
        if result is None:
            problems.append("no simulation result")
            row = ("-", "-", "-", "-")
        else:
            traced, length, flushed, compared, mismatches = result
            row = (length if int(length) >= 0 else "none", flushed, compared, mismatches)
            if flushed not in ("0", "1"):
                problems.append(f"scan_out[{number}] is {flushed} after the flush")
            elif int(flushed) != chain["parity"]:
                problems.append(f"flushed value {flushed} against traced parity {chain['parity']}")
            if int(length) != chain["length"]:
                problems.append(f"simulated length {length if int(length) >= 0 else 'none'} "
                                f"against traced {chain['length']}")
            if int(mismatches) > 0:
                problems.append(f"{mismatches} of {compared} shifted bits wrong")
        block = ",".join(chain["blocks"]) or "-"
        print(f"{number:<6} {block:<10} {clock:<17} {chain['length']:>7} {row[0]:>10} {chain['parity']:>7} "
              f"{row[1]:>8} {row[2]:>9} {row[3]:>11}  {'pass' if not problems else 'FAIL'}")
        failures += [f"chain {number}: {problem}" for problem in problems]

    counts = trace_result["counts"]
    print(f"scan flops {counts['scan']}, on one chain {counts['on_chain']}, "
          f"on no chain {counts['off_chain']}, spares {counts.get('spare', 0)}, plain flops {counts['plain']} "
          f"(allowed: {' '.join(trace_result['unscanned']) or 'none'})")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan_shift {trace_result['top']}: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def prepare(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    modules = {}
    texts = {}
    for path in args.netlist:
        texts[path] = read_netlist(path, modules)
    if args.top not in modules:
        fail_usage(f"no module {args.top} in {' '.join(args.netlist)}")
    cell_outputs = read_cell_outputs(args.cells + args.macros)
    for name, module in modules.items():
        cell_outputs[name] = {port for port in module.ports if module.direction[port] == "output"}
    design = Design(modules, args.top, cell_outputs)
    chain_count = len(modules[args.top].bits["scan_in"])
    chains, owner = trace(design, chain_count)

    # The faulty netlist is traced afresh, so that the bench and the counts
    # see the faults.
    netlists = list(args.netlist)
    if args.faults:
        copies = apply_faults(args.faults, modules, design, chains, texts, out_dir)
        netlists = [copies[path] for path in args.netlist]
        modules = {}
        for path in netlists:
            read_netlist(path, modules)
        design = Design(modules, args.top, cell_outputs)
        chains, owner = trace(design, chain_count)

    failures = []
    if design.unknown:
        failures.append(f"cells without a model: {' '.join(sorted(design.unknown))}")
    scan_flops = [index for index in range(len(design.instances))
                  if SCAN_FLOP.match(design.cell_base(index))]
    plain_flops = [index for index in range(len(design.instances))
                   if PLAIN_FLOP.match(design.cell_base(index))]
    # Spare flip-flops are scan cells kept off the chains on purpose.
    spares = [design.instances[index][0] for index in scan_flops if index not in owner
              and any(fnmatch.fnmatchcase(design.instances[index][0].lstrip("\\"), pattern)
                      for pattern in args.spares)]
    off_chain = [design.instances[index][0] for index in scan_flops if index not in owner
                 and design.instances[index][0] not in spares]
    for name in off_chain[:10]:
        print(f"on no chain: {name}")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain")
    for index in plain_flops:
        name = design.instances[index][0]
        print(f"plain flop: {name}")
        if not any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in args.unscanned):
            failures.append(f"plain flop {name} ({design.instances[index][1]}) is not scanned")

    result = {
        "top": args.top,
        "clocks": args.clocks,
        "unscanned": args.unscanned,
        "netlists": netlists,
        "chains": chains,
        "failures": failures,
        "counts": {"scan": len(scan_flops), "on_chain": len(owner), "off_chain": len(off_chain),
                   "plain": len(plain_flops), "spare": len(spares)},
    }
    (out_dir / "chains.json").write_text(json.dumps(result, indent=1))
    with open(out_dir / "chains.rpt", "w") as report:
        for chain in chains:
            report.write(f"chain {chain['chain']} length {chain['length']} parity {chain['parity']} "
                         f"clocks {','.join(chain['clocks'])} fault {chain['fault']}\n")
            for position, name in enumerate(chain["flops"], 1):
                report.write(f"  {position:5d} {name}\n")

    write_bench(design, modules, args.top, chains, args)
    files = netlists + args.macros + args.cells + write_cell_copies(args.cells, out_dir)
    files += [str(out_dir / "scan_shift_chains.sv"), str(out_dir / "scan_shift_dut.sv"), args.bench]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")

    for chain in chains:
        print(f"chain {chain['chain']:2d}: {chain['length']:5d} flops, parity {chain['parity']}, "
              f"clock {','.join(chain['clocks']) or '-'}{', ' + chain['fault'] if chain['fault'] else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", nargs="+", required=True)
    setup.add_argument("--cells", nargs="+", required=True)
    setup.add_argument("--macros", nargs="*", default=[])
    setup.add_argument("--clocks", nargs="+", required=True)
    setup.add_argument("--high", nargs="*", default=[])
    setup.add_argument("--unscanned", nargs="*", default=[])
    setup.add_argument("--spares", nargs="*", default=[], help="scan flops left off the chains on purpose")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--faults")
    setup.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)

    args = parser.parse_args()
    for name in ("netlist", "cells", "macros"):
        for path in getattr(args, name, None) or []:
            if not Path(path).is_file():
                fail_usage(f"cannot read {path}")
    if args.command == "prepare":
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
