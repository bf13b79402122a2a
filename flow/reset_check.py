#!/usr/bin/env python3
"""Check the resets and handshakes that clk_core logic sees, on the elaborated design.

usage: reset_check.py NETLIST_JSON [--clock NET] [--root PREFIX] [--report FILE]

NETLIST_JSON is the flattened design after Yosys proc and memory_collect.
Exits 1 on a violation and 2 on a netlist or cell that it cannot read.
"""
import argparse
import json
import os
import sys
from collections import defaultdict, deque

SYNC_FILE = "mce_sync.sv"
RESET_SYNC_FILE = "mce_reset_sync.sv"

# sequential cells: clock pin, asynchronous pins, data pins, outputs
SEQUENTIAL = {
    "$dff": ("CLK", (), ("D",), ("Q",)),
    "$dffe": ("CLK", (), ("D", "EN"), ("Q",)),
    "$adff": ("CLK", ("ARST",), ("D",), ("Q",)),
    "$adffe": ("CLK", ("ARST",), ("D", "EN"), ("Q",)),
    "$aldff": ("CLK", ("ALOAD", "AD"), ("D",), ("Q",)),
    "$aldffe": ("CLK", ("ALOAD", "AD"), ("D", "EN"), ("Q",)),
    "$dffsr": ("CLK", ("SET", "CLR"), ("D",), ("Q",)),
    "$dffsre": ("CLK", ("SET", "CLR"), ("D", "EN"), ("Q",)),
    "$sdff": ("CLK", (), ("D", "SRST"), ("Q",)),
    "$sdffe": ("CLK", (), ("D", "SRST", "EN"), ("Q",)),
    "$sdffce": ("CLK", (), ("D", "SRST", "EN"), ("Q",)),
    "FD1S3AX": ("CK", (), ("D",), ("Q",)),
    "FD1S3AY": ("CK", (), ("D",), ("Q",)),
    "FD1S3BX": ("CK", ("PD",), ("D",), ("Q",)),
    "FD1S3DX": ("CK", ("CD",), ("D",), ("Q",)),
    "FD1P3AX": ("CK", (), ("D", "SP"), ("Q",)),
    "FD1P3BX": ("CK", ("PD",), ("D", "SP"), ("Q",)),
    "FD1P3DX": ("CK", ("CD",), ("D", "SP"), ("Q",)),
    "IFS1P3BX": ("SCLK", ("PD",), ("D", "SP"), ("Q",)),
    "IFS1P3DX": ("SCLK", ("CD",), ("D", "SP"), ("Q",)),
    "OFS1P3BX": ("SCLK", ("PD",), ("D", "SP"), ("Q",)),
    "OFS1P3DX": ("SCLK", ("CD",), ("D", "SP"), ("Q",)),
    "IDDRX1F": ("SCLK", ("RST",), ("D",), ("Q0", "Q1")),
    "ODDRX1F": ("SCLK", ("RST",), ("D0", "D1"), ("Q",)),
}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
CARRY = {"$add", "$sub", "$neg"}
WHOLE = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift",
         "$shiftx", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_not", "$logic_and",
         "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$lut", "$sop"}
SELECT = {"$mux", "$bwmux", "$pmux", "$tribuf", "$bmux", "$demux"}
COMBINATIONAL = BITWISE | CARRY | WHOLE | SELECT
# primitives whose outputs follow their inputs
PASS = {"DELAYG": {"Z": ("A",)}, "BB": {"O": ("I", "T", "B")}}
# primitives whose outputs are sources of their own
SOURCES = {"EHXPLLL"}
IGNORED = {"$scopeinfo"}


def fail(message):
    sys.stderr.write("reset_check: %s\n" % message)
    sys.exit(2)


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


