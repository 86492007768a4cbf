# ============================================================================
# scan_shift.py : scan chain tracer and netlist damage for self-test
# ============================================================================

import argparse
import itertools
import os
import re
import sys

TOKEN = re.compile(
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>\S)",
    re.S,
)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER     = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE   = re.compile(r"^sg13g2_s?lgcp_\d+$")
SEQUENTIAL   = re.compile(r"^sg13g2_(s?df|dl[hl])")

SCAN_IN  = "scan_in"
SCAN_OUT = "scan_out"
CLOCKS   = ("clk_core", "clk_fabric")


class NetlistError(Exception):
    pass


# ============================================================================
# Kit cell ports
# ============================================================================

def read_ports(path, wanted):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name = module.group(1)
        if wanted is not None and name not in wanted:
            continue
        ports = {}
        declaration = r"\b(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);"
        for match in re.finditer(declaration, module.group(2)):
            direction, msb, lsb, names = match.groups()
            for pin in names.split(","):
                pin = pin.strip()
                if msb is None:
                    ports[pin] = (direction, None)
                else:
                    ports[pin] = (direction, (int(msb), int(lsb)))
        cells[name] = ports
    return cells


def kit_cells(masters):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise NetlistError("PDK_ROOT is not set")
    stdcell = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    cells = read_ports(stdcell, None)
    for master in masters:
        if master in cells:
            continue
        model = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{master}.v"
        if master.startswith("RM_IHPSG13_") and os.path.exists(model):
            cells.update(read_ports(model, {master}))
        else:
            raise NetlistError(f"cell {master} has no model in the kit")
    return cells


# ============================================================================
# Netlist
# ============================================================================

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = [match for match in TOKEN.finditer(self.text) if not match.group("comment")]
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.wires = set()
        self.net_spans = []
        self.instances = {}
        self.parse()

    # ---- tokens ----
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends inside the module")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        self.position += 1
        if expected is not None and token.group(0) != expected:
            line = self.text.count("\n", 0, token.start()) + 1
            raise NetlistError(f"line {line}: expected '{expected}', found '{token.group(0)}'")
        return token

    def identifier(self, net=False):
        token = self.take()
        if token.group("escaped"):
            name = token.group("escaped")
            if not SIMPLE.match(name):
                name = "\\" + name
        elif token.group("word"):
            name = token.group("word")
        else:
            line = self.text.count("\n", 0, token.start()) + 1
            raise NetlistError(f"line {line}: expected a name, found '{token.group(0)}'")
        if net:
            self.net_spans.append((token.start(), token.end(), name))
        return name

    def range(self):
        self.take("[")
        msb = int(self.take().group(0))
        self.take(":")
        lsb = int(self.take().group(0))
        self.take("]")
        return msb, lsb

    # ---- nets ----
    def bits(self, name, bounds):
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token.group(0) == "{":
            self.take("{")
            nets = self.expression()
            while self.peek().group(0) == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if token.group("constant"):
            self.take()
            value = token.group(0).split("'")
            width = int(value[0]) if value[0] else 1
            if width != 1 or value[1].lower() not in ("b0", "b1"):
                raise NetlistError(f"unsupported constant {token.group(0)}")
            return [f"1'{value[1].lower()}"]
        name = self.identifier(net=True)
        if self.peek().group(0) == "[":
            self.take("[")
            index = int(self.take().group(0))
            if self.peek().group(0) == ":":
                raise NetlistError(f"part select of {name} is not supported")
            self.take("]")
            return [f"{name}[{index}]"]
        if name in self.vectors:
            return self.bits(name, self.vectors[name])
        return [name]

    # ---- names ----
    # Verilog forbids a net named like an instance, which the tie-cell hook of
    # older runs wrote.  The simulated copy renames such nets.
    def clashes(self):
        return sorted(self.wires & set(self.instances))

    def renamed(self, names):
        pieces = []
        last = 0
        for start, end, name in self.net_spans:
            if name in names:
                pieces.append(self.text[last:start])
                pieces.append(self.text[start:end] + "_net")
                last = end
        pieces.append(self.text[last:])
        return "".join(pieces)

    # ---- statements ----
    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek().group(0) != ")":
            self.take()
        self.take(")")
        self.body = self.take(";").end()
        while True:
            keyword = self.peek().group(0)
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            elif keyword == "module":
                raise NetlistError("netlist holds more than one module, expected a flat netlist")
            else:
                self.instance()
        for token in self.tokens[self.position:]:
            if token.group(0) == "module":
                raise NetlistError("netlist holds more than one module, expected a flat netlist")

    def declaration(self):
        kind = self.take().group(0)
        bounds = self.range() if self.peek().group(0) == "[" else None
        names = [self.identifier(net=True)]
        while self.peek().group(0) == ",":
            self.take(",")
            names.append(self.identifier(net=True))
        self.take(";")
        for name in names:
            self.wires.add(name)
            if bounds is not None:
                self.vectors[name] = bounds
            if kind != "wire":
                self.ports[name] = (kind, bounds)

    def assignment(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"assignment to {target[0]} has unequal widths")
        for left, right in zip(target, source):
            alias = Instance(f"assign {left}", "assign")
            alias.pins = {"A": [right], "X": [left]}
            self.instances[alias.name] = alias

    def instance(self):
        master = self.identifier()
        if self.peek().group(0) == "#":
            raise NetlistError(f"parameters on {master} are not supported")
        name = self.identifier()
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        cell = Instance(name, master)
        self.take("(")
        while self.peek().group(0) != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            begin = self.peek().start()
            nets = [] if self.peek().group(0) == ")" else self.expression()
            end = self.tokens[self.position - 1].end() if nets else begin
            self.take(")")
            cell.pins[pin] = nets
            cell.spans[pin] = (begin, end)
            if self.peek().group(0) == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = cell


