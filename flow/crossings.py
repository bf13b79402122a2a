#!/usr/bin/env python3
"""List and bound every clock domain crossing of a routed design.

usage: crossings.py ROUTED_JSON SDF REPORT_JSON [--list CSV --spec RST]
                    [--markdown FILE] [--json FILE]

ROUTED_JSON is written by nextpnr --write, SDF by nextpnr --sdf and
REPORT_JSON by nextpnr --report (for the clock targets and the cross-domain
paths that check the delays). With --list, every crossing found must match a
line of the list, every line must find its crossings, and the bounds are
those of the named rows of the crossing table in the --spec document.
Exits non-zero when a crossing is unsynchronized, unlisted, not found or
over its bound, or when an input cannot be read.
"""
import csv
import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

SYNC_FILE = "mce_sync.sv"
RESET_SYNC_FILE = "mce_reset_sync.sv"

# a held-data or FIFO capture must be enabled from a synchronizer output
# through at most this much logic
QUALIFY_LUT_LEVELS = 6
QUALIFY_REGISTER_STAGES = 2
QUALIFY_VISIT_LIMIT = 20000

FF_DATA_PINS = ("DI", "M", "CE")
RAM_WRITE_PINS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
IGNORED_CELLS = ("GSR", "SGSR", "PUR", "DTR", "OSCG", "USRMCLK", "JTAGG")


def fail(message):
    sys.exit("crossings: " + message)


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    # the last unescaped slash separates instance and pin
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), text[index + 1:]
    fail("SDF pin without instance: " + text)


def triple_max(text):
    parts = text.strip("()").split(":")
    return float(parts[-1]) / 1000.0