def flags(text, count):
    """A bit-vector parameter as a list, port 0 first."""
    text = text if isinstance(text, str) else format(text, "b")
    text = text.rjust(count, "0")
    return [text[len(text) - 1 - i] == "1" for i in range(count)]


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            fail("cannot read %s: %s" % (path, error))
        modules = data.get("modules", {})
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(modules) == 1:
            tops = list(modules)
        if len(tops) != 1:
            fail("%s: expected one top module, found %d" % (path, len(tops)))
        module = modules[tops[0]]
        self.cells = module["cells"]
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(bits) == 1 else "%s[%d]" % (name, index))
        self.pins = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    self.pins[bit] = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if self.is_output(cell, port):
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))
        self.edges = {}

    def is_output(self, cell, port):
        kind = cell["type"]
        if kind in SEQUENTIAL:
            return port in SEQUENTIAL[kind][3]
        if kind == "$mem_v2":
            return port == "RD_DATA"
        if kind in PASS:
            return port in PASS[kind]
        direction = cell.get("port_directions", {}).get(port)
        if direction:
            return direction == "output"
        return port in ("Y", "Q")

    def net(self, bit, near=""):
        """The public name of a bit, preferring one in the scope of the instance near."""
        if not isinstance(bit, int):
            return "constant %s" % bit
        names = self.names.get(bit)
        if not names:
            if bit in self.driver:
                name, port, index = self.driver[bit]
                cell = self.cells[name]
                inputs = [b for p, bits in cell["connections"].items() if p == "A" for b in bits]
                if cell["type"] in ("$not", "$logic_not") and len(inputs) == 1 and self.names.get(inputs[0]):
                    return "!" + self.net(inputs[0], near)
                source = os.path.basename(cell.get("attributes", {}).get("src", "").split("|")[0])
                return "%s output at %s" % (cell["type"], source)
            return "net %d" % bit
        scope = near.split(".")[:-1]

        def rank(name):
            parts = name.split(".")[:-1]
            inside = parts == scope[:len(parts)]
            shared = 0
            for mine, theirs in zip(parts, scope):
                if mine != theirs:
                    break
                shared += 1
            return (not inside, -shared, len(name), name)
        return min(names, key=rank)

    def cell_edges(self, name):
        """(input bit, output bit) pairs of a combinational cell, cached."""
        if name in self.edges:
            return self.edges[name]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        params = cell.get("parameters", {})
        pairs = []

        def extend(port, index):
            bits = connections.get(port, [])
            if index < len(bits):
                return [bits[index]]
            signed = number(params.get(port + "_SIGNED", "0"))
            return [bits[-1]] if signed and bits else []

        y = connections.get("Y", [])
        if kind in BITWISE:
            for k, out in enumerate(y):
                for port in ("A", "B"):
                    pairs += [(bit, out) for bit in extend(port, k)]
        elif kind in CARRY:
            for k, out in enumerate(y):
                for port in ("A", "B"):
                    for j in range(k + 1):
                        pairs += [(bit, out) for bit in extend(port, j)]
        elif kind == "$mux":
            for k, out in enumerate(y):
                pairs += [(connections["A"][k], out), (connections["B"][k], out), (connections["S"][0], out)]
        elif kind == "$bwmux":
            for k, out in enumerate(y):
                pairs += [(connections[p][k], out) for p in ("A", "B", "S")]
        elif kind == "$pmux":
            width = len(y)
            for k, out in enumerate(y):
                pairs.append((connections["A"][k], out))
                pairs += [(connections["B"][i * width + k], out) for i in range(len(connections["S"]))]
                pairs += [(bit, out) for bit in connections["S"]]
        elif kind == "$tribuf":
            for k, out in enumerate(y):
                pairs += [(connections["A"][k], out), (connections["EN"][0], out)]
        elif kind == "$bmux":
            width = len(y)
            for k, out in enumerate(y):
                pairs += [(connections["A"][i * width + k], out) for i in range(len(connections["A"]) // width)]
                pairs += [(bit, out) for bit in connections["S"]]
        elif kind == "$demux":
            width = len(connections["A"])
            for k, out in enumerate(y):
                pairs += [(connections["A"][k % width], out)]
                pairs += [(bit, out) for bit in connections["S"]]
        elif kind in WHOLE:
            inputs = [bit for port, bits in connections.items() if port != "Y" for bit in bits]
            pairs = [(bit, out) for out in y for bit in inputs]
        elif kind in PASS:
            for port, sources in PASS[kind].items():
                for out in connections.get(port, []):
                    pairs += [(bit, out) for source in sources for bit in connections.get(source, [])]
        else:
            fail("cell %s of type %s has no rule" % (name, kind))
        pairs = [(a, b) for a, b in pairs if isinstance(a, int) and isinstance(b, int)]
        self.edges[name] = pairs
        return pairs


class Element:
    """A clocked element: a flip-flop cell, a RAM's synchronous read port or its write port."""

    def __init__(self, name, cell, clock, asynchronous, data, outputs, label):
        # the frontend names a register's cell after the register
        self.name = name.replace("$flatten\\", "").replace("$driver$", "")
        self.cell = cell
        self.clock = clock
        self.asynchronous = asynchronous
        self.data = data
        self.outputs = outputs
        self.label = label.replace(name, self.name)
        source = cell.get("attributes", {}).get("src", "")
        place = os.path.basename(source.split("|")[0])
        self.src = place.rsplit(".", 1)[0] if place.count(".") > 1 else place
        self.reset_sync = RESET_SYNC_FILE in source
        self.sync = SYNC_FILE in source


def elements(netlist):
    """Every clocked element; any other cell must be one that the cones can follow."""
    found = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in IGNORED or kind in SOURCES or kind in PASS:
            continue
        if kind in SEQUENTIAL:
            clock, asynchronous, data, outputs = SEQUENTIAL[kind]
            found.append(Element(name, cell, connections[clock][0],
                                 [(p, b) for p in asynchronous for b in connections.get(p, [])],
                                 [(p, b) for p in data for b in connections.get(p, [])],
                                 [b for p in outputs for b in connections.get(p, [])], name))
        elif kind == "$mem_v2":
            params = cell["parameters"]
            reads, writes = number(params["RD_PORTS"]), number(params["WR_PORTS"])
            abits, width = number(params["ABITS"]), number(params["WIDTH"])
            read_clocked = flags(params["RD_CLK_ENABLE"], reads)
            write_clocked = flags(params["WR_CLK_ENABLE"], writes)
            for port in range(writes):
                if not write_clocked[port]:
                    fail("RAM %s has an unclocked write port" % name)
                clock = connections["WR_CLK"][port]
                data = [("WR_EN", b) for b in connections["WR_EN"][port * width:(port + 1) * width]]
                data += [("WR_ADDR", b) for b in connections["WR_ADDR"][port * abits:(port + 1) * abits]]
                data += [("WR_DATA", b) for b in connections["WR_DATA"][port * width:(port + 1) * width]]
                found.append(Element(name, cell, clock, [], data, [], "%s write port %d" % (name, port)))
            for port in range(reads):
                if not read_clocked[port]:
                    continue
                data = [("RD_EN", connections["RD_EN"][port]), ("RD_SRST", connections["RD_SRST"][port])]
                data += [("RD_ADDR", b) for b in connections["RD_ADDR"][port * abits:(port + 1) * abits]]
                found.append(Element(name, cell, connections["RD_CLK"][port],
                                     [("RD_ARST", connections["RD_ARST"][port])], data,
                                     connections["RD_DATA"][port * width:(port + 1) * width],
                                     "%s read port %d" % (name, port)))
        elif kind not in COMBINATIONAL:
            fail("cell %s of type %s has no rule" % (name, kind))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--root", default="u_clocks.")
    parser.add_argument("--report")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    clock_bits = [bit for bit, names in netlist.names.items() if args.clock in names]
    if len(clock_bits) != 1:
        fail("no single net named %s" % args.clock)
    core_clock = clock_bits[0]

    found = elements(netlist)
    by_output = {}
    for element in found:
        for bit in element.outputs:
            by_output[bit] = element

    def clock_name(bit):
        return netlist.net(bit)

    # async read data depends on the RAM contents and on the read address
    read_address = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "$mem_v2":
            continue
        params = cell["parameters"]
        reads = number(params["RD_PORTS"])
        abits, width = number(params["ABITS"]), number(params["WIDTH"])
        clocked = flags(params["RD_CLK_ENABLE"], reads)
        connections = cell["connections"]
        for port in range(reads):
            if clocked[port]:
                continue
            address = connections["RD_ADDR"][port * abits:(port + 1) * abits]
            for bit in connections["RD_DATA"][port * width:(port + 1) * width]:
                read_address[bit] = (name, address)

    # leaves of a net: clocked elements, RAM contents, pins and primitive outputs
    sys.setrecursionlimit(20000)
    memo = {}

    def leaves(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        if bit in by_output:
            result = frozenset([("element", id(by_output[bit]))])
        elif bit in read_address:
            name, address = read_address[bit]
            result = frozenset([("contents", name)]).union(*[leaves(b) for b in address])
        elif bit in netlist.pins and bit not in netlist.driver:
            result = frozenset([("pin", netlist.pins[bit])])
        elif bit in netlist.driver:
            name, port, index = netlist.driver[bit]
            if netlist.cells[name]["type"] in SOURCES:
                result = frozenset([("primitive", "%s.%s" % (name, port))])
            else:
                result = frozenset().union(*[leaves(a) for a, b in netlist.cell_edges(name) if b == bit])
        else:
            result = frozenset([("undriven", netlist.net(bit))])
        memo[bit] = result
        return result

    element_of = {id(e): e for e in found}

    def async_leaves(element):
        return frozenset().union(*[leaves(bit) for _, bit in element.asynchronous])

    def describe(leaf):
        kind, value = leaf
        if kind == "element":
            element = element_of[value]
            return "%s (%s)" % (element.label, clock_name(element.clock))
        return "%s %s" % (kind, value)

    # the core reset: the clock unit's reset synchronizers of the clock, the
    # reset synchronizers that feed them, and those fed only by such resets
    roots = {id(e) for e in found if e.reset_sync and e.clock == core_clock and e.name.startswith(args.root)}
    if not roots:
        fail("no reset synchronizer of %s under %s" % (args.clock, args.root))
    core_reset = set(roots)
    for element in found:
        if id(element) in roots:
            for kind, value in async_leaves(element):
                if kind == "element" and element_of[value].reset_sync:
                    core_reset.add(value)
    changed = True
    while changed:
        changed = False
        for element in found:
            if not element.reset_sync or id(element) in core_reset:
                continue
            sources = async_leaves(element)
            if sources and all(kind == "element" and value in core_reset for kind, value in sources):
                core_reset.add(id(element))
                changed = True

    def at_most_core(element):
        return all(kind == "element" and value in core_reset for kind, value in async_leaves(element))

    # rule 1: a reset of clk_core logic comes from the core reset or from a
    # clk_core flip-flop that only the core reset clears
    reset_faults = []
    bad = {}
    for element in found:
        if element.clock != core_clock or id(element) in roots:
            continue
        wrong = []
        for leaf in sorted(async_leaves(element)):
            kind, value = leaf
            if kind == "element":
                source = element_of[value]
                if value in core_reset:
                    continue
                if source.clock == core_clock and at_most_core(source):
                    continue
                if source.clock != core_clock:
                    why = "of clock %s" % clock_name(source.clock)
                else:
                    why = "cleared by more than the core reset"
                wrong.append("%s, %s" % (source.label, why))
            else:
                wrong.append(describe(leaf))
        if wrong:
            pins = sorted({(pin, bit) for pin, bit in element.asynchronous if isinstance(bit, int)})
            reset_faults.append((element, pins, wrong))
            bad[id(element)] = "asynchronously cleared by more than the core reset"

    # rule 2: no other domain's reset synchronizer and no element of rule 1
    # reaches the data of clk_core logic through logic alone
    for element in found:
        if element.reset_sync and element.clock != core_clock:
            bad[id(element)] = "reset synchronizer of clock %s" % clock_name(element.clock)
    origin = {}
    named = {}
    queue = deque()
    for value in bad:
        for bit in element_of[value].outputs:
            if isinstance(bit, int) and bit not in origin:
                origin[bit] = value
                named[bit] = bit
                queue.append(bit)
    forward = {}
    while queue:
        bit = queue.popleft()
        for name, port, index in netlist.readers.get(bit, []):
            cell = netlist.cells[name]
            outputs = []
            if cell["type"] == "$mem_v2":
                if port == "RD_ADDR":
                    outputs = [b for b, (memory, address) in read_address.items() if memory == name and bit in address]
            elif cell["type"] not in SEQUENTIAL and cell["type"] not in SOURCES and cell["type"] not in IGNORED:
                if name not in forward:
                    table = defaultdict(list)
                    for a, b in netlist.cell_edges(name):
                        table[a].append(b)
                    forward[name] = table
                outputs = forward[name].get(bit, [])
            for out in outputs:
                if out not in origin and out not in by_output:
                    origin[out] = origin[bit]
                    named[out] = out if netlist.names.get(out) else named[bit]
                    queue.append(out)

    data_faults = []
    for element in found:
        # an element of rule 1 is cleared with its sources and is listed there
        if element.clock != core_clock or element.sync or element.reset_sync or id(element) in bad:
            continue
        hits = defaultdict(list)
        for pin, bit in element.data:
            if isinstance(bit, int) and bit in origin:
                hits[pin].append(bit)
        for pin, bits in sorted(hits.items()):
            sources = sorted({origin[b] for b in bits}, key=lambda v: element_of[v].label)
            data_faults.append((element, pin, bits, sources))

    lines = []
    for element, pins, wrong in reset_faults:
        nets = ", ".join(sorted({"%s %s" % (pin, netlist.net(bit, element.name)) for pin, bit in pins}))
        lines.append("reset %s (%s) %s from %s" % (element.label, element.src, nets, "; ".join(wrong)))
    for element, pin, bits, sources in data_faults:
        names = ["%s (%s)" % (element_of[v].label, bad[v]) for v in sources[:3]]
        if len(sources) > 3:
            names.append("%d more" % (len(sources) - 3))
        first = bits[0]
        if netlist.names.get(first):
            where = netlist.net(first, element.name)
        else:
            where = "through %s" % netlist.net(named[first], element.name)
        lines.append("data %s (%s) %s %s%s from %s" % (
            element.label, element.src, pin, where,
            " (%d bits)" % len(bits) if len(bits) > 1 else "", "; ".join(names)))
    summary = "%d clocked elements of %s, %d cleared wrongly, %d data inputs reached by such resets" % (
        sum(1 for e in found if e.clock == core_clock), args.clock, len(reset_faults), len(data_faults))
    text = "\n".join(lines + [summary]) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if reset_faults or data_faults else 0


if __name__ == "__main__":
    sys.exit(main())