# ============================================================================
# Connectivity
# ============================================================================

def display(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        masters = {cell.master for cell in netlist.instances.values() if cell.master != "assign"}
        self.cells = kit_cells(masters)
        self.drivers = {}
        self.pin_nets = {}
        for name, (direction, bounds) in netlist.ports.items():
            if direction == "input":
                nets = [name] if bounds is None else netlist.bits(name, bounds)
                for net in nets:
                    self.drive(net, ("port", net, None))
        for cell in netlist.instances.values():
            self.connect(cell)

    def drive(self, net, driver):
        if net in ("1'b0", "1'b1"):
            return
        if net in self.drivers:
            raise NetlistError(f"net {display(net)} has two drivers")
        self.drivers[net] = driver

    def connect(self, cell):
        if cell.master == "assign":
            self.pin_nets[(cell.name, "A")] = cell.pins["A"][0]
            self.drive(cell.pins["X"][0], ("cell", cell.name, "X"))
            return
        ports = self.cells[cell.master]
        for pin, nets in cell.pins.items():
            if pin not in ports:
                raise NetlistError(f"{display(cell.name)} ({cell.master}) has no pin {pin}")
            direction, bounds = ports[pin]
            names = [pin] if bounds is None else self.netlist.bits(pin, bounds)
            if nets and len(nets) != len(names):
                raise NetlistError(f"{display(cell.name)}/{pin} connects {len(nets)} bits to {len(names)}")
            for bit, net in zip(names, nets):
                self.pin_nets[(cell.name, bit)] = net
                if direction == "output":
                    self.drive(net, ("cell", cell.name, bit))

    def master(self, name):
        return self.netlist.instances[name].master

    def is_scan_flop(self, name):
        ports = self.cells.get(self.master(name), {})
        return all(pin in ports for pin in ("CLK", "SCD", "SCE", "Q"))

    # Steps back from a net through buffers and inverters to the first other
    # driver.  Returns (driver, inversions, cells passed).
    def back(self, net):
        inversions = 0
        passed = []
        while True:
            if net in ("1'b0", "1'b1"):
                return ("constant", net, None), inversions, passed
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None), inversions, passed
            kind, name, pin = driver
            if kind == "port":
                return driver, inversions, passed
            master = self.master(name)
            if master == "assign" or PASS_THROUGH.match(master):
                pass
            elif INVERTER.match(master):
                inversions += 1
            else:
                return driver, inversions, passed
            passed.append(name)
            if len(passed) > 1000:
                raise NetlistError(f"buffer loop through {display(name)}")
            net = self.pin_nets.get((name, "A"))

    # Clock port and edge of a flop, through buffers, inverters and clock gates.
    def clock_of(self, name):
        net = self.pin_nets.get((name, "CLK"))
        inversions = 0
        for depth in range(64):
            driver, flips, passed = self.back(net)
            inversions += flips
            kind, source, pin = driver
            if kind == "port":
                return source, "falling" if inversions % 2 else "rising"
            if kind == "cell" and CLOCK_GATE.match(self.master(source)) and pin == "GCLK":
                net = self.pin_nets.get((source, "CLK"))
                continue
            return None, None
        return None, None


# ============================================================================
# Chains
# ============================================================================

def describe(design, driver):
    kind, name, pin = driver
    if kind == "cell":
        return f"{design.master(name)} {display(name)}/{pin}"
    return f"{kind} {display(name)}"


