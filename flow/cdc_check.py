#!/usr/bin/env python3
import argparse
import json
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_check as timing  # noqa: E402
from hold_check import CheckError, fail  # noqa: E402

CLASSES = ("sync", "bus", "reset", "qualified", "phase")
# value of the cdc_synchronizer attribute that rtl/common gives its stage nets
SYNCHRONIZER_KIND = {"sync": "bits", "bus": "bits", "reset": "reset"}
RULE_COLUMNS = ("Launch", "Capture", "Class", "Source", "Endpoint", "Qualifier", "Bound")
RAM_OUTPUTS = ("F", "F0", "F1")
RAM_TYPES = ("TRELLIS_RAMW", "DP16KD")
DATA_PORTS = ("DI", "M")
RAM_ADDRESS = ("A", "B", "C", "D")
# registers of the capture clock that a qualifier may pass before it enables a capture
GATE_DEPTH = 1


class Rule:
    def __init__(self, row, number, fields):
        self.row = row
        self.launch, self.capture, self.kind, self.source, self.endpoint, self.qualifier, bound = fields
        if self.kind not in CLASSES:
            fail(f"crossing table line {number}: unknown class {self.kind}")
        if bound == "none":
            if self.kind != "reset":
                fail(f"crossing table line {number}: only a reset rule may have no bound")
            self.bound = None
        else:
            try:
                self.bound = float(bound) * 1000
            except ValueError:
                fail(f"crossing table line {number}: unparsed bound {bound}")
        self.patterns = {key: glob(getattr(self, key)) for key in ("launch", "capture", "source", "endpoint")}
        self.used = 0

    def matches(self, launch, capture, source_names, endpoint_names):
        # a bare * also takes the cells that synthesis left without an RTL name
        return (self.patterns["launch"].fullmatch(launch) and self.patterns["capture"].fullmatch(capture)
                and (self.source == "*" or any(self.patterns["source"].fullmatch(name) for name in source_names))
                and (self.endpoint == "*" or any(self.patterns["endpoint"].fullmatch(name) for name in endpoint_names)))

    def label(self):
        return f"the {self.kind} rule in row {self.row}"


