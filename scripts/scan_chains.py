#!/usr/bin/env python3
# =============================================================================
# scan_chains.py
# Scan chain tracer, checks and chain map
# =============================================================================
"""Trace the scan chains of a netlist written from the layout and check them.

Exit status 1 when a check fails and 2 when the netlist cannot be read.
"""

import argparse
import hashlib
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
STD_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = {"fakeram_256x128": ("rd_out",)}
REPEATERS = {"BUF": False, "HB": False, "INV": True, "CKINVDC": True}
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")

BALANCE_LIMIT = 0.10
PRINTED_FAILURES = 40
FIRST_STAGE = re.compile(r"(^|\.)stage_first(\[|\$|$)")


class NetlistError(Exception):
    pass


def repeater_kind(master):
    """Return None, or whether the single-input repeater inverts."""
    if not STD_CELL.search(master):
        return None
    for prefix, inverts in REPEATERS.items():
        if re.match(prefix + r"(x|\d)", master):
            return inverts
    return None


# =============================================================================
# Netlist reader
# =============================================================================
TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<mark>\S)",
    re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        if kind == "escaped":
            yield ("name", match.group("escaped"))
        else:
            yield (kind, match.group(kind))


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}            # bit -> direction
        self.port_ranges = {}      # name -> (msb, lsb)
        self.ranges = {}           # declared vectors, ports and wires
        self.instances = {}        # name -> (master, {pin bit: net bit})
        self.aliases = []          # (net bit, net bit) from assign


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.stream[index] if index < len(self.stream) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' (token {self.position})")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek() == ("name", "module"):
                module = self.module()
                found[module.name] = module
            else:
                self.position += 1
        return found

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"expected an index, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire", "logic"):
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module, value)
            elif value in ("wire", "supply0", "supply1", "tri"):
                self.declaration(module, None)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected '{value}' in module {module.name}")

    def declaration(self, module, direction):
        self.take()
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            kind, name = self.take()
            if kind != "name":
                raise NetlistError(f"expected a name in a declaration, found '{name}'")
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                if span is not None:
                    module.port_ranges[name] = span
                for bit in self.expand(name, span):
                    module.ports[bit] = direction
            if self.take()[1] == ";":
                return

    @staticmethod
    def expand(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, module):
        """Bits of a net expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            width = int(value.split("'")[0]) if value.split("'")[0] else 1
            return [f"<const {value}>"] * max(width, 1)
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.expand(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        return self.expand(value, module.ranges.get(value))

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"instance {name} appears twice")
        module.instances[name] = (master, pins)


def read_netlist(path, top=None):
    text = Path(path).read_text()
    modules = Parser(text).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        instantiated = {master for module in modules.values() for master, _ in module.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError(f"{path}: top module is not unique ({', '.join(tops)}); give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top], hashlib.sha256(text.encode()).hexdigest()


# =============================================================================
# Connectivity
# =============================================================================
class Design:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.driver = {}
        self.conflicts = []
        self.load_table = None
        for bit, direction in module.ports.items():
            if direction == "input":
                self.drive(self.net(bit), ("port", bit))
        for name, (master, pins) in module.instances.items():
            outputs = self.output_pins(master, pins)
            for pin, bit in pins.items():
                if pin in outputs:
                    self.drive(self.net(bit), ("pin", name, pin))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, bit):
        return self.find(bit) if self.parent else bit

    def drive(self, net, source):
        if net.startswith("<const"):
            return
        if net in self.driver and self.driver[net] != source:
            self.conflicts.append((net, self.driver[net], source))
        self.driver[net] = source

    def output_pins(self, master, pins):
        if STD_CELL.search(master):
            return {pin for pin in pins if pin in STD_OUTPUTS}
        if master in self.blocks:
            outputs = set(self.blocks[master]["outputs"])
            return {pin for pin in pins if pin in outputs}
        prefixes = MACRO_OUTPUTS.get(master, ())
        return {pin for pin in pins if pin.split("[")[0] in prefixes}

    def master(self, name):
        return self.module.instances[name][0]

    def pin_net(self, name, pin):
        bit = self.module.instances[name][1].get(pin)
        return None if bit is None else self.net(bit)

    def back(self, net, through_gates=False):
        """Follow a net back through repeaters; return the source and inversions."""
        inversions = 0
        repeaters = []
        seen = set()
        while True:
            if net is None:
                return ("open",), inversions, repeaters
            if net.startswith("<const"):
                return ("constant", net), inversions, repeaters
            if net in seen:
                return ("loop", net), inversions, repeaters
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), inversions, repeaters
            if source[0] == "port":
                return source, inversions, repeaters
            _, name, pin = source
            master = self.master(name)
            inverts = repeater_kind(master)
            if inverts is not None and pin == "Y":
                inversions += inverts
                repeaters.append(name)
                net = self.pin_net(name, "A")
                continue
            if through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin_net(name, "CLK")
                continue
            return source, inversions, repeaters

    def loads(self, net):
        """Input pins on a net, as (instance, pin)."""
        if self.load_table is None:
            self.load_table = defaultdict(list)
            for name, (master, pins) in self.module.instances.items():
                outputs = self.output_pins(master, pins)
                for pin, bit in pins.items():
                    if pin not in outputs:
                        self.load_table[self.net(bit)].append((name, pin))
        return self.load_table.get(net, [])

    def clock_root(self, name, cache):
        net = self.pin_net(name, "CLK")
        if net in cache:
            return cache[net]
        source, _, _ = self.back(net, through_gates=True)
        if source[0] == "port":
            root = source[1]
        elif source[0] == "pin":
            root = f"{source[1]}/{source[2]}"
        else:
            root = source[0]
        cache[net] = root
        return root


# =============================================================================
# Chain elements
# =============================================================================
def scan_flop_output(pins):
    for pin in ("QN", "Q"):
        if pin in pins:
            return pin
    return None


def unit_of(name):
    depth = 0
    cut = -1
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = index
    return name[:cut] if cut > 0 else ""


def trace(design, args):
    module = design.module
    failures = []
    clock_cache = {}

    # Elements and the pins that feed them
    elements = {}       # key -> element record
    source_of = {}      # (instance, output pin) or ("port", bit) -> element key
    sinks = []          # (element key, net feeding it)
    for name, (master, pins) in module.instances.items():
        if STD_CELL.search(master) and "SI" in pins and "CLK" in pins:
            output = scan_flop_output(pins)
            if output is None:
                failures.append(f"scan flop {name} has no output pin")
                continue
            key = ("flop", name)
            elements[key] = {"kind": "flop", "name": name, "master": master,
                             "inverts": output == "QN", "length": 1}
            source_of[("pin", name, output)] = key
            sinks.append((key, design.net(pins["SI"])))
        elif STD_CELL.search(master) and LATCH.match(master) and "D" in pins:
            key = ("latch", name)
            elements[key] = {"kind": "latch", "name": name, "master": master,
                             "inverts": False, "length": 0}
            source_of[("pin", name, "Q")] = key
            sinks.append((key, design.net(pins["D"])))
        elif master in design.blocks:
            for chain in design.blocks[master]["chains"]:
                if chain["in"] not in pins or chain["out"] not in pins:
                    failures.append(f"block {name} has no pins {chain['in']} and {chain['out']}")
                    continue
                key = ("block", name, chain["in"])
                elements[key] = {"kind": "block", "name": name, "master": master,
                                 "in": chain["in"], "out": chain["out"],
                                 "inverts": bool(chain["parity"]), "length": chain["length"]}
                source_of[("pin", name, chain["out"])] = key
                sinks.append((key, design.net(pins[chain["in"]])))

    scan_inputs = sorted((bit for bit, d in module.ports.items()
                          if d == "input" and re.fullmatch(rf"{args.scan_in}(\[\d+\])?", bit)), key=bit_index)
    scan_outputs = sorted((bit for bit, d in module.ports.items()
                           if d == "output" and re.fullmatch(rf"{args.scan_out}(\[\d+\])?", bit)), key=bit_index)
    if not scan_inputs or len(scan_inputs) != len(scan_outputs):
        raise NetlistError(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs")
    for bit in scan_inputs:
        key = ("in", bit)
        elements[key] = {"kind": "in", "name": bit, "inverts": False, "length": 0}
        source_of[("port", bit)] = key
    for bit in scan_outputs:
        key = ("out", bit)
        elements[key] = {"kind": "out", "name": bit, "inverts": False, "length": 0}
        sinks.append((key, design.net(bit)))

    # Each sink traced back to the element ahead of it
    successors = defaultdict(list)
    predecessor = {}
    for key, net in sinks:
        source, inversions, repeaters = design.back(net)
        ahead = source_of.get(source)
        if ahead is None:
            # A latch whose D is not on a chain is functional, not a lockup.
            if key[0] == "latch":
                del elements[key]
                continue
            predecessor[key] = None
            elements[key]["broken"] = describe(design, source)
            continue
        predecessor[key] = (ahead, inversions, repeaters)
        successors[ahead].append(key)

    for ahead, following in successors.items():
        if len(following) > 1:
            names = ", ".join(elements[k]["name"] for k in following[:4])
            failures.append(f"{elements[ahead]['name']} feeds {len(following)} scan inputs ({names})")

    # Chains from each scan input
    chains = []
    on_chain = set()
    for index, start in enumerate(scan_inputs):
        chain = {"index": index, "in": start, "out": None, "elements": [], "length": 0,
                 "parity": 0, "repeaters": 0}
        key = ("in", start)
        while True:
            following = successors.get(key, [])
            if not following:
                if key[0] != "out":
                    failures.append(f"chain from {start} stops after {elements[key]['name']}, "
                                    "which feeds no scan input")
                break
            key = following[0]
            if key in on_chain:
                failures.append(f"chain from {start} runs into {elements[key]['name']} a second time")
                break
            on_chain.add(key)
            _, inversions, repeaters = predecessor[key]
            chain["parity"] ^= inversions & 1
            chain["repeaters"] += len(repeaters)
            element = elements[key]
            if key[0] == "out":
                chain["out"] = element["name"]
                break
            in_parity = chain["parity"]
            chain["parity"] ^= int(element["inverts"])
            chain["length"] += element["length"]
            record = {"kind": element["kind"], "name": element["name"]}
            if key[0] == "block":
                record.update({"block": element["master"], "in": element["in"], "out": element["out"],
                               "length": element["length"], "parity": int(element["inverts"])})
            else:
                record["clock"] = design.clock_root(element["name"], clock_cache)
                if key[0] == "flop":
                    record["unit"] = unit_of(element["name"])
                    record["in_parity"] = in_parity
            chain["elements"].append(record)
        expected_out = start.replace(args.scan_in, args.scan_out, 1)
        if chain["out"] is not None and chain["out"] != expected_out:
            failures.append(f"chain from {start} ends at {chain['out']}, not {expected_out}")
        chains.append(chain)

    # Everything off the chains
    for key, element in elements.items():
        if key[0] in ("flop", "block") and key not in on_chain:
            why = element.get("broken") or "its chain does not reach a scan input"
            failures.append(f"{element['kind']} {element['name']} is on no chain: {why}")
        if key[0] == "out" and key not in on_chain:
            failures.append(f"{element['name']} is reached by no chain: "
                            f"{element.get('broken') or 'not fed by a scan element'}")

    for net, first, second in design.conflicts:
        failures.append(f"net {net} has two drivers")

    check_balance(chains, failures)
    check_domains(chains, args, failures)
    check_ends(chains, failures)
    return chains, failures


def trace_reads(design, chains, args, failures):
    if not any(master in MACRO_OUTPUTS for master, _ in design.module.instances.values()):
        return [], []
    reads = macro_reads(design, chains)
    capture = capture_set(chains, args.capture_set)
    check_reads(reads, args.capture_set, capture, failures)
    return reads, capture


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else -1


def describe(design, source):
    if source[0] == "pin":
        return f"driven by {design.master(source[1])} {source[1]}/{source[2]}"
    if source[0] == "port":
        return f"driven by port {source[1]}"
    return f"{source[0]} net {source[1]}" if len(source) > 1 else "unconnected"


# =============================================================================
# Checks
# =============================================================================
def chain_group(chain):
    blocks = {e["name"] for e in chain["elements"] if e["kind"] == "block"}
    if not blocks:
        return "own"
    return ",".join(sorted(blocks))


def check_balance(chains, failures):
    groups = defaultdict(list)
    for chain in chains:
        if chain["out"] is not None:
            groups[chain_group(chain)].append(chain)
    for group, members in sorted(groups.items()):
        lengths = [c["length"] for c in members]
        if min(lengths) == 0:
            empty = [c["in"] for c in members if c["length"] == 0]
            failures.append(f"chains without flops: {', '.join(empty)}")
            continue
        spread = (max(lengths) - min(lengths)) / min(lengths)
        if spread > BALANCE_LIMIT:
            longest = max(members, key=lambda c: c["length"])
            shortest = min(members, key=lambda c: c["length"])
            failures.append(f"chain balance: {longest['in']} holds {longest['length']} flops and "
                            f"{shortest['in']} {shortest['length']}, {spread:.1%} apart "
                            f"(limit {BALANCE_LIMIT:.0%})")


def check_domains(chains, args, failures):
    for chain in chains:
        previous = None
        seen_second = False
        for position, element in enumerate(chain["elements"]):
            if element["kind"] == "block":
                if seen_second:
                    failures.append(f"{chain['in']}: block {element['name']} follows "
                                    f"{args.second_clock} flops")
                previous = element
                continue
            clock = element["clock"]
            if element["kind"] == "latch":
                if clock != args.clock:
                    failures.append(f"{chain['in']}: lockup latch {element['name']} is clocked by {clock}")
                following = chain["elements"][position + 1] if position + 1 < len(chain["elements"]) else None
                if following is None or following.get("clock") != args.second_clock or \
                        previous is None or previous.get("clock") != args.clock:
                    failures.append(f"{chain['in']}: lockup latch {element['name']} is not between "
                                    f"a {args.clock} flop and a {args.second_clock} flop")
            elif clock == args.second_clock:
                if not seen_second and previous is not None and \
                        not (previous["kind"] == "latch" and previous.get("clock") == args.clock):
                    failures.append(f"{chain['in']}: {args.second_clock} flop {element['name']} follows "
                                    f"{previous['name']} with no lockup latch")
                seen_second = True
            elif clock == args.clock:
                if seen_second:
                    failures.append(f"{chain['in']}: {args.clock} flop {element['name']} follows "
                                    f"{args.second_clock} flops, so they are not at the tail")
            else:
                failures.append(f"{chain['in']}: flop {element['name']} has clock root {clock}")
            previous = element


def check_ends(chains, failures):
    for chain in chains:
        if chain["out"] is None or not chain["elements"]:
            continue
        last = chain["elements"][-1]
        if last["kind"] == "flop" and FIRST_STAGE.search(last["name"]):
            failures.append(f"{chain['in']}: chain ends on synchronizer first stage {last['name']}")


# =============================================================================
# Macro reads
# =============================================================================
# Cones are followed through combinational cells only, and no further than
# this many cells from the macro pin or the flop.
CONE_DEPTH = 16


def sequential(master, pins):
    return bool(STD_CELL.search(master)) and "CLK" in pins


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_name(flop):
    return re.sub(r"\$_[A-Z0-9_]+$", "", flop)


def forward(design, net):
    """Flops and latches whose D input the net reaches."""
    reached = set()
    seen = {net}
    frontier = [net]
    for _ in range(CONE_DEPTH):
        following = []
        for current in frontier:
            for name, pin in design.loads(current):
                master, pins = design.module.instances[name]
                if not STD_CELL.search(master):
                    continue
                if sequential(master, pins):
                    if pin == "D":
                        reached.add(name)
                    continue
                for output in design.output_pins(master, pins):
                    after = design.net(pins[output])
                    if after not in seen:
                        seen.add(after)
                        following.append(after)
        frontier = following
    return reached


def backward(design, net):
    """Flops, macro pins and ports that feed a net through combinational cells."""
    sources = set()
    seen = set()
    frontier = [net]
    for _ in range(CONE_DEPTH):
        following = []
        for current in frontier:
            if current is None or current in seen or current.startswith("<const"):
                continue
            seen.add(current)
            source = design.driver.get(current)
            if source is None:
                sources.add(("undriven", current))
                continue
            if source[0] == "port":
                sources.add(source)
                continue
            _, name, pin = source
            master, pins = design.module.instances[name]
            if master in MACRO_OUTPUTS:
                sources.add(("macro", name, bit_index(pin)))
            elif not STD_CELL.search(master) or sequential(master, pins):
                sources.add(("flop", name))
            else:
                outputs = design.output_pins(master, pins)
                following += [design.net(bit) for input_pin, bit in pins.items() if input_pin not in outputs]
        frontier = following
    if any(current not in seen for current in frontier):
        sources.add(("deep", net))
    return sources


def flop_positions(chains):
    positions = {}
    for chain in chains:
        position = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                positions[element["name"]] = {"chain": chain["index"], "position": position,
                                              "in_parity": element["in_parity"],
                                              "out_parity": chain["parity"] ^ element["in_parity"]}
                position += 1
            elif element["kind"] == "block":
                position += element["length"]
    return positions


def macro_reads(design, chains):
    """Every scanned flop that a macro read data bit reaches, with what feeds it."""
    positions = flop_positions(chains)
    reached = defaultdict(set)
    for name, (master, pins) in design.module.instances.items():
        if master not in MACRO_OUTPUTS:
            continue
        for pin, bit in pins.items():
            if pin.split("[")[0] in MACRO_OUTPUTS[master]:
                for flop in forward(design, design.net(bit)):
                    reached[flop].add(name)
    reads = []
    for flop in sorted(reached, key=natural):
        sources = backward(design, design.pin_net(flop, "D"))
        entry = {"flop": flop, "register": register_name(flop),
                 "macros": [{"macro": s[1], "bit": s[2]} for s in sorted(s for s in sources if s[0] == "macro")],
                 "flops": sorted((s[1] for s in sources if s[0] == "flop" and s[1] != flop), key=natural),
                 "others": sorted(f"{s[0]} {s[1]}" for s in sources if s[0] not in ("macro", "flop"))}
        entry.update(positions.get(flop, {"chain": None, "position": None}))
        reads.append(entry)
    return reads


def capture_set(chains, registers):
    """Chain places of the flops that the capture sequence loads."""
    wanted = set(registers)
    found = []
    for name, place in flop_positions(chains).items():
        register = register_name(name)
        if re.sub(r"\[\d+\]$", "", register) in wanted:
            found.append(dict(flop=name, register=register, **place))
    return sorted(found, key=lambda entry: natural(entry["register"]))


def check_reads(reads, registers, capture, failures):
    if not reads:
        failures.append("no scanned flop takes the macro read data")
    for entry in reads:
        if entry["chain"] is None:
            failures.append(f"{entry['flop']} takes macro read data and is on no chain")
        if entry["others"]:
            failures.append(f"{entry['flop']} takes macro read data through a cone the tracer "
                            f"cannot close ({entry['others'][0]})")
    found = {re.sub(r"\[\d+\]$", "", entry["register"]) for entry in capture}
    for register in registers:
        if register not in found:
            failures.append(f"capture set register {register} has no scan flop")


def bank_select(reads):
    """Flops that take the same bit of several macros, which is the bank select."""
    return [entry for entry in reads if len({m["macro"] for m in entry["macros"]}) > 1]


# =============================================================================
# Chain map
# =============================================================================
def unit_summary(elements, depth):
    """Flops of each unit down to the given depth, in order of first appearance."""
    table = {}
    position = 0
    for element in elements:
        if element["kind"] == "flop":
            parts = split_path(element["unit"])
            unit = ".".join(parts[:depth]) if parts else "(top level)"
            entry = table.setdefault(unit, [position, position, 0])
            entry[1] = position
            entry[2] += 1
            position += 1
        elif element["kind"] == "block":
            unit = f"{element['name']} ({element['block']} {element['in']})"
            table[unit] = [position, position + element["length"] - 1, element["length"]]
            position += element["length"]
        else:
            unit = f"{element['name']} (lockup latch)"
            table[unit] = [position, position, 0]
    return table


def split_path(unit):
    parts = []
    depth = 0
    current = ""
    for char in unit:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current:
        parts.append(current)
    return parts


def wrap(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False, break_long_words=False).split("\n")


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def render_level(data, depth, number):
    lines = []
    title = f"{number}. {data['level']}"
    lines += [title, "=" * len(title), ""]
    lengths = [c["length"] for c in data["chains"]]
    latches = [(c, e["name"]) for c in data["chains"] for e in c["elements"] if e["kind"] == "latch"]
    text = (f"The netlist {data['netlist_name']} (SHA-256 {data['netlist_sha256'][:12]}) holds "
            f"{len(data['chains'])} chains and {data['flops']:,} scan flops of its own. "
            f"The chains are {min(lengths):,} to {max(lengths):,} shift cycles long. ")
    for chain, latch in latches:
        tail = sum(1 for e in chain["elements"] if e.get("clock") == data["second_clock"])
        text += (f"Chain {chain['index']} ends with {tail} {data['second_clock']} flops "
                 f"behind the lockup latch {latch}. ")
    text += ("Every check of the tracer passed." if not data["failures"]
             else f"{len(data['failures'])} checks of the tracer failed.")
    lines += wrap(text)
    lines.append("")
    blocks = any(e["kind"] == "block" for c in data["chains"] for e in c["elements"])
    lines += wrap("The chains are listed below. Parity 1 means that the scan output shows the "
                  "complement of the bit shifted in."
                  + (" A chain through a block names the block's instance and scan input."
                     if blocks else ""))
    lines.append("")
    rows = []
    for chain in data["chains"]:
        row = [chain["index"], chain["in"], chain["out"], f"{chain['length']:,}", chain["parity"]]
        if blocks:
            through = [f"{e['name']} {e['in']}" for e in chain["elements"] if e["kind"] == "block"]
            row.append(", ".join(through) or "-")
        rows.append(row)
    header = ["Chain", "In", "Out", "Length", "Parity"] + (["Through"] if blocks else [])
    lines += simple_table(header, rows)
    if data["failures"]:
        lines += ["The failed checks are listed below.", ""]
        lines += [f"* {failure}" for failure in data["failures"]]
        lines.append("")
    section = 0
    for chain in data["chains"]:
        if not any(e["kind"] == "flop" for e in chain["elements"]):
            continue
        section += 1
        heading = f"{number}.{section} Chain {chain['index']}"
        lines += [heading, "-" * len(heading), ""]
        lines += wrap(f"Chain {chain['index']} reaches the units below in this order. Positions "
                      f"count shift cycles from {chain['in']}.")
        lines.append("")
        table = unit_summary(chain["elements"], depth)
        rows = [[f"``{unit}``", first, last, count] for unit, (first, last, count) in table.items()]
        lines += simple_table(["Unit", "First", "Last", "Flops"], rows)
    lines += render_reads(data, f"{number}.{section + 1} Macro reads")
    return lines


def macro_label(names):
    """Macro names without the path end that they all share."""
    parts = [split_path(name) for name in names]
    shared = 0
    while all(len(p) > shared + 1 for p in parts) and len({tuple(p[len(p) - shared - 1:]) for p in parts}) == 1:
        shared += 1
    return {name: ".".join(p[:len(p) - shared]) for name, p in zip(names, parts)}


def render_reads(data, heading):
    reads = data.get("reads") or []
    if not reads:
        return []
    selected = bank_select(reads)
    macros = sorted({m["macro"] for entry in reads for m in entry["macros"]}, key=natural)
    label = macro_label(macros)
    flags = sorted({flag for entry in selected for flag in entry["flops"]}, key=natural)
    lines = [heading, "-" * len(heading), ""]
    lines += wrap(f"The read data of the {len(macros)} macros reach {len(reads):,} scan flops. "
                  f"{len(reads) - len(selected):,} of them take one bit of one macro each, and the "
                  f"{len(selected)} listed below take the same bit of a macro in each bank through "
                  f"the bank select, which the flags "
                  + " and ".join(f"``{register_name(flag)}``" for flag in flags)
                  + " enable. Positions count shift cycles from the chain's scan input, so a flop at "
                  "position P reaches the scan output after length - 1 - P shifts.")
    lines.append("")
    rows = [[f"``{entry['register']}``", entry["chain"], entry["position"],
             ", ".join(f"``{label[m['macro']]}`` {m['bit']}" for m in entry["macros"])]
            for entry in selected]
    lines += simple_table(["Flop", "Chain", "Position", "Macro and bit"], rows)
    if data.get("capture_set"):
        lines += wrap("The capture sequence loads the flops below to issue a record read. A flop "
                      "takes the scan-in bit inverted where its parity in is 1.")
        lines.append("")
        rows = [[f"``{entry['register']}``", entry["chain"], entry["position"], entry["in_parity"]]
                for entry in data["capture_set"]]
        lines += simple_table(["Flop", "Chain", "Position", "Parity in"], rows)
    return lines


def render(maps, source, depth):
    lines = [f".. Generated by scripts/scan_chains.py from {source}. Do not edit.", ""]
    title = "Alcyone-QRD scan chain map"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += wrap("Each chain runs from a scan input through scan flops, lockup latches, "
                  "buffers and inverters to the scan output of the same index. The flops of "
                  "each unit are counted below with the first and last position at which "
                  "the chain reaches them. The JSON map written beside each netlist holds "
                  "every flop in shift order.")
    lines.append("")
    for number, data in enumerate(maps, 1):
        lines += render_level(data, depth, number)
    return "\n".join(lines).rstrip() + "\n"


# =============================================================================
# Command line
# =============================================================================
def command_trace(args):
    blocks = {}
    for spec in args.block:
        name, _, path = spec.partition("=")
        blocks[name] = json.loads(Path(path).read_text())
        if blocks[name].get("failures"):
            print(f"block {name}: its map has {len(blocks[name]['failures'])} failed checks")
            return 1
    try:
        module, digest = read_netlist(args.netlist, args.top)
        design = Design(module, blocks)
        chains, failures = trace(design, args)
        reads, capture = trace_reads(design, chains, args, failures)
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}")
        return 2

    flops = sum(1 for e in (x for c in chains for x in c["elements"]) if e["kind"] == "flop")
    data = {
        "level": module.name,
        "netlist_name": Path(args.netlist).name,
        "netlist_sha256": digest,
        "outputs": sorted(bit for bit, d in module.ports.items() if d == "output"),
        "ports": port_list(module),
        "flops": flops,
        "clock": args.clock,
        "second_clock": args.second_clock,
        "chains": chains,
        "reads": reads,
        "capture_set": capture,
        "failures": failures,
    }
    Path(args.json).write_text(json.dumps(data, indent=1) + "\n")
    if args.rst:
        Path(args.rst).write_text(render([data], args.source or Path(args.netlist).name, args.depth))

    print(f"{module.name}: {len(chains)} chains, {flops} scan flops")
    for chain in chains:
        print(f"  {chain['in']:<14} -> {str(chain['out']):<14} length {chain['length']:>6}  "
              f"parity {chain['parity']}  repeaters {chain['repeaters']}")
    if reads:
        print(f"  {len(reads)} flops take macro read data, {len(bank_select(reads))} of them "
              f"through the bank select; {len(capture)} flops in the capture set")
    for failure in failures[:PRINTED_FAILURES]:
        print(f"FAIL {failure}")
    if len(failures) > PRINTED_FAILURES:
        print(f"FAIL ... and {len(failures) - PRINTED_FAILURES} more in {args.json}")
    print("scan chain checks " + ("passed" if not failures else f"failed ({len(failures)})"))
    return 1 if failures else 0


def port_list(module):
    ports = []
    for name in module.port_order:
        span = module.port_ranges.get(name)
        bit = name if span is None else f"{name}[{span[0]}]"
        ports.append({"name": name, "direction": module.ports.get(bit, "unknown"),
                      "msb": None if span is None else span[0],
                      "lsb": None if span is None else span[1]})
    return ports


def command_render(args):
    maps = [json.loads(Path(path).read_text()) for path in args.maps]
    Path(args.rst).write_text(render(maps, args.source, args.depth))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    tracer = commands.add_parser("trace")
    tracer.add_argument("netlist")
    tracer.add_argument("--top")
    tracer.add_argument("--json", required=True)
    tracer.add_argument("--rst")
    tracer.add_argument("--source")
    tracer.add_argument("--block", action="append", default=[], metavar="MODULE=MAP.json")
    tracer.add_argument("--scan-in", default="scan_in")
    tracer.add_argument("--scan-out", default="scan_out")
    tracer.add_argument("--clock", default="clk")
    tracer.add_argument("--second-clock", default="ring_clk")
    tracer.add_argument("--depth", type=int, default=2)
    tracer.add_argument("--capture-set", action="append", default=[], metavar="REGISTER",
                        help="register whose flops the capture sequence loads")

    renderer = commands.add_parser("render")
    renderer.add_argument("maps", nargs="+")
    renderer.add_argument("--rst", required=True)
    renderer.add_argument("--source", required=True)
    renderer.add_argument("--depth", type=int, default=2)

    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_render(args)


if __name__ == "__main__":
    sys.exit(main())