def trace_chain(design, number):
    net = f"{SCAN_OUT}[{number}]"
    flops = []
    inversions = 0
    links = 0
    seen = set()
    while True:
        driver, flips, passed = design.back(net)
        inversions += flips
        links += len(passed)
        kind, name, pin = driver
        if kind == "port":
            if name != f"{SCAN_IN}[{number}]":
                raise NetlistError(f"chain {number}: {SCAN_OUT}[{number}] traces back to {name}")
            break
        if kind != "cell" or not design.is_scan_flop(name) or pin not in ("Q", "Q_N"):
            where = f"flop {display(flops[-1])}" if flops else f"{SCAN_OUT}[{number}]"
            raise NetlistError(f"chain {number}: the scan path into {where} starts at "
                               f"{describe(design, driver)}, not at a scan flop or {SCAN_IN}[{number}]")
        if name in seen:
            raise NetlistError(f"chain {number}: the scan path loops at {display(name)}")
        seen.add(name)
        if pin == "Q_N":
            inversions += 1
        flops.append(name)
        net = design.pin_nets.get((name, "SCD"))
        if net is None:
            raise NetlistError(f"chain {number}: {display(name)}/SCD is unconnected")
    flops.reverse()

    clocks = set()
    edges = []
    for name in flops:
        clock, edge = design.clock_of(name)
        if clock is None:
            raise NetlistError(f"chain {number}: the clock of {display(name)} reaches no port "
                               "through buffers, inverters and clock gates")
        if clock not in CLOCKS:
            raise NetlistError(f"chain {number}: {display(name)} is clocked from port {clock}")
        clocks.add(clock)
        edges.append(edge)
    if len(clocks) > 1:
        raise NetlistError(f"chain {number}: flops on {' and '.join(sorted(clocks))}")
    if not flops:
        raise NetlistError(f"chain {number}: no flop between {SCAN_IN}[{number}] and {SCAN_OUT}[{number}]")

    # Time in half periods from the drive after a rising edge.  A falling-edge
    # flop takes its bit half a period after the one before it.
    time = 0
    for edge in edges:
        time += 1
        if (time % 2 == 1) != (edge == "falling"):
            time += 1
    return {
        "number": number,
        "clock": clocks.pop(),
        "flops": flops,
        "falling": edges.count("falling"),
        "delay": time // 2,
        "invert": inversions % 2,
        "links": links,
    }


def trace(design):
    width = design.netlist.ports.get(SCAN_IN, (None, None))[1]
    out_width = design.netlist.ports.get(SCAN_OUT, (None, None))[1]
    if width is None or out_width != width:
        raise NetlistError(f"the netlist lacks matching {SCAN_IN} and {SCAN_OUT} buses")
    count = abs(width[0] - width[1]) + 1
    chains = [trace_chain(design, number) for number in range(count)]

    # Every flop on one chain
    owner = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in owner:
                raise NetlistError(f"{display(name)} sits on chains {owner[name]} and {chain['number']}")
            owner[name] = chain["number"]
    sequential = [name for name, cell in design.netlist.instances.items()
                  if SEQUENTIAL.match(cell.master)]
    missing = [name for name in sequential if name not in owner]
    if missing:
        raise NetlistError(f"{len(missing)} flops or latches are on no chain, first {display(missing[0])} "
                           f"({design.master(missing[0])})")
    return chains


def compare(chains, path):
    recorded = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                recorded.append({"clock": fields[2], "flops": []})
            elif recorded:
                recorded[-1]["flops"].append(fields[0].replace("\\", ""))
    problems = []
    if len(recorded) != len(chains):
        problems.append(f"{path} lists {len(recorded)} chains, the netlist has {len(chains)}")
    for chain, record in zip(chains, recorded):
        number = chain["number"]
        names = [display(name) for name in chain["flops"]]
        if record["clock"] != chain["clock"]:
            problems.append(f"chain {number}: clock {chain['clock']}, recorded {record['clock']}")
        if len(names) != len(record["flops"]):
            problems.append(f"chain {number}: {len(names)} flops, recorded {len(record['flops'])}")
        pairs = itertools.zip_longest(names, record["flops"], fillvalue="the end")
        for position, (traced, listed) in enumerate(pairs):
            if traced != listed:
                problems.append(f"chain {number}: flop {position} is {traced}, recorded {listed}")
                break
    return problems


# ============================================================================
# Damage for the self-test
# ============================================================================

def net_text(net):
    if net.startswith("\\"):
        return net + " "
    return net


# New nets are declared at the top and new cells placed at the end, since
# Icarus rejects a net used before its declaration.
def apply(netlist, edits, added):
    text = netlist.text
    for (begin, end), replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    wires = "".join(f" wire {name};\n" for name, source in added)
    cells = "".join(f" sg13g2_inv_1 {name}_cell (.A({net_text(source)}), .Y({name}));\n"
                    for name, source in added)
    cut = text.rindex("endmodule")
    return text[:netlist.body] + "\n" + wires + text[netlist.body:cut] + cells + text[cut:]