def glob(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def read_rules(path):
    """Rows of the crossing endpoint table, a simple table of the clock plan."""
    if not path.is_file():
        fail(f"{path} missing")
    lines = path.read_text().splitlines()
    start = None
    for number, line in enumerate(lines):
        if line.split() == list(RULE_COLUMNS) and number > 0 and re.fullmatch(r"[= ]+", lines[number - 1]):
            start = number - 1
            break
    if start is None:
        fail(f"{path}: no crossing endpoint table with the columns {', '.join(RULE_COLUMNS)}")
    spans = [match.span() for match in re.finditer(r"=+", lines[start])]
    if len(spans) != len(RULE_COLUMNS) or lines[start + 2] != lines[start]:
        fail(f"{path} line {start + 1}: crossing endpoint table is not a simple table of seven columns")

    rows = []
    number = start + 3
    while True:
        if number >= len(lines):
            fail(f"{path}: crossing endpoint table has no closing rule")
        line = lines[number]
        if line == lines[start]:
            break
        if not line.strip():
            fail(f"{path} line {number + 1}: blank line inside the crossing endpoint table")
        if any(line[left - 1:left].strip() for left, _ in spans[1:]):
            fail(f"{path} line {number + 1}: text outside the columns of the crossing endpoint table")
        cells = [line[left:spans[index + 1][0] if index + 1 < len(spans) else None].strip()
                 for index, (left, _) in enumerate(spans)]
        if cells[0]:
            rows.append((number + 1, cells))
        elif rows:
            rows[-1] = (rows[-1][0], [" ".join(filter(None, pair)) for pair in zip(rows[-1][1], cells)])
        else:
            fail(f"{path} line {number + 1}: continuation line without a row")
        number += 1
    if not rows:
        fail(f"{path}: crossing endpoint table is empty")
    return [Rule(row, line, [cell.replace("``", "").replace("\\", "") for cell in cells])
            for row, (line, cells) in enumerate(rows, 1)]


class Graph:
    def __init__(self, design, netlist, clocks):
        self.design, self.netlist, self.clocks = design, netlist, clocks
        self.launch = {}
        self.edges = defaultdict(list)
        self.back = defaultdict(list)
        self.arrival = defaultdict(dict)
        self.ram_sources = {}
        self.first_stages = {}
        self.synchronizers = None

    def build(self):
        design, clocks = self.design, self.clocks
        fan_in = defaultdict(int)

        def connect(source, sink, low, high, through_cell):
            self.edges[source].append((sink, low, high))
            self.back[sink].append((source, through_cell))
            fan_in[sink] += 1

        # cell arcs
        for cell, source, sink, low, high in design.arcs:
            kind = design.cell_type[cell]
            if kind == "DCCA":
                if (source, sink) != ("CLKI", "CLKO"):
                    fail(f"{cell}: unexpected clock buffer arc {source} to {sink}")
                clocks.buffer_arcs[cell] = (low, high)
            elif kind in ("IOLOGIC", "SIOLOGIC") and sink == "INDD":
                connect(design.pin(cell, "PADDI"), design.pin(cell, "INDD"), 0.0, 0.0, True)
            elif source in timing.CLOCK_PORTS[kind]:
                pin = design.pin(cell, sink)
                clock_pin = design.pin(cell, source)
                known = self.launch.get(pin)
                if known and known[0] != clock_pin:
                    fail(f"{cell}/{sink} is launched by two clock pins")
                self.launch[pin] = (clock_pin, min(low, known[1]) if known else low,
                                    max(high, known[2]) if known else high)
            else:
                connect(design.pin(cell, source), design.pin(cell, sink), low, high, True)

        # clock network and data nets
        for source, sink, low, high in design.nets:
            sink_cell, sink_port = design.pin_name[sink]
            kind = design.cell_type.get(sink_cell)
            if kind is None or design.pin_name[source][0] not in design.cell_type:
                fail(f"interconnect {design.label(source)} to {design.label(sink)} names a cell without a CELL entry")
            if kind == "TRELLIS_IO" and sink_port in ("IOLDO", "IOLTO"):
                continue
            if sink_port in timing.CLOCK_PORTS[kind]:
                if sink in clocks.feed:
                    fail(f"{sink_cell}/{sink_port} has two drivers")
                clocks.feed[sink] = (source, low, high)
            elif kind not in ("DCCA", "EHXPLLL"):
                connect(source, sink, low, high, False)

        # start points: registers, lut ram contents and pins
        for pin, (clock_pin, low, high) in self.launch.items():
            name = self.clock_of(clock_pin)
            self.arrival[pin][name] = (low, high)
        for cell, kind in design.cell_type.items():
            params = self.netlist.cells.get(cell, {}).get("parameters", {})
            if kind != "TRELLIS_COMB" or params.get("MODE") != "DPRAM":
                continue
            write_clock = design.pin_id.get((cell, "WCK"))
            if write_clock is None:
                fail(f"lut ram {cell} has no write clock in the SDF")
            # the write to read path has no arc, so the contents are a start
            # point of the write clock at the ram output
            name = self.clock_of(write_clock)
            for port in RAM_OUTPUTS:
                pin = design.pin_id.get((cell, port))
                if pin is not None and pin in self.edges:
                    self.arrival[pin][name] = (0.0, 0.0)
                    self.ram_sources[pin] = name
        for pin in list(self.edges):
            if fan_in.get(pin) or pin in self.arrival:
                continue
            cell, port = design.pin_name[pin]
            kind = design.cell_type[cell]
            if kind == "TRELLIS_IO" and port == "O":
                self.arrival[pin]["pin " + (self.netlist.pad_port(cell) or cell)] = (0.0, 0.0)
            elif kind == "EHXPLLL" and port == "LOCK":
                self.arrival[pin]["pll lock"] = (0.0, 0.0)
            elif not ((kind == "TRELLIS_COMB" and port in RAM_OUTPUTS) or kind == "TRELLIS_RAMW"):
                fail(f"{cell}/{port} ({kind}) drives logic but has no timing arc into it")

        # earliest and latest arrival by launch clock, in topological order
        pending = dict(fan_in)
        ready = [pin for pin in self.edges if not pending.get(pin)]
        while ready:
            pin = ready.pop()
            here = self.arrival.get(pin, {})
            for sink, low, high in self.edges[pin]:
                there = self.arrival[sink]
                for clock, (early, late) in here.items():
                    known = there.get(clock)
                    there[clock] = (early + low, late + high) if known is None else \
                        (min(known[0], early + low), max(known[1], late + high))
                pending[sink] -= 1
                if pending[sink] == 0:
                    ready.append(sink)
        stuck = [pin for pin, count in pending.items() if count > 0]
        if stuck:
            fail(f"combinational loop through {design.label(stuck[0])}")

    def clock_of(self, clock_pin):
        root, _ = self.clocks.trace(clock_pin)
        return self.clocks.name(root)

    def sources(self, pin, capture):
        """Start points of other clocks in the fan-in cone of an endpoint."""
        found = set()
        seen = {pin}
        stack = [pin]
        while stack:
            here = stack.pop()
            if here != pin and here in self.launch:
                clock = self.clock_of(self.launch[here][0])
                if clock != capture:
                    found.add((here, clock))
                continue
            if here in self.ram_sources and self.ram_sources[here] != capture:
                found.add((here, self.ram_sources[here]))
            for previous, _ in self.back.get(here, ()):
                if previous not in seen and any(not clock.startswith(("pin ", "pll "))
                                                and clock != capture for clock in self.arrival.get(previous, {})):
                    seen.add(previous)
                    stack.append(previous)
        return found

    def width(self, instance, capture):
        """First-stage bits of a synchronizer instance."""
        return sum(1 for other, clock in self.first_stages.items()
                   if clock == capture and self.synchronizers.instance.get(other) == instance)

    def gate(self, cell, capture, outputs, ram=False):
        """Registers passed before a qualifier output reaches the clock enable
        or the data input of a capture, None when it never does. For a RAM the
        search starts at its read address, and the registers that hold the
        address take the place of the capture."""
        design = self.design
        ports = RAM_ADDRESS if ram else ("CE", "WRE") + DATA_PORTS
        start = [design.pin_id[(cell, port)] for port in ports if (cell, port) in design.pin_id]
        frontier = [(pin, -1 if ram else 0) for pin in start]
        seen = set(start)
        while frontier:
            pin, depth = frontier.pop(0)
            if pin in outputs:
                return depth
            if pin in self.launch:
                register = design.pin_name[pin][0]
                if depth >= GATE_DEPTH or self.clock_of(self.launch[pin][0]) != capture:
                    continue
                for port in ("CE",) + DATA_PORTS:
                    inner = design.pin_id.get((register, port))
                    if inner is not None and inner not in seen:
                        seen.add(inner)
                        frontier.append((inner, depth + 1))
                continue
            for previous, _ in self.back.get(pin, ()):
                if previous not in seen:
                    seen.add(previous)
                    frontier.append((previous, depth))
        return None

    def direct(self, pin):
        """True when a register output drives the pin through routing alone."""
        drivers = self.back.get(pin, [])
        return len(drivers) == 1 and not drivers[0][1] and drivers[0][0] in self.launch


class Synchronizers:
    """Stages of rtl/common synchronizers, found by the cdc_synchronizer
    attribute of their nets, and the RTL instance of each."""

    def __init__(self, design, netlist, routed, graph):
        self.kind, self.instance = {}, {}
        attributes = defaultdict(dict)
        for net in next(iter(routed["modules"].values())).get("netnames", {}).values():
            for bit in net.get("bits", []):
                attributes[bit].update(net.get("attributes", {}))
        for cell, kind in design.cell_type.items():
            if kind != "TRELLIS_FF":
                continue
            bits = netlist.cells.get(cell, {}).get("connections", {}).get("Q", [])
            marks = [attributes[bit] for bit in bits if "cdc_synchronizer" in attributes[bit]]
            if not marks:
                continue
            self.kind[cell] = marks[0]["cdc_synchronizer"]
            # a stage net keeps its own hdlname unless an alias outside the
            # synchronizer took it, which can happen on the last stage only
            words = str(marks[0].get("hdlname", "")).split()
            if len(words) > 1 and words[-1] in ("stage", "chain"):
                self.instance[cell] = ".".join(words[:-1])
        # a last stage whose net was renamed after an alias outside the
        # synchronizer carries no attribute, so it is taken as the flop that a
        # marked stage drives directly, on the same clock and from the same
        # source line
        def clock_and_source(cell):
            entry = netlist.cells.get(cell, {})
            return (tuple(entry.get("connections", {}).get("CLK", [])),
                    entry.get("attributes", {}).get("src", ""))

        growing = True
        while growing:
            growing = False
            for cell, kind in design.cell_type.items():
                if kind != "TRELLIS_FF" or cell in self.kind:
                    continue
                for port in DATA_PORTS:
                    pin = design.pin_id.get((cell, port))
                    drivers = [source for source, through in graph.back.get(pin, ()) if not through]
                    if len(drivers) != 1:
                        continue
                    driver = design.pin_name[drivers[0]][0]
                    if driver in self.kind and clock_and_source(driver) == clock_and_source(cell):
                        self.kind[cell] = self.kind[driver]
                        growing = True
                        break

        self.previous = {}
        for cell in self.kind:
            for port in DATA_PORTS:
                pin = design.pin_id.get((cell, port))
                drivers = [source for source, through in graph.back.get(pin, ()) if not through]
                if len(drivers) == 1 and design.pin_name[drivers[0]][0] in self.kind:
                    self.previous[cell] = design.pin_name[drivers[0]][0]
        for _ in range(len(self.kind)):
            moved = False
            for cell, previous in self.previous.items():
                if cell not in self.instance and previous in self.instance:
                    self.instance[cell] = self.instance[previous]
                    moved = True
            if not moved:
                break
        missing = sorted(cell for cell in self.kind if cell not in self.instance)
        if missing:
            fail(f"synchronizer stage {missing[0]} has no hdlname and no stage before it")
        self.next = defaultdict(set)
        for cell, previous in self.previous.items():
            if self.instance[cell] == self.instance[previous]:
                self.next[previous].add(cell)

    def first(self, cell):
        previous = self.previous.get(cell)
        return cell in self.kind and (previous is None or self.instance[previous] != self.instance[cell])

    def last_outputs(self, design, pattern):
        """Q pins of the last stage of every instance that the pattern names."""
        return {design.pin_id[(cell, "Q")] for cell, instance in self.instance.items()
                if pattern.fullmatch(instance) and not self.next.get(cell) and (cell, "Q") in design.pin_id}


def names_of(netlist, synchronizers, cell):
    """RTL files of a cell's src attribute, its synchronizer instance, and
    for a RAM the RTL path of its memory, which is the only name yosys keeps
    for it (the src of a RAM cell names the yosys library)."""
    names = [name for name in source_files(netlist, cell)]
    if cell in synchronizers.instance:
        names.append(synchronizers.instance[cell])
    kind = netlist.cells.get(cell, {}).get("type")
    mode = netlist.cells.get(cell, {}).get("parameters", {}).get("MODE")
    if kind in RAM_TYPES or (kind == "TRELLIS_COMB" and mode == "DPRAM"):
        names.append(re.sub(r"(\.\d+)*(\$.*)?$", "", cell))
    if kind in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
        port = netlist.pad_port(pads_of(netlist).get(cell, cell))
        if port:
            names.append(port)
    return names


PADS = {}


def pads_of(netlist):
    """The TRELLIS_IO beside each I/O logic cell, by the nets they share."""
    if id(netlist) not in PADS:
        buffers = {}
        for name, cell in netlist.cells.items():
            if cell.get("type") == "TRELLIS_IO":
                for bits in cell.get("connections", {}).values():
                    for bit in bits:
                        buffers[bit] = name
        pads = {}
        for name, cell in netlist.cells.items():
            if cell.get("type") in ("IOLOGIC", "SIOLOGIC"):
                for port in ("PADDI", "IOLDO", "IOLTO"):
                    for bit in cell.get("connections", {}).get(port, []):
                        if bit in buffers:
                            pads[name] = buffers[bit]
        PADS[id(netlist)] = pads
    return PADS[id(netlist)]


def source_files(netlist, cell):
    entries = netlist.cells.get(cell, {}).get("attributes", {}).get("src", "").split("|")
    return [entry.split(":")[0] for entry in entries if entry and not entry.startswith("/")]


def analyse(run, lpf, rules_path):
    sdf_path, routed_path = run / "paita_top.sdf", run / "routed.json"
    for path in (sdf_path, routed_path, lpf):
        if not path.is_file():
            fail(f"{path} missing")
    rules = read_rules(rules_path)
    design = timing.read_sdf(sdf_path)
    try:
        routed = json.loads(routed_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {routed_path}: {error}")
    netlist = timing.Netlist(routed)
    for cell, kind in design.cell_type.items():
        if cell and netlist.cells.get(cell, {}).get("type") != kind:
            fail(f"{cell} is {kind} in the SDF but {netlist.cells.get(cell, {}).get('type')} in routed.json, "
                 "so the files come from different runs")
    clocks = timing.Clocks(design, netlist, timing.read_frequencies(lpf))
    graph = Graph(design, netlist, clocks)
    graph.build()
    synchronizers = Synchronizers(design, netlist, routed, graph)
    graph.synchronizers = synchronizers
    if not synchronizers.kind:
        fail("no net carries the cdc_synchronizer attribute, so no synchronizer can be recognised")

    # synchronizer instances by clock, for the qualifier column
    clock_of_instance = defaultdict(set)
    for cell, instance in synchronizers.instance.items():
        clock_pin = design.pin_id.get((cell, "CLK"))
        if clock_pin is not None and clock_pin in clocks.feed:
            clock_of_instance[instance].add(graph.clock_of(clock_pin))

    def period(name):
        for root in {root for root, _ in clocks.memo.values()}:
            if clocks.name(root) == name:
                return clocks.period(root)
        return None

    def pll(name):
        for root in {root for root, _ in clocks.memo.values()}:
            if clocks.name(root) == name and design.cell_type.get(root[0]) == "EHXPLLL":
                return root[0]
        return None

    # register inputs reached from another clock
    endpoints = []
    for (cell, data, clock, edge), setup in design.setups.items():
        pin = design.pin(cell, data)
        capture = graph.clock_of(design.pin(cell, clock))
        foreign = {name: value for name, value in graph.arrival.get(pin, {}).items()
                   if name != capture and not name.startswith(("pin ", "pll "))}
        if not foreign:
            continue
        mode = netlist.cells.get(cell, {}).get("parameters", {}).get("SRMODE", "")
        reset = design.cell_type[cell] == "TRELLIS_FF" and data == "LSR" and str(mode).strip() == "ASYNC"
        endpoints.append((cell, data, edge, capture, foreign, setup, reset))

    # block rams written on one clock and read on another
    rams = []
    for cell, kind in design.cell_type.items():
        if kind != "DP16KD":
            continue
        ports = {}
        for side in ("A", "B"):
            clock_pin = design.pin_id.get((cell, f"CLK{side}"))
            if clock_pin is not None and clock_pin in clocks.feed:
                ports[side] = graph.clock_of(clock_pin)
        if len(set(ports.values())) > 1:
            writes = [side for side in ports if any(key[0] == cell and key[1] in (f"WE{side}", f"DI{side}0")
                                                    for key in design.setups)]
            if len(writes) != 1:
                fail(f"block ram {cell} has two clocks but no single write port")
            reads = [side for side in ports if side not in writes]
            rams.append((cell, ports[writes[0]], ports[reads[0]]))

    for cell, data, edge, capture, foreign, setup, reset in endpoints:
        if not reset and synchronizers.kind.get(cell) == "bits" and synchronizers.first(cell):
            graph.first_stages[cell] = capture

    context = {"graph": graph, "netlist": netlist, "synchronizers": synchronizers,
               "clock_of_instance": clock_of_instance, "period": period, "pll": pll, "design": design,
               "gates": {}, "outputs": {}}
    results = []
    for cell, data, edge, capture, foreign, setup, reset in endpoints:
        pin = design.pin(cell, data)
        endpoint_names = names_of(netlist, synchronizers, cell)
        sources = graph.sources(pin, capture)
        launches = {clock for _, clock in sources}
        if launches != set(foreign):
            fail(f"{cell}/{data}: the cone search found clocks {sorted(launches)} but the arrival has {sorted(foreign)}")
        for source, launch in sorted(sources, key=lambda item: design.label(item[0])):
            source_cell = design.pin_name[source][0]
            source_names = names_of(netlist, synchronizers, source_cell)
            early, late = foreign[launch]
            delay = late + setup
            rule, reason, depth = classify(rules, context, cell, pin, reset, launch, capture,
                                           source_names, endpoint_names, source_cell)
            results.append({"endpoint": f"{cell}/{data}", "cell": cell, "launch": launch, "capture": capture,
                            "source": design.label(source), "delay": delay, "early": early, "rule": rule,
                            "reason": reason, "depth": depth})
    for cell, launch, capture in rams:
        names = names_of(netlist, synchronizers, cell)
        rule, reason, depth = classify(rules, context, cell, None, False, launch, capture, names, names, None)
        results.append({"endpoint": f"{cell}/array", "cell": cell, "launch": launch, "capture": capture,
                        "source": f"{cell} contents", "delay": None, "early": None, "rule": rule,
                        "reason": reason, "depth": depth})
    return {"design": design, "results": results, "rules": rules, "period": period, "rams": len(rams),
            "synchronizers": synchronizers}


def classify(rules, context, cell, pin, reset, launch, capture, source_names, endpoint_names, source_cell):
    """The first rule that names the crossing and holds, or why the first
    that names it fails, with the registers passed by the qualifier."""
    graph, synchronizers = context["graph"], context["synchronizers"]
    first = None
    for rule in rules:
        if not rule.matches(launch, capture, source_names, endpoint_names):
            continue
        reason, depth = None, None
        if rule.kind in SYNCHRONIZER_KIND:
            if (rule.kind == "reset") != reset or synchronizers.kind.get(cell) != SYNCHRONIZER_KIND[rule.kind]:
                continue
            if rule.kind != "reset" and not synchronizers.first(cell):
                reason = "a synchronizer stage after the first is reached from another clock"
            elif rule.kind != "reset" and not graph.direct(pin):
                reason = "logic between the source register and the synchronizer"
            elif rule.kind == "sync" and rule.endpoint == "*" and \
                    graph.width(synchronizers.instance[cell], capture) > 1:
                reason = "a synchronizer of several bits needs a rule that names it"
        elif rule.kind == "qualified" and rule.qualifier != "-":
            pattern = glob(rule.qualifier)
            clocks = set().union(*[found for instance, found in context["clock_of_instance"].items()
                                   if pattern.fullmatch(instance)] or [set()])
            if capture in clocks and pin is not None:
                # the consumers of a lut ram take its output on every clock and
                # keep a valid flag of their own, so the read address is traced
                ram = any(context["design"].pin_id.get((source_cell, port)) in graph.ram_sources for port in RAM_OUTPUTS)
                target = source_cell if ram else cell
                key = (target, rule.qualifier)
                if key not in context["gates"]:
                    if rule.qualifier not in context["outputs"]:
                        context["outputs"][rule.qualifier] = synchronizers.last_outputs(context["design"], pattern)
                    context["gates"][key] = graph.gate(target, capture, context["outputs"][rule.qualifier], ram)
                depth = context["gates"][key]
                if depth is None and ram:
                    reason = f"read address of {target} not moved under {rule.qualifier}"
                elif depth is None:
                    reason = f"not enabled by {rule.qualifier}, whose last stage reaches neither the clock " \
                             "enable nor the data input"
            elif launch not in clocks and capture not in clocks:
                reason = f"no synchronizer {rule.qualifier} on {launch} or {capture}"
        elif rule.kind == "phase":
            period, pll = context["period"], context["pll"]
            if pll(launch) is None or pll(launch) != pll(capture):
                reason = "phase rule between clocks that are not outputs of one PLL"
            elif period(launch) is None or period(launch) != period(capture):
                reason = "phase rule between clocks of different periods"
        if reason is None:
            rule.used += 1
            return rule, None, depth
        first = first or (rule, reason, depth)
    return first or (None, "no crossing rule names this endpoint and source", None)


def report(analysis, arguments):
    results, rules, period = analysis["results"], analysis["rules"], analysis["period"]
    if not results:
        fail("no crossing endpoint found, so the clocks cannot have been traced")
    out = [f"crossing analysis of {arguments.run}",
           f"{len({r['endpoint'] for r in results})} crossing endpoints, {len(results)} source and endpoint pairs, "
           f"{analysis['rams']} dual-clock block rams, {len(rules)} crossing rules from {arguments.rules}", ""]

    failures = []
    pairs = defaultdict(list)
    for result in results:
        pairs[(result["launch"], result["capture"])].append(result)
        rule = result["rule"]
        if rule is None or result["reason"]:
            result["verdict"] = "unrecognised"
            failures.append(result)
        elif rule.bound is not None and result["delay"] is not None and result["delay"] > rule.bound:
            result["verdict"] = "over bound"
            failures.append(result)
        else:
            result["verdict"] = "met"

    # synchronized buses, the skew between bits of one synchronizer
    buses = defaultdict(list)
    for result in results:
        if result["rule"] is not None and result["rule"].kind == "bus" and result["delay"] is not None:
            instance = analysis["synchronizers"].instance.get(result["cell"], result["cell"])
            buses[(result["launch"], result["capture"], instance)].append(result)
    skews = {}
    for (launch, capture, instance), members in buses.items():
        skew = max(m["delay"] for m in members) - min(m["early"] for m in members)
        limit = period(capture)
        skews[(launch, capture, instance)] = (skew, limit, len(members))
        if limit is None or skew > float(limit):
            failures.append({"endpoint": instance, "launch": launch, "capture": capture, "source": "bus",
                             "delay": skew, "rule": members[0]["rule"], "verdict": "skew over bound",
                             "reason": None})

    out.append(f"{'launch -> capture':40} {'class':12} {'endpoints':>9} {'worst ns':>8} {'bound ns':>8} "
               f"{'failing':>7}  worst endpoint")
    for (launch, capture), members in sorted(pairs.items()):
        by_class = defaultdict(list)
        for result in members:
            kind = "unrecognised" if result["rule"] is None or result["reason"] else result["rule"].kind
            by_class[kind].append(result)
        for kind in CLASSES + ("unrecognised",):
            if kind not in by_class:
                continue
            group = by_class[kind]
            timed = [r for r in group if r["delay"] is not None]
            worst = max(timed, key=lambda r: r["delay"] - (r["rule"].bound if r["rule"] and r["rule"].bound
                                                            is not None else 0)) if timed else None
            bound = worst["rule"].bound if worst and worst["rule"] else None
            shown_bound = "-" if bound is None else f"{bound / 1000:.3f}"
            shown_worst = "-" if worst is None else f"{worst['delay'] / 1000:.3f}"
            failing = len({r["endpoint"] for r in group if r["verdict"] != "met"})
            endpoints = len({r["endpoint"] for r in group})
            name = worst["endpoint"] if worst else group[0]["endpoint"]
            out.append(f"{launch + ' -> ' + capture:40} {kind:12} {endpoints:9d} {shown_worst:>8} "
                       f"{shown_bound:>8} {failing:7d}  {name}")
    out.append("")

    if skews:
        out.append(f"{'synchronized bus':60} {'bits':>4} {'skew ns':>7} {'bound ns':>8}")
        for (launch, capture, instance), (skew, limit, count) in sorted(skews.items()):
            shown = "none" if limit is None else f"{float(limit) / 1000:.3f}"
            out.append(f"{instance[:60]:60} {count:4d} {skew / 1000:7.3f} {shown:>8}")
        out.append("")

    qualified = [r for r in results if r["rule"] is not None and r["rule"].kind == "qualified"
                 and r["rule"].qualifier != "-" and not r["reason"]]
    if qualified:
        gated = defaultdict(set)
        for result in qualified:
            gated[result["depth"]].add(result["endpoint"])
        shown = ", ".join(f"{len(ends)} directly" if depth == 0 else f"{len(ends)} through {depth} register"
                          + ("s" if depth > 1 else "")
                          for depth, ends in sorted(gated.items(), key=lambda item: (item[0] is None, item[0] or 0))
                          if depth is not None)
        untraced = len(gated.get(None, ()))
        out.append(f"qualified endpoints enabled by the last stage of their qualifier: {shown or 'none'}; "
                   f"{untraced} not traced, because the qualifier is on the launch clock or the endpoint is a "
                   "block ram")
        out.append("")

    ram_lines = [r for r in results if r["delay"] is None]
    for result in ram_lines:
        out.append(f"block ram {result['endpoint']}: written on {result['launch']}, read on {result['capture']}, "
                   "no routed path (the write to read path has no arc)")
    unused = [rule for rule in rules if not rule.used]
    for rule in unused:
        out.append(f"note: {rule.label()} matched no crossing")
    if ram_lines or unused:
        out.append("")

    for result in failures:
        rule = result["rule"]
        delay = "" if result["delay"] is None else f", {result['delay'] / 1000:.3f} ns"
        if result["verdict"] == "unrecognised":
            where = f" under {rule.label()}" if rule else ""
            out.append(f"UNRECOGNISED {result['launch']} -> {result['capture']}: {result['endpoint']} "
                       f"from {result['source']}{delay}{where}: {result['reason']}")
        elif result["verdict"] == "skew over bound":
            out.append(f"OVER BOUND {result['launch']} -> {result['capture']}: bus {result['endpoint']} "
                       f"skew {result['delay'] / 1000:.3f} ns against one {result['capture']} period")
        else:
            out.append(f"OVER BOUND {result['launch']} -> {result['capture']}: {result['endpoint']} "
                       f"from {result['source']}{delay} against {rule.bound / 1000:.3f} ns of {rule.label()}")
    if failures:
        out.append("")

    print("\n".join(out))
    endpoints = len({r["endpoint"] for r in results})
    if failures:
        unrecognised = len({r["endpoint"] for r in failures if r["verdict"] == "unrecognised"})
        over = len({r["endpoint"] for r in failures if r["verdict"] != "unrecognised"})
        print(f"cdc: MISSED, {unrecognised} unrecognised and {over} over their bound, of {endpoints} endpoints")
        return 1
    print(f"cdc: met, {endpoints} crossing endpoints in {len(pairs)} clock pairs, all recognised and within their bounds")
    return 0


def main():
    parser = argparse.ArgumentParser(description="clock crossing check of a routed nextpnr run")
    parser.add_argument("run", type=Path, help="run folder with paita_top.sdf and routed.json")
    parser.add_argument("--lpf", type=Path, default=Path("constraints/paita.lpf"),
                        help="constraints with the FREQUENCY of every pin clock")
    parser.add_argument("--rules", type=Path, default=Path("doc/clocks.rst"),
                        help="clock plan with the crossing endpoint table")
    arguments = parser.parse_args()
    try:
        sys.exit(report(analyse(arguments.run, arguments.lpf, arguments.rules), arguments))
    except CheckError as error:
        print(f"cdc_check: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        # a crash must not read as a miss (exit 1)
        traceback.print_exc()
        sys.exit(2)


if __name__ == "__main__":
    main()