def read_sdf(path):
    interconnect = {}
    iopath = defaultdict(dict)
    instance = None
    pattern_wire = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([\d.:-]+\))")
    pattern_instance = re.compile(r"\(INSTANCE\s*(\S*)\)")
    pattern_path = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(\([\d.:-]+\))")
    expected = {"INTERCONNECT": 0, "IOPATH": 0}
    parsed = {"INTERCONNECT": 0, "IOPATH": 0}
    with open(path) as handle:
        for line in handle:
            for word in expected:
                if "(" + word in line:
                    expected[word] += 1
            match = pattern_wire.search(line)
            if match:
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                interconnect[(source, sink)] = triple_max(match.group(3))
                parsed["INTERCONNECT"] += 1
                continue
            match = pattern_instance.search(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = pattern_path.search(line)
            if match and instance is not None:
                delay = triple_max(match.group(3))
                key = (match.group(1), match.group(2))
                iopath[instance][key] = max(delay, iopath[instance].get(key, 0.0))
                parsed["IOPATH"] += 1
    if not interconnect:
        fail("no INTERCONNECT entries in " + path)
    for word in expected:
        if parsed[word] != expected[word]:
            fail("%d of %d %s lines in %s not understood" % (expected[word] - parsed[word], expected[word], word,
                                                             path))
    return interconnect, iopath


class Design:
    def __init__(self, netlist):
        modules = netlist.get("modules", {})
        if len(modules) != 1:
            fail("expected one module in the routed netlist, found %d" % len(modules))
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or net.get("hide_name", 1) == 0):
                    self.names[bit] = name
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))

    def net_of(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def location(self, cell):
        for part in self.cells[cell]["attributes"].get("src", "").split("|"):
            if part and "share/yosys" not in part:
                path, _, where = part.rpartition(":")
                return "%s:%s" % (os.path.basename(path), where.split(".")[0])
        return ""

    def source_file(self, cell):
        source = self.cells[cell]["attributes"].get("src", "")
        return [os.path.basename(part.split(":")[0]) for part in source.split("|")]


def clean_clock(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


class Clocks:
    """Clock of every sequential pin, traced back through clock buffers."""

    BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0", "ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI", "ECLKBRIDGECS": "CLK0"}

    def __init__(self, design, report):
        self.design = design
        self.period = {}
        for name, entry in report.get("fmax", {}).items():
            if entry.get("constraint"):
                self.period[clean_clock(name)] = 1000.0 / float(entry["constraint"])
        if not self.period:
            fail("the timing report gives no clock constraint")
        self.cache = {}

    def of_net(self, bit):
        if bit in self.cache:
            return self.cache[bit]
        name = self.design.names.get(bit, "net%d" % bit)
        clock = clean_clock(name)
        if clock not in self.period:
            driver = self.design.driver.get(bit)
            if driver and self.design.cells[driver[0]]["type"] in self.BUFFERS:
                upstream = self.design.net_of(driver[0], self.BUFFERS[self.design.cells[driver[0]]["type"]])
                if upstream is not None:
                    clock = self.of_net(upstream)
        self.cache[bit] = clock
        return clock


def classify_cells(design, clocks):
    """Launch and capture roles of every cell port.

    launch maps (cell, output) to a clock, ("memory", write clock) or
    ("pin", name); capture maps (cell, input) to a clock, or ("reset", clock)
    for an asynchronous reset; comb maps a cell to its (input, output) arcs.
    """
    launch, capture, comb = {}, {}, {}
    unknown = set()
    io_register = set()

    for name, cell in design.cells.items():
        kind = cell["type"]
        params = cell["parameters"]
        ports = cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [p for p, bits in ports.items() if bits and directions.get(p) != "output"]
        outputs = [p for p, bits in ports.items() if bits and directions.get(p) == "output"]

        def clock_of(port):
            bit = design.net_of(name, port)
            return clocks.of_net(bit) if bit is not None else None

        if kind == "TRELLIS_FF":
            domain = clock_of("CLK")
            for port in FF_DATA_PINS:
                if port in inputs:
                    capture[(name, port)] = domain
            if "LSR" in inputs:
                mode = params.get("SRMODE", "LSR_OVER_CE").strip()
                capture[(name, "LSR")] = domain
                if mode == "ASYNC":
                    capture[(name, "LSR")] = ("reset", domain)
            launch[(name, "Q")] = domain
            attributes = cell["attributes"]
            if "syn_useioff" in attributes or "ioff_dir" in attributes:
                io_register.add(name)
        elif kind == "TRELLIS_COMB":
            mode = params.get("MODE", "LOGIC").strip()
            arcs = []
            if mode == "DPRAM":
                domain = clock_of("WCK")
                for port in RAM_WRITE_PINS:
                    if port in inputs:
                        capture[(name, port)] = domain
                launch[(name, "F")] = ("memory", domain)
                read = [p for p in ("A", "B", "C", "D") if p in inputs]
                arcs = [(p, "F") for p in read]
            else:
                logic_inputs = [p for p in inputs if p not in ("WCK", "WRE") and not p.startswith("WAD") and p != "WD"]
                arcs = [(i, o) for i in logic_inputs for o in outputs]
            comb[name] = arcs
        elif kind == "TRELLIS_RAMW":
            comb[name] = [(i, o) for i in inputs for o in outputs]
        elif kind == "DP16KD":
            # in 36-bit mode port A writes through DIA and DIB and port B reads
            # through DOA and DOB, so data pins follow the mode, not their letter
            clock_a, clock_b = clock_of("CLKA"), clock_of("CLKB")
            wide = any(width_of(params.get(p, "0")) == 36 for p in ("DATA_WIDTH_A", "DATA_WIDTH_B"))
            for port in inputs:
                if port in ("CLKA", "CLKB"):
                    continue
                if port.startswith("DI"):
                    side = clock_a if wide or port.startswith("DIA") else clock_b
                else:
                    side = clock_b if re.match(r"^(ADB|CSB|CEB|OCEB|WEB|RSTB)", port) else clock_a
                if side is not None:
                    capture[(name, port)] = side
            for port in outputs:
                reader_b = wide or port.startswith("DOB")
                side = clock_b if reader_b else clock_a
                writer = clock_a if reader_b else clock_b
                launch[(name, port)] = ("memory", writer) if clock_a != clock_b else side
        elif kind in ("MULT18X18D", "ALU54B"):
            clock_ports = [p for p in inputs if re.match(r"^CLK\d$", p)]
            domains = {clock_of(p) for p in clock_ports}
            if not domains:
                comb[name] = [(i, o) for i in inputs for o in outputs]
            else:
                domain = sorted(domains)[0]
                for port in inputs:
                    if port not in clock_ports:
                        capture[(name, port)] = domain
                for port in outputs:
                    launch[(name, port)] = domain
                if len(domains) > 1:
                    unknown.add("%s %s uses several clocks" % (kind, name))
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            domain = clock_of("CLK") if "CLK" in inputs else None
            passthrough = [o for o in outputs if o in ("INDD", "IOLDO", "IOLTO")]
            comb[name] = [(i, o) for i in inputs if i in ("DI", "PADDI", "TXDATA0", "TSDATA0") for o in passthrough]
            for port in inputs:
                if port not in ("CLK", "DI", "PADDI") and domain is not None:
                    capture[(name, port)] = domain
            for port in outputs:
                if port not in passthrough and domain is not None:
                    launch[(name, port)] = domain
            io_register.add(name)
        elif kind == "TRELLIS_IO":
            if "O" in outputs:
                launch[(name, "O")] = ("pin", name.split("$")[0])
        elif kind == "EHXPLLL":
            if "LOCK" in outputs:
                launch[(name, "LOCK")] = ("pin", name + ".LOCK")
        elif kind in ("DELAYG", "DELAYF", "DQSBUFM"):
            comb[name] = [(i, o) for i in inputs for o in outputs]
        elif kind not in Clocks.BUFFERS and kind not in IGNORED_CELLS:
            unknown.add("%s %s taken as logic" % (kind, name))
            comb[name] = [(i, o) for i in inputs for o in outputs]
    return launch, capture, comb, io_register, sorted(unknown)


def width_of(text):
    text = str(text).strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)


def domain_key(value):
    # ("memory", clock) and ("pin", name) launch points
    if isinstance(value, tuple):
        return value
    return ("clock", value)


def read_spec(path):
    """Bounds of the crossing table: signals -> {"skew": ns, "data": ns}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Clock domain crossings")
    except ValueError:
        fail("no section Clock domain crossings in " + path)
    table_start = next((i for i in range(start, len(lines)) if lines[i].startswith(".. list-table::")), None)
    if table_start is None:
        fail("no crossing table in " + path)
    rows = []
    for line in lines[table_start + 1:]:
        if line and not line.startswith(" "):
            break
        item = re.match(r"^   \* - (.*)$", line)
        more = re.match(r"^     - (.*)$", line)
        if item:
            rows.append([item.group(1)])
        elif more and rows:
            rows[-1].append(more.group(1))
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
    table = {}
    for row in rows[1:]:
        if len(row) != 5:
            fail("crossing table row with %d cells in %s: %s" % (len(row), path, row[0]))
        bounds = {}
        if row[4].strip() != "none":
            for part in row[4].split(","):
                match = re.fullmatch(r"\s*(skew|data) ([\d.]+)\s*", part)
                if not match:
                    fail("bound not understood in %s: %s" % (path, row[4]))
                bounds[match.group(1)] = float(match.group(2))
        table[row[2]] = bounds
    if not table:
        fail("empty crossing table in " + path)
    return table


def read_list(path, spec):
    entries = []
    with open(path) as handle:
        for number, entry in enumerate(csv.DictReader(handle), 2):
            if entry["signals"] not in spec:
                fail("line %d of %s names no row of the crossing table: %s" % (number, path, entry["signals"]))
            try:
                entry["rows"] = int(entry["rows"])
                entry["patterns"] = [re.compile(entry[key]) for key in ("from", "to", "method", "instance",
                                                                          "register")]
            except (KeyError, ValueError, re.error) as error:
                fail("line %d of %s not understood: %s" % (number, path, error))
            entry["line"] = number
            entry["found"] = 0
            entries.append(entry)
    if not entries:
        fail("empty crossing list " + path)
    return entries


def check_against_report(report, interconnect, iopath):
    """Largest difference between nextpnr's cross-domain paths and the same
    paths summed from the SDF, so that the SDF is shown to hold nextpnr's own
    delays."""
    worst, checked = 0.0, 0
    for path in report.get("critical_paths", []):
        if path["from"] == path["to"] or "<async>" in (path["from"], path["to"]):
            continue
        ours = theirs = 0.0
        for step in path["path"]:
            if step["type"] == "setup":
                continue
            theirs += step["delay"]
            source, sink = step["from"], step["to"]
            if step["type"] == "routing":
                key = ((source["cell"], source["port"]), (sink["cell"], sink["port"]))
                if key not in interconnect:
                    fail("routed arc %s.%s -> %s.%s of a cross-domain path is not in the SDF" % (key[0] + key[1]))
                ours += interconnect[key]
            elif step["type"] in ("logic", "clk-to-q"):
                arcs = iopath.get(source["cell"], {})
                if step["type"] == "clk-to-q":
                    values = [v for (start, end), v in arcs.items() if end == sink["port"]]
                else:
                    values = [arcs[(source["port"], sink["port"])]] if (source["port"], sink["port"]) in arcs else []
                if not values:
                    fail("cell arc of %s in a cross-domain path is not in the SDF" % source["cell"])
                ours += max(values)
        worst = max(worst, abs(ours - theirs))
        checked += 1
    return checked, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("report")
    parser.add_argument("--list", dest="list_path")
    parser.add_argument("--spec")
    parser.add_argument("--markdown")
    parser.add_argument("--json", dest="json_out")
    args = parser.parse_args()

    if bool(args.list_path) != bool(args.spec):
        fail("--list and --spec go together")
    for path in (args.netlist, args.sdf, args.report) + ((args.list_path, args.spec) if args.spec else ()):
        if not os.path.isfile(path):
            fail("missing input " + path)
    with open(args.netlist) as handle:
        design = Design(json.load(handle))
    with open(args.report) as handle:
        report = json.load(handle)
    interconnect, iopath = read_sdf(args.sdf)
    spec = read_spec(args.spec) if args.spec else None
    entries = read_list(args.list_path, spec) if args.spec else None
    checked, difference = check_against_report(report, interconnect, iopath)
    clocks = Clocks(design, report)
    launch, capture, comb, io_register, unknown = classify_cells(design, clocks)

    unrouted = []

    def wire_delay(bit, sink, strict=False):
        driver = design.driver.get(bit)
        if driver is None:
            return 0.0
        if strict and (driver, sink) not in interconnect:
            unrouted.append("%s.%s -> %s.%s" % (driver + sink))
        return interconnect.get((driver, sink), 0.0)

    # launch domains reaching each net, through logic only
    reach = {}
    visiting = set()

    def domains_of(bit):
        if bit in reach:
            return reach[bit]
        driver = design.driver.get(bit)
        result = {}
        if driver is None:
            reach[bit] = result
            return result
        cell, port = driver
        if (cell, port) in launch:
            key = domain_key(launch[(cell, port)])
            arcs = [v for (start, end), v in iopath[cell].items() if end == port and start[:3] in ("CLK", "WCK")]
            result[key] = (max(arcs or [0.0]), 0, cell)
        if cell in comb:
            if bit in visiting:
                reach[bit] = result
                return result
            visiting.add(bit)
            for arc_in, arc_out in comb[cell]:
                if arc_out != port:
                    continue
                upstream = design.net_of(cell, arc_in)
                if upstream is None:
                    continue
                cell_delay = iopath[cell].get((arc_in, arc_out), 0.0)
                for key, (delay, levels, origin) in domains_of(upstream).items():
                    total = delay + wire_delay(upstream, (cell, arc_in)) + cell_delay
                    if key not in result or total > result[key][0]:
                        result[key] = (total, levels + 1, origin)
            visiting.discard(bit)
        reach[bit] = result
        return result

    sys.setrecursionlimit(200000)

    # qualification of held data and FIFO captures
    def is_sync(cell):
        return SYNC_FILE in design.source_file(cell) and design.cells[cell]["type"] == "TRELLIS_FF"

    def synchronizes(stage, source_domain):
        """True when the synchronizer holding this stage samples source_domain."""
        seen = set()
        while stage not in seen:
            seen.add(stage)
            for pin in ("DI", "M"):
                bit = design.net_of(stage, pin)
                if bit is None:
                    continue
                keys = domains_of(bit)
                if any(key[1] == source_domain for key in keys if key[0] in ("clock", "memory")):
                    return True
                driver = design.driver.get(bit)
                if driver and is_sync(driver[0]):
                    stage = driver[0]
                    break
            else:
                return False
        return False

    def qualifier(cell, domain, source_domain):
        """Nearest synchronizer of source_domain that enables this capture."""
        frontier = deque((design.net_of(cell, p), 0, 0) for p in ("CE", "DI", "M", "LSR"))
        seen = set()
        while frontier and len(seen) < QUALIFY_VISIT_LIMIT:
            bit, levels, stages = frontier.popleft()
            if bit is None or (bit, stages) in seen:
                continue
            seen.add((bit, stages))
            driver = design.driver.get(bit)
            if driver is None:
                continue
            source, port = driver
            if design.cells[source]["type"] == "TRELLIS_FF":
                if clocks.of_net(design.net_of(source, "CLK")) != domain:
                    continue
                if is_sync(source) and synchronizes(source, source_domain):
                    return source
                if stages < QUALIFY_REGISTER_STAGES:
                    for pin in ("CE", "DI", "M"):
                        frontier.append((design.net_of(source, pin), 0, stages + 1))
            elif source in comb and levels < QUALIFY_LUT_LEVELS:
                for arc_in, arc_out in comb[source]:
                    if arc_out == port:
                        frontier.append((design.net_of(source, arc_in), levels + 1, stages))
        return None

    def launch_points(bit, limit=64):
        points, stack, seen = set(), [bit], set()
        while stack and len(points) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None:
                continue
            if driver in launch:
                points.add(driver[0])
            if driver[0] in comb:
                for arc_in, arc_out in comb[driver[0]]:
                    if arc_out == driver[1]:
                        stack.append(design.net_of(driver[0], arc_in))
        return points

    def instance_of(cell):
        base = re.sub(r"(\.\d+)+$", "", re.split(r"_TRELLIS_FF|\$", cell)[0])
        return base.rsplit(".", 1)[0] if "." in base else "(top)"

    rows = {}
    for (cell, port), target in capture.items():
        reset_pin = isinstance(target, tuple) and target[0] == "reset"
        domain = target[1] if reset_pin else target
        if domain is None:
            continue
        bit = design.net_of(cell, port)
        if bit is None:
            continue
        for key, (delay, levels, origin) in domains_of(bit).items():
            kind, source_domain = key
            if kind in ("clock", "memory") and source_domain == domain:
                continue
            if kind == "pin" and cell in io_register:
                continue
            total = delay + wire_delay(bit, (cell, port), strict=True)
            sync_target = is_sync(cell) or RESET_SYNC_FILE in design.source_file(cell)
            period_to = clocks.period.get(domain)
            period_from = clocks.period.get(source_domain) if kind != "pin" else None
            qualified_by = None
            if reset_pin:
                if RESET_SYNC_FILE in design.source_file(cell):
                    method = "reset synchronizer"
                elif is_sync(cell):
                    method = "synchronizer reset"
                else:
                    method = "unsynchronized reset"
                bound = None
                group = instance_of(cell)
            elif sync_target and port in ("DI", "M"):
                # logic of a single signal cannot glitch, logic of several can
                method = "synchronizer"
                if levels > 0 and len(launch_points(bit)) > 1:
                    method = "synchronizer after logic"
                bound = None if period_from is None else min(period_from, period_to)
                group = instance_of(cell)
            elif kind == "pin":
                method = "unsynchronized input"
                bound = None
                group = instance_of(cell)
            else:
                qualified_by = qualifier(cell, domain, source_domain)
                if qualified_by is None:
                    method = "unsynchronized"
                elif kind == "memory":
                    method = "FIFO storage"
                else:
                    method = "held data"
                bound = None if period_to is None else 2.0 * period_to
                # memory cells keep their RTL names, flip-flops are often
                # named after a net that they drive, so the row takes the
                # memory or the synchronizer as its instance
                if kind == "memory":
                    group = instance_of(origin)
                else:
                    group = instance_of(qualified_by) if qualified_by else instance_of(cell)
            ok = method in ("synchronizer", "reset synchronizer", "synchronizer reset", "FIFO storage", "held data")
            if bound is not None and total > bound:
                ok = False
            where = design.location(cell)
            row_key = (source_domain, domain, method, group, where)
            row = rows.setdefault(row_key, {
                "from": source_domain, "to": domain, "method": method, "instance": group, "register": where,
                "bits": 0, "delay": 0.0, "bound": bound, "ok": True, "worst": "", "via": set()})
            row["bits"] += 1
            if total >= row["delay"]:
                row["delay"] = total
                row["worst"] = "%s -> %s.%s" % (origin, cell, port)
            if qualified_by:
                row["via"].add(instance_of(qualified_by))
            row["ok"] = row["ok"] and ok

    # the list names each crossing and its row of the crossing table, which
    # gives the bound in place of the method's own
    if entries is not None:
        for row in rows.values():
            fields = (row["from"], row["to"], row["method"], row["instance"], row["register"])
            entry = next((e for e in entries if all(p.fullmatch(f) for p, f in zip(e["patterns"], fields))), None)
            if entry is None:
                row["ok"] = False
                row["note"] = "not listed"
                continue
            entry["found"] += 1
            row["signals"] = entry["signals"]
            bounds = spec[entry["signals"]]
            if row["method"] == "synchronizer":
                row["bound"] = bounds.get("skew")
            elif row["method"] in ("held data", "FIFO storage"):
                row["bound"] = bounds.get("data")
                if row["bound"] is None:
                    row["ok"] = False
                    row["note"] = "no data bound in the crossing table"
            else:
                row["bound"] = None
            if row["method"] in ("synchronizer", "reset synchronizer", "synchronizer reset", "FIFO storage",
                                 "held data"):
                row["ok"] = row.get("note") is None and (row["bound"] is None or row["delay"] <= row["bound"])
        for entry in entries:
            if entry["found"] < entry["rows"]:
                rows[("missing", entry["line"])] = {
                    "from": entry["from"], "to": entry["to"], "method": entry["method"],
                    "instance": entry["instance"], "register": entry["register"], "bits": 0, "delay": 0.0,
                    "bound": None, "ok": False, "worst": "", "via": set(), "signals": entry["signals"],
                    "note": "not found: %d of %d rows (list line %d)" % (entry["found"], entry["rows"],
                                                                        entry["line"])}

    table = sorted(rows.values(), key=lambda r: (r["ok"], r["from"], r["to"], r["instance"], r["register"]))
    failed = [r for r in table if not r["ok"]]

    lines = ["| From | To | Method | Instance | Register | Bits | Routed ns | Bound ns | Result |",
             "|---|---|---|---|---|---|---|---|---|"]
    for row in table:
        bound = "%.1f" % row["bound"] if row["bound"] is not None else "none"
        result = "pass" if row["ok"] else "FAIL"
        if row.get("note"):
            result += " (%s)" % row["note"]
        lines.append("| %s | %s | %s | %s | %s | %d | %.2f | %s | %s |" % (
            row["from"], row["to"], row["method"], row["instance"], row["register"], row["bits"], row["delay"], bound,
            result))
    text = "\n".join(lines) + "\n"
    text += ("\nRouted delays are summed from the SDF that nextpnr wrote for this run. Its %d cross-domain critical "
             "paths, summed the same way, differ from nextpnr's report by at most %.3f ns.\n" % (checked, difference))
    if unknown:
        text += "\n" + "\n".join("note: " + u for u in unknown) + "\n"
    if unrouted:
        text += "\n%d crossing arcs have no delay in the SDF, first %s\n" % (len(unrouted), unrouted[0])
    if checked == 0 or difference > 0.05:
        failed.append(None)
        text += "\nthe SDF does not reproduce nextpnr's cross-domain paths\n"
    text += "\n%d crossings, %d failed\n" % (len(table), len(failed))
    print(text, end="")
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(text)
    if args.json_out:
        with open(args.json_out, "w") as handle:
            json.dump([dict(r, via=sorted(r["via"])) for r in table], handle, indent=1)
    if not table:
        fail("no crossing found, which a design with several clocks cannot have")
    return 1 if failed or unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