def damage(design, chains, case, chain_number):
    netlist = design.netlist
    chain = chains[chain_number]["flops"]
    middle = len(chain) // 2
    cell = netlist.instances[chain[middle]]
    edits = []
    added = []
    if case == "scan_input":
        data = design.pin_nets[(cell.name, "D")]
        edits.append((cell.spans["SCD"], net_text(data)))
        where = display(cell.name)
    elif case == "links":
        other = netlist.instances[chain[middle + 2]]
        edits.append((cell.spans["SCD"], net_text(design.pin_nets[(other.name, "SCD")])))
        edits.append((other.spans["SCD"], net_text(design.pin_nets[(cell.name, "SCD")])))
        where = f"{display(cell.name)} and {display(other.name)}"
    elif case == "scan_enable":
        edits.append((cell.spans["SCE"], "1'b0"))
        where = display(cell.name)

        # Three other chains change in ways the trace must model to pass: an
        # inverted link, and a falling-edge flop at the head of one chain and
        # at the tail of another.
        others = [chains[number]["flops"] for number in range(len(chains)) if number != chain_number]
        linked = netlist.instances[others[0][len(others[0]) // 2]]
        edits.append((linked.spans["SCD"], "scan_shift_inverted"))
        added.append(("scan_shift_inverted", design.pin_nets[(linked.name, "SCD")]))
        for name, flop in (("scan_shift_head_clock", others[1][0]), ("scan_shift_tail_clock", others[-1][-1])):
            flop = netlist.instances[flop]
            edits.append((flop.spans["CLK"], name))
            added.append((name, design.pin_nets[(flop.name, "CLK")]))
    else:
        raise NetlistError(f"unknown damage {case}")
    return apply(netlist, edits, added), where


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--record")
    parser.add_argument("--damage", action="append", default=[], metavar="CASE=CHAIN")
    parser.add_argument("--output", metavar="FOLDER")
    options = parser.parse_args()

    try:
        if not os.path.isfile(options.netlist):
            raise NetlistError(f"no netlist at {options.netlist}")
        netlist = Netlist(options.netlist)
        design = Design(netlist)
        chains = trace(design)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_shift: {error}")
        return 1

    # ---- damaged copies ----
    for request in options.damage:
        case, number = request.split("=")
        text, where = damage(design, chains, case, int(number))
        with open(os.path.join(options.output, f"{case}.v"), "w") as handle:
            handle.write(text)
        print(f"scan_shift: {case} damaged at {where} on chain {number}")
    if options.damage:
        return 0

    # ---- simulated copy ----
    renamed = os.path.join(options.work, "netlist_renamed.v")
    if os.path.exists(renamed):
        os.remove(renamed)
    clashes = netlist.clashes()
    if clashes:
        taken = [name for name in clashes if name + "_net" in netlist.wires]
        if taken:
            print(f"scan_shift: cannot rename net {display(taken[0])}, {display(taken[0])}_net exists")
            return 1
        with open(renamed, "w") as handle:
            handle.write(netlist.renamed(set(clashes)))
        print(f"scan_shift: warning: {len(clashes)} nets are named like instances, first "
              f"{display(clashes[0])}; the simulated copy renames them")

    # ---- traced chains ----
    print(f"{'chain':>5}  {'clock':<10}  {'length':>6}  {'delay':>5}  {'falling':>7}  {'inverted':>8}  {'buffers':>7}")
    for chain in chains:
        print(f"{chain['number']:>5}  {chain['clock']:<10}  {len(chain['flops']):>6}  {chain['delay']:>5}  "
              f"{chain['falling']:>7}  {chain['invert']:>8}  {chain['links']:>7}")
    with open(os.path.join(options.work, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain['number']} {chain['clock']} {len(chain['flops'])} "
                         f"{chain['delay']} {chain['invert']}\n")
    with open(os.path.join(options.work, "traced_chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['number']} {chain['clock']} {len(chain['flops'])}\n")
            for name in chain["flops"]:
                handle.write(f"  {display(name)}\n")

    # ---- second opinion ----
    if options.record and os.path.isfile(options.record):
        problems = compare(chains, options.record)
        for problem in problems:
            print(f"scan_shift: {problem}")
        if problems:
            print(f"scan_shift: the traced chains differ from {options.record}")
            return 1
        print(f"scan_shift: traced chains agree with {options.record}")
    else:
        print(f"scan_shift: no chain record at {options.record or 'any path'}, trace not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
