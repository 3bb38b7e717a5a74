#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from fractions import Fraction
from math import gcd
from pathlib import Path


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# cell types of a routed ECP5 netlist and the ports that take a clock
CLOCK_PORTS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_RAMW": set(),
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
    "TRELLIS_IO": set(),
    "DCCA": {"CLKI"},
    "EHXPLLL": {"CLKI", "CLKFB"},
}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
EDGE_PARAMETER = {"TRELLIS_FF": {"CLK": "CLKMUX"}, "DP16KD": {"CLKA": "CLKAMUX", "CLKB": "CLKBMUX"}}
TIMESCALES = {"1ps": 1, "10ps": 10, "100ps": 100, "1ns": 1000, "10ns": 10000, "100ns": 100000}
FREQUENCY_UNITS = {"HZ": 1, "KHZ": 10 ** 3, "MHZ": 10 ** 6}

# pin groups, and the allowances of the SRAM budget in doc/clocks.rst that
# routing can use up (ps)
INTERFACES = (("lane", "lane_"), ("sram_a", "sram_a_"), ("sram_b", "sram_b_"), ("quad-SPI", "qspi_"))
SRAM_REGISTER_SKEW = 150
SRAM_CAPTURE_UNCERTAINTY = 250

# lane and quad-spi budgets of doc/clocks.rst (ps, minimum and maximum). the
# buffer and register figures are speed grade 8 values of the Trellis timing
# database, every other figure is assumed there.
LVDS_INPUT = 437
LVCMOS25_INPUT = (826, 876)
LVCMOS25_OUTPUT = (1736, 1766)
LVCMOS25_ENABLE = (1747, 1940)
IDDR_SETUP, IDDR_HOLD = 305, 197
DELAY_TAP = (22, 28)
PRIMARY_NETWORK = (700, 1050)
HEAD_SKEW, HEAD_DUTY, BOARD_LANE_SKEW, RECEIVER_SKEW = 200, 100, 50, 50
SCK_DUTY = Fraction(45, 100)
HOST_OUTPUT = (0, 4000)
HOST_SETUP, HOST_HOLD = 2000, 1000
HOST_FLIGHT = (200, 600)

# Registers in the I/O cells, speed grade 8 figures of the Trellis timing
# database (IOLOGIC modes IREG, OREG and TSREG), which has none of its own for
# the SIOLOGIC of the top and bottom sides. nextpnr writes 0.5 ns clock to
# output, 0.1 ns setup and zero hold for every IOLOGIC, so these replace them.
# Each check is (input, side, setup, hold), and the side names the clock mux
# that sets its edge.
IO_INPUT_REGISTER = 364
IO_OUTPUT_REGISTER = 1018
IO_TRISTATE_REGISTER = 763
IO_REGISTER_CHECKS = (("PADDI", "CLKIMUX", 317, 258), ("TXDATA0", "CLKOMUX", 113, 0),
                      ("TSDATA0", "CLKOMUX", 155, 0), ("LSR", "CLKIMUX", 81, 0), ("LSR", "CLKOMUX", 92, 0),
                      ("CE", "CLKIMUX", 0, 62), ("CE", "CLKOMUX", 0, 59))
IO_REGISTER_USED = {"CLKIMUX": "INFF", "CLKOMUX": ("IOLDO", "IOLTO")}

# Skew between two register clock pins of one primary clock, which the SDF
# gives as zero. Assumed, the spread of the primary network insertion of the
# budgets (0.70 to 1.05 ns), for want of a device figure. Every register path
# must meet hold by this much.
CLOCK_SKEW = 350

# pin paths that are crossings of the clock plan, not pin budgets
ASYNCHRONOUS_INPUTS = {("qspi_cs_n", "ref_clk")}

TRIPLE = re.compile(r"\((-?\d+(?:\.\d*)?)(?::(-?\d*(?:\.\d*)?):(-?\d+(?:\.\d*)?))?\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) (\([^()]*\)) (\([^()]*\))\)$")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) (\([^()]*\)) (\([^()]*\))\)$")
SETUPHOLD = re.compile(
    r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) (\([^()]*\)) (\([^()]*\))\)$")
HEADER = re.compile(r"\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE)(?: (.*))?\)$")
BLOCKS = {"(DELAYFILE": None, "(CELL": "DELAYFILE", "(DELAY": "CELL", "(ABSOLUTE": "DELAY",
          "(TIMINGCHECK": "CELL"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text, line_number):
    cut = text.rfind("/")
    if cut <= 0:
        fail(f"SDF line {line_number}: cannot split {text} into cell and port")
    return unescape(text[:cut]), unescape(text[cut + 1:])


def delay(text, scale, line_number):
    match = TRIPLE.fullmatch(text)
    if not match:
        fail(f"SDF line {line_number}: unparsed delay value {text}")
    low, _, high = match.groups()
    return float(low) * scale, float(high if high is not None else low) * scale


class Design:
    def __init__(self):
        self.cell_type = {}
        self.pin_id = {}
        self.pin_name = []
        self.nets = []
        self.arcs = []
        self.checks = {}
        self.setups = {}
        self.scale = None

    def pin(self, cell, port):
        key = (cell, port)
        number = self.pin_id.get(key)
        if number is None:
            number = self.pin_id[key] = len(self.pin_name)
            self.pin_name.append(key)
        return number

    def label(self, pin):
        return "/".join(self.pin_name[pin])


def read_sdf(path):
    design = Design()
    stack = []
    cell = None
    with open(path) as handle:
        for line_number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line == ")":
                if not stack:
                    fail(f"SDF line {line_number}: unbalanced parenthesis")
                if stack.pop() == "CELL":
                    cell = None
                continue
            if line in BLOCKS:
                if (stack[-1] if stack else None) != BLOCKS[line]:
                    fail(f"SDF line {line_number}: {line[1:]} out of place")
                stack.append(line[1:])
                continue
            top = stack[-1] if stack else None

            if top == "DELAYFILE":
                match = HEADER.match(line)
                if not match:
                    fail(f"SDF line {line_number}: unparsed construct {line[:60]}")
                keyword, value = match.group(1), (match.group(2) or "").strip()
                if keyword == "TIMESCALE":
                    if value.replace(" ", "") not in TIMESCALES:
                        fail(f"SDF line {line_number}: unsupported timescale {value}")
                    design.scale = TIMESCALES[value.replace(" ", "")]
                elif keyword == "DIVIDER" and value != "/":
                    fail(f"SDF line {line_number}: hierarchy divider {value} is not /")
                continue

            if top == "CELL":
                match = re.fullmatch(r'\(CELLTYPE "([^"]*)"\)', line)
                if match:
                    cell = [match.group(1), None]
                    continue
                match = re.fullmatch(r"\(INSTANCE ?(.*)\)", line)
                if not match or cell is None:
                    fail(f"SDF line {line_number}: unparsed construct {line[:60]}")
                cell[1] = unescape(match.group(1))
                if cell[0] not in CLOCK_PORTS and cell[1] != "":
                    fail(f"SDF line {line_number}: unknown cell type {cell[0]} ({cell[1]})")
                if cell[1] in design.cell_type:
                    fail(f"SDF line {line_number}: instance {cell[1]} appears twice")
                design.cell_type[cell[1]] = cell[0]
                continue

            if design.scale is None:
                fail(f"SDF line {line_number}: delay before any TIMESCALE")
            if top == "ABSOLUTE" and line.startswith("(INTERCONNECT "):
                match = INTERCONNECT.match(line)
                if not match:
                    fail(f"SDF line {line_number}: unparsed construct {line[:60]}")
                source, sink, rise, fall = match.groups()
                rise, fall = delay(rise, design.scale, line_number), delay(fall, design.scale, line_number)
                design.nets.append((design.pin(*split_pin(source, line_number)),
                                    design.pin(*split_pin(sink, line_number)),
                                    min(rise[0], fall[0]), max(rise[1], fall[1])))
                continue
            if top == "ABSOLUTE" and line.startswith("(IOPATH "):
                match = IOPATH.match(line)
                if not match or cell is None or not cell[1]:
                    fail(f"SDF line {line_number}: unparsed construct {line[:60]}")
                source, sink, rise, fall = match.groups()
                rise, fall = delay(rise, design.scale, line_number), delay(fall, design.scale, line_number)
                design.arcs.append((cell[1], unescape(source), unescape(sink),
                                    min(rise[0], fall[0]), max(rise[1], fall[1])))
                continue
            if top == "TIMINGCHECK" and line.startswith("(SETUPHOLD "):
                match = SETUPHOLD.match(line)
                if not match or cell is None or not cell[1]:
                    fail(f"SDF line {line_number}: unparsed construct {line[:60]}")
                _, data, edge, clock, setup, hold = match.groups()
                key = (cell[1], unescape(data), unescape(clock), edge)
                value = delay(hold, design.scale, line_number)[1]
                design.checks[key] = max(design.checks.get(key, value), value)
                value = delay(setup, design.scale, line_number)[1]
                design.setups[key] = max(design.setups.get(key, value), value)
                continue
            fail(f"SDF line {line_number}: unparsed construct {line[:60]}")
    if stack:
        fail(f"SDF ends inside {stack[-1]}, so the file is truncated")
    if not design.cell_type:
        fail("SDF holds no cell")
    return design


def parameter(value):
    text = str(value).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    return int(text) if re.fullmatch(r"-?\d+", text) else text


def read_frequencies(path):
    frequencies = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line.upper().startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*(HZ|KHZ|MHZ)\s*;', line, re.I)
        if not match:
            fail(f"{path} line {line_number}: unparsed FREQUENCY constraint")
        frequencies[match.group(2)] = Fraction(match.group(3)) * FREQUENCY_UNITS[match.group(4).upper()]
    return frequencies


class Netlist:
    def __init__(self, routed):
        modules = routed.get("modules", {})
        if len(modules) != 1:
            fail("routed.json must hold exactly one module")
        top = next(iter(modules.values()))
        self.cells = top.get("cells", {})
        self.names_of_bit = defaultdict(list)
        for name, net in top.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.names_of_bit[bit].append(name)
        self.port_of_bit = {}
        for name, port in top.get("ports", {}).items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                self.port_of_bit[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    def net_names(self, cell, port):
        bits = self.cells.get(cell, {}).get("connections", {}).get(port, [])
        return [name for bit in bits for name in self.names_of_bit.get(bit, [])]

    def pad_port(self, cell):
        for bit in self.cells.get(cell, {}).get("connections", {}).get("B", []):
            if bit in self.port_of_bit:
                return self.port_of_bit[bit]
        return None


def clean(name):
    for part in ("$glbnet$", "$TRELLIS_IO_IN", "$gbuf$", "$tr_io"):
        name = name.replace(part, "")
    return name


class Clocks:
    def __init__(self, design, netlist, frequencies):
        self.design = design
        self.netlist = netlist
        self.frequencies = frequencies
        self.feed = {}
        self.buffer_arcs = {}
        self.memo = {}

    def trace(self, pin):
        """Clock root of a clock pin and the segments of its path, root first."""
        if pin in self.memo:
            return self.memo[pin]
        cell, port = self.design.pin_name[pin]
        if pin not in self.feed:
            fail(f"no clock found for {cell}/{port}")
        driver, low, high = self.feed[pin]
        driver_cell, driver_port = self.design.pin_name[driver]
        kind = self.design.cell_type.get(driver_cell)
        segment = ((driver, pin), low, high)
        if kind == "DCCA" and driver_port == "CLKO":
            if driver_cell not in self.buffer_arcs:
                fail(f"clock buffer {driver_cell} has no CLKI to CLKO delay")
            buffer_low, buffer_high = self.buffer_arcs[driver_cell]
            root, segments = self.trace(self.design.pin(driver_cell, "CLKI"))
            result = (root, segments + (((driver_cell, "buffer"), buffer_low, buffer_high), segment))
        elif (kind == "EHXPLLL" and driver_port in PLL_OUTPUTS) or (kind == "TRELLIS_IO" and driver_port == "O"):
            result = ((driver_cell, driver_port), (segment,))
        else:
            fail(f"clock of {cell}/{port} comes from {driver_cell}/{driver_port} ({kind}), "
                 "which is not a clock buffer, PLL output or pin")
        self.memo[pin] = result
        return result

    def name(self, root):
        cell, port = root
        if self.design.cell_type.get(cell) == "TRELLIS_IO":
            return clean(self.netlist.pad_port(cell) or cell)
        names = [name for name in self.netlist.net_names(cell, port) if not name.startswith("$")]
        return clean(sorted(names, key=len)[0]) if names else f"{clean(cell)}/{port}"

    def period(self, root):
        """Period in ps, or None for a pin clock without a FREQUENCY constraint."""
        cell, port = root
        if self.design.cell_type[cell] == "EHXPLLL":
            return self.pll_output(root)[0]
        frequency = self.frequencies.get(self.netlist.pad_port(cell))
        return None if frequency is None else Fraction(10 ** 12) / frequency

    def pll_output(self, root):
        cell, port = root
        raw = self.netlist.cells.get(cell, {}).get("parameters", {})
        params = {key: parameter(value) for key, value in raw.items()}
        if params.get("FEEDBK_PATH", "CLKOP") != "CLKOP":
            fail(f"{cell}: feedback path {params.get('FEEDBK_PATH')} is not handled, only CLKOP")
        for needed in ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOP_CPHASE", f"{port}_DIV", f"{port}_CPHASE"):
            if not isinstance(params.get(needed), int):
                fail(f"{cell}: parameter {needed} missing from routed.json")
        reference, _ = self.trace(self.design.pin(cell, "CLKI"))
        reference_period = self.period(reference)
        if reference_period is None:
            fail(f"{cell}: its reference clock {self.name(reference)} has no FREQUENCY constraint")
        vco = reference_period * params["CLKI_DIV"] / (params["CLKFB_DIV"] * params["CLKOP_DIV"])
        # lag behind CLKOP in vco periods, as the PLL settings of the clock plan state
        steps = Fraction(params[f"{port}_CPHASE"] - params["CLKOP_CPHASE"]) + \
            Fraction(params.get(f"{port}_FPHASE", 0) - params.get("CLKOP_FPHASE", 0), 8)
        return vco * params[f"{port}_DIV"], vco * steps


def lcm(first, second):
    numerator, other = first.numerator * second.denominator, second.numerator * first.denominator
    return Fraction(numerator * other // gcd(numerator, other), first.denominator * second.denominator)


def hold_edge(launch_period, launch_offset, capture_period, capture_offset):
    """Latest capture edge, after its launch edge, that the next data must miss."""
    worst = None
    for index in range(int(lcm(launch_period, capture_period) / launch_period)):
        start = launch_offset + index * launch_period
        setup_edge = capture_offset + ((start - capture_offset) // capture_period + 1) * capture_period

        # a setup pair counts only when no later launch edge meets the same capture edge
        if start + launch_period < setup_edge:
            continue
        candidate = max(setup_edge - capture_period - start, setup_edge - start - launch_period)
        worst = candidate if worst is None else max(worst, candidate)
    return worst


def analyse(run, lpf):
    sdf_path, routed_path = run / "paita_top.sdf", run / "routed.json"
    for path in (sdf_path, routed_path, lpf):
        if not path.is_file():
            fail(f"{path} missing")
    design = read_sdf(sdf_path)
    try:
        netlist = Netlist(json.loads(routed_path.read_text()))
    except json.JSONDecodeError as error:
        fail(f"cannot read {routed_path}: {error}")
    clocks = Clocks(design, netlist, read_frequencies(lpf))

    for cell, kind in design.cell_type.items():
        if cell and netlist.cells.get(cell, {}).get("type") != kind:
            fail(f"{cell} is {kind} in the SDF but {netlist.cells.get(cell, {}).get('type')} in routed.json, "
                 "so the files come from different runs")

    # I/O cells in register mode take the database figures, each side on the
    # edge that its clock mux selects
    io_registers = {}
    for cell, kind in design.cell_type.items():
        if kind not in ("IOLOGIC", "SIOLOGIC"):
            continue
        entry = netlist.cells.get(cell, {})
        params = {key: str(value).strip() for key, value in entry.get("parameters", {}).items()}
        if params.get("MODE") != "IREG_OREG":
            continue
        connected = {port for port, bits in entry.get("connections", {}).items() if bits}
        sides = {}
        for mux, outputs in IO_REGISTER_USED.items():
            if not connected.intersection((outputs,) if isinstance(outputs, str) else outputs):
                continue
            if params.get(mux) not in ("CLK", "INV"):
                fail(f"{cell}: {mux} is {params.get(mux)} in routed.json, so the edge of its register is unknown")
            sides[mux] = "negedge" if params[mux] == "INV" else "posedge"
        if "CLKIMUX" in sides and params.get("FF.INREGMODE", "FF") != "FF":
            fail(f"{cell}: the input register is a latch ({params.get('FF.INREGMODE')}), which is not timed")
        io_registers[cell] = sides
        design.checks = {key: value for key, value in design.checks.items() if key[0] != cell}
        design.setups = {key: value for key, value in design.setups.items() if key[0] != cell}
        for port, mux, setup, hold in IO_REGISTER_CHECKS:
            if mux in sides and port in connected:
                key = (cell, port, "CLK", sides[mux])
                design.checks[key] = max(design.checks.get(key, hold), hold)
                design.setups[key] = max(design.setups.get(key, setup), setup)
                design.pin(cell, port)

    # cell arcs
    launches = []
    data_edges = defaultdict(list)
    fan_in = defaultdict(int)
    unmodelled = 0
    for cell, source, sink, low, high in design.arcs:
        kind = design.cell_type[cell]
        if kind == "DCCA":
            if (source, sink) != ("CLKI", "CLKO"):
                fail(f"{cell}: unexpected clock buffer arc {source} to {sink}")
            clocks.buffer_arcs[cell] = (low, high)
        elif cell in io_registers:
            if (source, sink) != ("CLK", "INFF"):
                fail(f"{cell}: unexpected arc {source} to {sink} of an I/O cell in register mode")
            if "CLKIMUX" in io_registers[cell]:
                launches.append((cell, source, sink, IO_INPUT_REGISTER, IO_INPUT_REGISTER))
        elif kind in ("IOLOGIC", "SIOLOGIC") and sink == "INDD":
            # nextpnr gives INDD a clock-to-output arc, but INDD carries the pad
            # data through the input delay, so a pad path of unknown delay stands in
            data_edges[design.pin(cell, "PADDI")].append((design.pin(cell, "INDD"), 0.0, 0.0))
            fan_in[design.pin(cell, "INDD")] += 1
            unmodelled += 1
        elif source in CLOCK_PORTS[kind]:
            launches.append((cell, source, sink, low, high))
        else:
            data_edges[design.pin(cell, source)].append((design.pin(cell, sink), low, high))
            fan_in[design.pin(cell, sink)] += 1

    # clock network, data nets and pad outputs
    control_sinks = defaultdict(int)
    for source, sink, low, high in design.nets:
        sink_cell, sink_port = design.pin_name[sink]
        kind = design.cell_type.get(sink_cell)
        if kind is None or design.pin_name[source][0] not in design.cell_type:
            fail(f"interconnect {design.label(source)} to {design.label(sink)} names a cell without a CELL entry")
        if kind == "TRELLIS_IO" and sink_port in ("IOLDO", "IOLTO"):
            continue
        if sink_port in CLOCK_PORTS[kind]:
            if sink in clocks.feed:
                fail(f"{sink_cell}/{sink_port} has two drivers")
            clocks.feed[sink] = (source, low, high)
        elif kind in ("DCCA", "EHXPLLL"):
            control_sinks[f"{kind} {sink_port}"] += 1
        else:
            data_edges[source].append((sink, low, high))
            fan_in[sink] += 1

    edge_of = {}
    for cell, data, clock, edge in design.checks:
        if cell not in io_registers and edge_of.setdefault((cell, clock), edge) != edge:
            fail(f"{cell}/{clock} is checked on both edges")

    def launch_edge(cell, clock):
        if cell in io_registers:
            return io_registers[cell]["CLKIMUX"]
        name = EDGE_PARAMETER.get(design.cell_type[cell], {}).get(clock)
        value = netlist.cells.get(cell, {}).get("parameters", {}).get(name) if name else None
        from_parameters = None if value is None else ("negedge" if str(value).strip() == "INV" else "posedge")
        from_checks = edge_of.get((cell, clock))
        if from_checks and from_parameters and from_checks != from_parameters:
            fail(f"{cell}/{clock}: the SDF checks {from_checks} but routed.json sets {from_parameters}")
        if not (from_checks or from_parameters):
            fail(f"cannot tell which edge of {cell}/{clock} launches data")
        return from_checks or from_parameters

    # start points; registers of one clock share a group when their own clock
    # segment has no spread, otherwise each register keeps its own group
    arrival = defaultdict(dict)
    latest_launch = defaultdict(dict)
    for cell, clock, output, low, high in launches:
        clock_pin = design.pin(cell, clock)
        root, segments = clocks.trace(clock_pin)
        *shared, last = segments
        own = "shared" if last[1] == last[2] else clock_pin
        group = ("clock", root, launch_edge(cell, clock), tuple(shared), own)
        pin = design.pin(cell, output)
        value = sum(segment[1] for segment in segments) + low
        if group not in arrival[pin] or arrival[pin][group][0] > value:
            arrival[pin][group] = (value, clock_pin)
        late = sum(segment[2] for segment in segments) + high
        source = ("clock", root, group[2])
        latest_launch[pin][source] = max(latest_launch[pin].get(source, late), late)
    for pin in list(data_edges):
        if fan_in.get(pin) or pin in arrival:
            continue
        cell, port = design.pin_name[pin]
        kind = design.cell_type[cell]
        # a lut or ram write port output that no arc reaches has no connected
        # input, so it holds a constant
        if kind == "TRELLIS_IO" and port == "O":
            group = ("pin", cell)
        elif (kind == "TRELLIS_COMB" and port in ("F", "F0", "F1")) or kind == "TRELLIS_RAMW":
            group = ("constant", cell)
        elif kind == "EHXPLLL" and port == "LOCK":
            group = ("async", f"{clean(cell)}/LOCK")
        else:
            fail(f"{cell}/{port} ({kind}) drives logic but has no timing arc into it")
        arrival[pin][group] = (0.0, None)

    # earliest arrival in topological order
    pending = dict(fan_in)
    ready = [pin for pin in arrival if not pending.get(pin)]
    while ready:
        pin = ready.pop()
        here = arrival.get(pin, {})
        for sink, step, _ in data_edges.get(pin, ()):
            there = arrival[sink]
            for group, (value, _) in here.items():
                if group not in there or there[group][0] > value + step:
                    there[group] = (value + step, pin)
            pending[sink] -= 1
            if pending[sink] == 0:
                ready.append(sink)
    stuck = [pin for pin, count in pending.items() if count > 0]
    if stuck:
        fail(f"combinational loop through {design.label(stuck[0])}")

    # hold at every checked register input
    checks_at = defaultdict(list)
    for (cell, data, clock, edge), hold in design.checks.items():
        checks_at[design.pin(cell, data)].append((clock, edge, hold))

    offsets = {}

    def hold_offset(launch_root, launch_edge, capture_root, capture_edge):
        key = (launch_root, launch_edge, capture_root, capture_edge)
        if key not in offsets:
            value = "crossing"
            if launch_root == capture_root:
                if launch_edge == capture_edge:
                    value = Fraction(0)
                elif clocks.period(launch_root) is None:
                    value = "no period"
                else:
                    period = clocks.period(launch_root)
                    value = hold_edge(period, period / 2 if launch_edge == "negedge" else 0,
                                      period, period / 2 if capture_edge == "negedge" else 0)
            elif design.cell_type[launch_root[0]] == "EHXPLLL" and launch_root[0] == capture_root[0]:
                launch_period, launch_phase = clocks.pll_output(launch_root)
                capture_period, capture_phase = clocks.pll_output(capture_root)
                if launch_period == capture_period:
                    value = hold_edge(launch_period, launch_phase + (launch_period / 2 if launch_edge == "negedge" else 0),
                                      capture_period, capture_phase + (capture_period / 2 if capture_edge == "negedge" else 0))
            offsets[key] = value
        return offsets[key]

    results = []
    relations = defaultdict(dict)
    crossings = defaultdict(set)
    untimed = defaultdict(set)
    pin_paths = []
    for pin, checks in checks_at.items():
        cell, _ = design.pin_name[pin]
        reached = arrival.get(pin, {})
        if not reached:
            untimed["no path from a register or pin"].add(pin)
        elif all(group[0] == "constant" for group in reached):
            untimed["driven by constants only"].add(pin)
        for clock, capture_edge, hold in checks:
            capture_pin = design.pin(cell, clock)
            capture_root, capture_segments = clocks.trace(capture_pin)
            capture_name = clocks.name(capture_root)
            capture_high = sum(segment[2] for segment in capture_segments)
            for group, (value, _) in reached.items():
                if group[0] == "constant":
                    continue
                if group[0] == "async":
                    crossings[(group[1], capture_name)].add(pin)
                    continue
                if group[0] == "pin":
                    pin_paths.append((group[1], pin, value, capture_root, capture_high, hold, clock, capture_edge))
                    continue
                _, launch_root, edge, shared, own = group
                launch_name = clocks.name(launch_root)
                offset = hold_offset(launch_root, edge, capture_root, capture_edge)
                if offset == "crossing":
                    crossings[(launch_name, capture_name)].add(pin)
                    continue
                if offset == "no period":
                    untimed[f"{launch_name} opposite edges, no FREQUENCY constraint"].add(pin)
                    continue

                # common clock path credit: a shared segment has one delay for
                # both registers, so its min to max spread is given back
                if own == capture_pin:
                    common = capture_segments
                else:
                    common = []
                    for mine, theirs in zip(shared, capture_segments):
                        if mine[0] != theirs[0]:
                            break
                        common.append(mine)
                credit = sum(segment[2] - segment[1] for segment in common)
                required = float(offset) + capture_high + hold - credit + CLOCK_SKEW
                slack = value - required
                label = f"{launch_name}{' fall' if edge == 'negedge' else ''} -> " \
                        f"{capture_name}{' fall' if capture_edge == 'negedge' else ''}"
                results.append((slack, label, pin, group, value, float(offset), capture_high, hold, credit))
                if pin not in relations[label] or relations[label][pin] > slack:
                    relations[label][pin] = slack

    return {
        "design": design, "clocks": clocks, "netlist": netlist, "arrival": arrival, "results": results,
        "relations": relations, "crossings": crossings, "untimed": untimed, "pin_paths": pin_paths,
        "control_sinks": control_sinks, "unmodelled": unmodelled, "endpoints": len(checks_at),
        "data_edges": data_edges, "latest_launch": latest_launch, "io_registers": io_registers,
    }


def path_of(analysis, pin, group):
    arrival = analysis["arrival"]
    steps = []
    while pin is not None:
        value, previous = arrival[pin][group]
        steps.append((pin, value))
        if previous is not None and group not in arrival.get(previous, {}):
            steps.append((previous, None))
            break
        pin = previous
    return steps[::-1]


def latest_from(analysis, starts):
    """Latest arrival at every pin reached from the start pins, which carry their own start times."""
    edges = analysis["data_edges"]
    cone, stack = set(starts), list(starts)
    while stack:
        for sink, _, _ in edges.get(stack.pop(), ()):
            if sink not in cone:
                cone.add(sink)
                stack.append(sink)
    pending = defaultdict(int)
    for pin in cone:
        for sink, _, _ in edges.get(pin, ()):
            pending[sink] += 1
    latest = dict(starts)
    ready = [pin for pin in starts if not pending[pin]]
    while ready:
        pin = ready.pop()
        for sink, _, high in edges.get(pin, ()):
            latest[sink] = max(latest.get(sink, latest[pin] + high), latest[pin] + high)
            pending[sink] -= 1
            if pending[sink] == 0:
                ready.append(sink)
    return latest


def span(segments):
    return sum(segment[1] for segment in segments), sum(segment[2] for segment in segments)


def margin_text(value):
    return f"{value / 1000:.3f}" + ("" if value >= 0 else " NOT MET")


def side_verdict(name, rows):
    """Worst margin of one budget side over its pins, rows of (margin, pin)."""
    if not rows:
        fail(f"{name}: no pin path found for this budget side")
    worst, pin = min(rows)
    verdict = "met" if worst >= 0 else "NOT MET"
    return name, f"{verdict}, worst margin {worst / 1000:.3f} ns at {pin} over {len(rows)} paths"


def lane_budget(analysis, pads, lines, verdicts):
    design, clocks, netlist = analysis["design"], analysis["clocks"], analysis["netlist"]
    clock_pads = [cell for cell, port in pads.items() if port == "lane_clk_p"]
    if len(clock_pads) != 1:
        fail("lane clock pad lane_clk_p not found")
    period = clocks.period((clock_pads[0], "O"))
    if period is None:
        fail("lane_clk_p has no FREQUENCY constraint")
    window = float(period) / 4
    skew = HEAD_SKEW + BOARD_LANE_SKEW + RECEIVER_SKEW

    lanes = sorted((port, cell) for cell, port in pads.items() if port.startswith("lane_p"))
    if not lanes:
        fail("no lane data pad found")
    lane_cells = {cell for _, cell in lanes}
    wire = {}
    for source, sink, low, high in design.nets:
        source, sink = design.pin_name[source], design.pin_name[sink]
        if source[0] in lane_cells or source[1] == "INDD":
            wire[(source, sink)] = (low, high)

    lines.append(f"{'lane':9} {'taps':>4} {'data SDF ns':>15} {'clock SDF ns':>15} {'data ns':>15} {'clock ns':>15}"
                 f" {'setup ns':>9} {'hold ns':>9}")
    setups, holds = [], []
    for port, cell in lanes:
        behind = [key for key in wire if key[0] == (cell, "O")]
        if len(behind) != 1 or behind[0][1][1] != "PADDI":
            fail(f"{port}: the pad does not feed exactly one input register cell")
        logic = behind[0][1][0]
        parameters = netlist.cells.get(logic, {}).get("parameters", {})
        taps = parameter(parameters.get("DELAY.DEL_VALUE", ""))
        if "IDDRX1" not in str(parameters.get("MODE", "")) or not isinstance(taps, int) or not 0 <= taps < 128:
            fail(f"{port}: {logic} is not an IDDRX1F with a fixed input delay in routed.json")
        inner = wire.get(((logic, "INDD"), (logic, "DI")))
        if inner is None:
            fail(f"{port}: no INDD to DI wire in the SDF")
        root, segments = clocks.trace(design.pin(logic, "CLK"))
        if root != (clock_pads[0], "O"):
            fail(f"{port}: the IDDR is clocked by {clocks.name(root)}, not by lane_clk_p")

        data_sdf = (wire[behind[0]][0] + inner[0], wire[behind[0]][1] + inner[1])
        clock_sdf = span(segments)
        data = (LVDS_INPUT + data_sdf[0] + taps * DELAY_TAP[0], LVDS_INPUT + data_sdf[1] + taps * DELAY_TAP[1])
        clock = (LVDS_INPUT + clock_sdf[0] + PRIMARY_NETWORK[0], LVDS_INPUT + clock_sdf[1] + PRIMARY_NETWORK[1])

        # the falling edge also carries the duty cycle error of the head clock
        setup = window - skew - HEAD_DUTY - (data[1] - clock[0]) - IDDR_SETUP
        hold = window - skew - HEAD_DUTY + (data[0] - clock[1]) - IDDR_HOLD
        setups.append((setup, port))
        holds.append((hold, port))
        lines.append(f"{port:9} {taps:4d} {data_sdf[0] / 1000:6.3f} to {data_sdf[1] / 1000:.3f}"
                     f" {clock_sdf[0] / 1000:6.3f} to {clock_sdf[1] / 1000:.3f}"
                     f" {data[0] / 1000:6.3f} to {data[1] / 1000:.3f} {clock[0] / 1000:6.3f} to {clock[1] / 1000:.3f}"
                     f" {margin_text(setup):>9} {margin_text(hold):>9}")
    lines.append("")
    verdicts.append(side_verdict("lane capture setup", setups))
    verdicts.append(side_verdict("lane capture hold", holds))
    for port in sorted(port for port in pads.values() if port.startswith("lane_") and port != "lane_clk_p"
                       and not port.startswith("lane_p")):
        verdicts.append((f"lane {port}", "UNCHECKED, no budget covers this pin"))


def quad_spi_budget(analysis, pads, lines, verdicts):
    design, clocks, arrival = analysis["design"], analysis["clocks"], analysis["arrival"]
    sck_pads = [cell for cell, port in pads.items() if port == "qspi_sck"]
    if len(sck_pads) != 1:
        fail("quad-SPI clock pad qspi_sck not found")
    sck = (sck_pads[0], "O")
    period = clocks.period(sck)
    if period is None:
        fail("qspi_sck has no FREQUENCY constraint")
    period = float(period)
    short_half, long_half = float(SCK_DUTY) * period, (1 - float(SCK_DUTY)) * period
    gap = period / 2
    sides = defaultdict(list)
    worst = {}
    unchecked = []
    crossing = defaultdict(int)
    cones = {}

    def add(side, value, port, note):
        sides[side].append((value, port))
        if (port, side) not in worst or worst[(port, side)][0] > value:
            worst[(port, side)] = (value, note)

    # inputs, from the pin to every register that the pin reaches
    for origin, pin, early, capture_root, _, hold, clock, edge in analysis["pin_paths"]:
        port = pads.get(origin, "")
        if not port.startswith("qspi_"):
            continue
        cell, data = design.pin_name[pin]
        capture = clocks.name(capture_root)
        if capture_root != sck:
            if (port, capture) in ASYNCHRONOUS_INPUTS:
                crossing[(port, capture)] += 1
                continue
            unchecked.append(f"{port} to {capture}")
            continue
        if origin not in cones:
            cones[origin] = latest_from(analysis, {design.pin(origin, "O"): 0.0})
        late = cones[origin][pin]
        clock_low, clock_high = span(clocks.trace(design.pin(cell, clock))[1])
        setup = design.setups[(cell, data, clock, edge)]
        route = f"pad to {cell}/{data} {early / 1000:.3f} to {late / 1000:.3f}, clock {clock_low / 1000:.3f} to " \
                f"{clock_high / 1000:.3f}"
        if port == "qspi_cs_n":
            earliest_edge = gap + HOST_FLIGHT[0] + LVCMOS25_INPUT[0] + clock_low + PRIMARY_NETWORK[0]
            add("CS# setup", earliest_edge - (HOST_FLIGHT[1] + LVCMOS25_INPUT[1] + late) - setup, port, route)
            latest_edge = HOST_FLIGHT[1] + LVCMOS25_INPUT[1] + clock_high + PRIMARY_NETWORK[1]
            add("CS# hold", gap + HOST_FLIGHT[0] + LVCMOS25_INPUT[0] + early - latest_edge - hold, port, route)
        elif port.startswith("qspi_io") and edge == "posedge":
            earliest_edge = short_half + HOST_FLIGHT[0] + LVCMOS25_INPUT[0] + clock_low + PRIMARY_NETWORK[0]
            arrive = HOST_OUTPUT[1] + HOST_FLIGHT[1] + LVCMOS25_INPUT[1] + late
            add("data in setup", earliest_edge - arrive - setup, port, route)
            latest_edge = long_half + HOST_FLIGHT[1] + LVCMOS25_INPUT[1] + clock_high + PRIMARY_NETWORK[1]
            change = period + HOST_OUTPUT[0] + HOST_FLIGHT[0] + LVCMOS25_INPUT[0] + early
            add("data in hold", change - latest_edge - hold, port, route)
        else:
            unchecked.append(f"{port} to {capture} {'falling' if edge == 'negedge' else 'rising'} edge")

    # outputs, from the falling edge registers of qspi_sck to the pad buffer
    launch_starts = {pin: sources[("clock", sck, "negedge")] for pin, sources in analysis["latest_launch"].items()
                     if ("clock", sck, "negedge") in sources}
    latest = latest_from(analysis, launch_starts) if launch_starts else {}
    for cell, port in sorted(pads.items(), key=lambda item: item[1]):
        if not port.startswith("qspi_"):
            continue
        for pad_port, buffer in (("I", LVCMOS25_OUTPUT), ("T", LVCMOS25_ENABLE)):
            pin = design.pin_id.get((cell, pad_port))
            groups = arrival.get(pin, {}) if pin is not None else {}
            sources = {(group[1], group[2]) for group in groups if group[0] == "clock"}
            if not sources:
                continue
            if sources != {(sck, "negedge")}:
                unchecked.append(f"{port} {pad_port} from " +
                                 ", ".join(sorted(f"{clocks.name(root)} {edge}" for root, edge in sources)))
                continue
            early = min(value for group, (value, _) in groups.items() if group[0] == "clock")
            late = latest[pin]
            name = "data out" if pad_port == "I" else "enable out"
            route = f"clock pin to pad {pad_port} {early / 1000:.3f} to {late / 1000:.3f}"
            arrive = HOST_FLIGHT[1] + LVCMOS25_INPUT[1] + PRIMARY_NETWORK[1] + late + buffer[1] + HOST_FLIGHT[1]
            add(f"{name} setup", short_half - HOST_SETUP - arrive, port, route)
            change = period + HOST_FLIGHT[0] + LVCMOS25_INPUT[0] + PRIMARY_NETWORK[0] + early + buffer[0] + \
                HOST_FLIGHT[0]
            add(f"{name} hold", change - long_half - HOST_HOLD, port, route)

    # outputs from the output and tristate registers of the I/O cells, whose
    # clock to output comes from the database
    io_registers = analysis["io_registers"]
    for source, sink, low, high in design.nets:
        (cell, port), (pad, pad_port) = design.pin_name[source], design.pin_name[sink]
        if cell not in io_registers or pad_port not in ("IOLDO", "IOLTO") or not pads.get(pad, "").startswith("qspi_"):
            continue
        name = pads[pad]
        clock_pin = design.pin_id.get((cell, "CLK"))
        if clock_pin is None:
            fail(f"I/O register {cell} has no clock")
        root, segments = clocks.trace(clock_pin)
        edge = io_registers[cell].get("CLKOMUX")
        if root != sck or edge != "negedge":
            unchecked.append(f"{name} {pad_port} from {clocks.name(root)} {edge}")
            continue
        clock_low, clock_high = span(segments)
        register, buffer, side = (IO_OUTPUT_REGISTER, LVCMOS25_OUTPUT, "data out") if pad_port == "IOLDO" else \
            (IO_TRISTATE_REGISTER, LVCMOS25_ENABLE, "enable out")
        early, late = clock_low + register + low, clock_high + register + high
        route = f"I/O register {pad_port} {early / 1000:.3f} to {late / 1000:.3f}"
        arrive = HOST_FLIGHT[1] + LVCMOS25_INPUT[1] + PRIMARY_NETWORK[1] + late + buffer[1] + HOST_FLIGHT[1]
        add(f"{side} setup", short_half - HOST_SETUP - arrive, name, route)
        change = period + HOST_FLIGHT[0] + LVCMOS25_INPUT[0] + PRIMARY_NETWORK[0] + early + buffer[0] + \
            HOST_FLIGHT[0]
        add(f"{side} hold", change - long_half - HOST_HOLD, name, route)

    lines.append(f"{'quad-SPI':12} {'budget side':18} {'paths':>5} {'margin ns':>14}  routed figures of the worst path")
    for (port, side), (value, note) in sorted(worst.items()):
        count = sum(1 for _, other in sides[side] if other == port)
        lines.append(f"{port:12} {side:18} {count:5d} {margin_text(value):>14}  {note}")
    for (port, capture), count in sorted(crossing.items()):
        lines.append(f"{port:12} {'to ' + capture:18} {count:5d} {'':>14}  a crossing of the clock plan, no pin budget")
    lines.append("")

    for side in ("data in setup", "data in hold", "data out setup", "data out hold", "enable out setup",
                 "enable out hold", "CS# setup", "CS# hold"):
        verdicts.append(side_verdict(f"quad-SPI {side}", sides.get(side, [])))
    for path in sorted(set(unchecked)):
        verdicts.append((f"quad-SPI {path}", "UNCHECKED, no budget covers this pin path"))


def interfaces(analysis, chosen):
    design, clocks, netlist, arrival = analysis["design"], analysis["clocks"], analysis["netlist"], analysis["arrival"]
    pads = {}
    for cell, kind in design.cell_type.items():
        if kind == "TRELLIS_IO":
            pads[cell] = netlist.pad_port(cell)
            if pads[cell] is None:
                fail(f"pad {cell} has no top-level port in routed.json")
    outgoing = defaultdict(list)
    incoming = defaultdict(list)
    for source, sink, low, high in design.nets:
        outgoing[design.pin_name[source][0]].append((design.pin_name[sink], low, high))
        incoming[design.pin_name[sink][0]].append((design.pin_name[source], low, high))

    # pin to register, as the hold the pin must give after the clock pin edge
    needed = {}
    for origin, _, value, capture_root, capture_high, hold, _, _ in analysis["pin_paths"]:
        requirement = capture_high + hold - value
        key = (origin, clocks.name(capture_root))
        if key not in needed or needed[key][1] < requirement:
            needed[key] = (value, requirement)

    # register to pin through the fabric
    earliest = {}
    for cell in pads:
        for port in ("I", "T"):
            pin = design.pin_id.get((cell, port))
            for group, (value, _) in (arrival.get(pin, {}) if pin is not None else {}).items():
                if group[0] == "clock" and ((cell, port) not in earliest or earliest[(cell, port)][0] > value):
                    earliest[(cell, port)] = (value, clocks.name(group[1]), group[2])

    def io_clock(cell):
        pin = design.pin_id.get((cell, "CLK"))
        if pin is None:
            fail(f"I/O register {cell} has no clock")
        root, segments = clocks.trace(pin)
        return clocks.name(root), sum(s[1] for s in segments), sum(s[2] for s in segments)

    lines = [f"{'interface':9} {'pin':22} {'dir':4} {'clock':20} {'min ns':>7} {'clock ns':>8}  SDF figure"]
    verdicts = []
    for title, prefix in INTERFACES:
        if title not in chosen:
            continue
        members = sorted((port, cell) for cell, port in pads.items() if port.startswith(prefix))
        if not members:
            fail(f"no pad of the {title} interface found")
        registers = {}
        wires = []
        for port, cell in members:
            def row(direction, clock, value, insertion, note):
                shown = "" if insertion is None else f"{insertion / 1000:8.3f}"
                lines.append(f"{title:9} {port:22} {direction:4} {clock:20} {value / 1000:7.3f} {shown:>8}  {note}")

            for (sink_cell, sink_port), low, high in outgoing[cell]:
                if design.cell_type[sink_cell] == "DCCA":
                    row("clk", "", low, None, "pad to clock buffer")
                elif sink_port == "PADDI":
                    registers[sink_cell] = io_clock(sink_cell)
                    wires.append(("in", low, high))
                    if not any(key[0] == cell for key in needed):
                        clock, clock_low, _ = registers[sink_cell]
                        row("in", clock, low, clock_low, "pad wire only, the I/O input register has no arc")
            for (origin, clock), (value, requirement) in sorted(needed.items()):
                if origin == cell:
                    row("in", clock, value, None, f"pad to register, pin hold needed {requirement / 1000:.3f} ns")
            for (source_cell, source_port), low, high in incoming[cell]:
                if source_port in ("IOLDO", "IOLTO"):
                    registers[source_cell] = io_clock(source_cell)
                    wires.append(("out", low, high))
                    clock, clock_low, _ = registers[source_cell]
                    direction = "out" if source_port == "IOLDO" else "oe"
                    row(direction, clock, clock_low + low, clock_low, "clock and pad wire, I/O register has no arc")
            for pad_port, direction in (("I", "out"), ("T", "oe")):
                if (cell, pad_port) in earliest:
                    value, clock, edge = earliest[(cell, pad_port)]
                    row(direction, clock + (" fall" if edge == "negedge" else ""), value, None,
                        "clock pin to pad buffer input")

        if title.startswith("sram"):
            on_sram = [entry for entry in registers.values() if entry[0] == "sram_clk"]
            on_capture = [entry for entry in registers.values() if entry[0] != "sram_clk"]
            outputs = [wire for wire in wires if wire[0] == "out"]
            if not on_sram or not on_capture or not outputs or len(outputs) == len(wires):
                fail(f"{title}: I/O registers on sram_clk and on a capture clock not both found")
            skew = max(entry[2] for entry in on_sram) - min(entry[1] for entry in on_sram) + \
                max(wire[2] for wire in outputs) - min(wire[1] for wire in outputs)
            shift = max(max(a[2] - b[1], b[2] - a[1]) for a in on_capture for b in on_sram) + \
                max(wire[2] for wire in wires) - min(wire[1] for wire in wires)
            for name, value, allowance in (("register skew", skew, SRAM_REGISTER_SKEW),
                                           ("capture shift", shift, SRAM_CAPTURE_UNCERTAINTY)):
                verdict = "met" if value <= allowance else "NOT MET"
                verdicts.append((f"{title} {name}",
                                 f"{verdict}, routed {value / 1000:.3f} ns against {allowance / 1000:.3f} assumed"))
    lines.append("")
    if "lane" in chosen:
        lane_budget(analysis, pads, lines, verdicts)
    if "quad-SPI" in chosen:
        quad_spi_budget(analysis, pads, lines, verdicts)
    for name, verdict in verdicts:
        lines.append(f"budget, {name}: {verdict}")
    return lines, verdicts


def report(analysis, arguments):
    design, clocks = analysis["design"], analysis["clocks"]
    out = [f"hold analysis of {arguments.run}",
           f"{len(design.cell_type)} cells, {len(design.nets)} interconnects, {len(design.arcs)} cell arcs, "
           f"hold checks on {analysis['endpoints']} register inputs", ""]

    roots = defaultdict(list)
    for root, segments in clocks.memo.values():
        roots[root].append((sum(s[1] for s in segments), sum(s[2] for s in segments)))
    out.append(f"{'clock':20} {'source':30} {'period ns':>9} {'phase ns':>8} {'insertion ns':>16}")
    for root in sorted(roots, key=clocks.name):
        period, phase = clocks.period(root), None
        if design.cell_type[root[0]] == "EHXPLLL":
            period, phase = clocks.pll_output(root)
        shown_period = "none" if period is None else f"{float(period) / 1000:.3f}"
        shown_phase = "" if phase is None else f"{float(phase) / 1000:.3f}"
        low, high = min(l for l, _ in roots[root]), max(h for _, h in roots[root])
        out.append(f"{clocks.name(root):20} {clean('/'.join(root))[:30]:30} {shown_period:>9} {shown_phase:>8} "
                   f"{low / 1000:7.3f} to {high / 1000:.3f}")
    out.append("")

    out.append(f"{'relation':40} {'endpoints':>9} {'worst slack ns':>14} {'violating':>9}")
    for label, entry in sorted(analysis["relations"].items()):
        slacks = entry.values()
        out.append(f"{label:40} {len(entry):9d} {min(slacks) / 1000:14.3f} {sum(s < 0 for s in slacks):9d}")
    out.append("")

    ordered = sorted(analysis["results"], key=lambda result: result[0])
    picked = []
    for label in sorted(analysis["relations"]):
        picked.append(next(result for result in ordered if result[1] == label))
    shown = set()
    for result in ordered:
        if len(shown) == arguments.paths:
            break
        if result[2] not in shown:
            shown.add(result[2])
            picked.append(result)
    for number, (slack, label, pin, group, value, offset, capture_high, hold, credit) in enumerate(picked, 1):
        steps = path_of(analysis, pin, group)
        kind = "worst of its relation" if number <= len(analysis["relations"]) else "among the worst"
        out.append(f"path {number}, {kind}: slack {slack / 1000:.3f} ns, {label}")
        for step, time in steps:
            out.append(f"  {'' if time is None else format(time / 1000, '7.3f'):>7}  {design.label(step)}")
        out.append(f"  arrival {value / 1000:.3f}, required {(value - slack) / 1000:.3f} = edge {offset / 1000:.3f}"
                   f" + capture clock {capture_high / 1000:.3f} + hold {hold / 1000:.3f}"
                   f" - common clock {credit / 1000:.3f} + skew {CLOCK_SKEW / 1000:.3f}")
    out.append("")

    crossings = analysis["crossings"]
    out.append(f"crossings set aside, by launch and capture clock: "
               f"{len(set().union(*crossings.values())) if crossings else 0} endpoints")
    for (launch, capture), pins in sorted(crossings.items()):
        out.append(f"  {launch} -> {capture}: {len(pins)}")
    for reason, pins in sorted(analysis["untimed"].items()):
        out.append(f"not timed, {reason}: {len(pins)} endpoints")
    for sink, count in sorted(analysis["control_sinks"].items()):
        out.append(f"not timed, {sink} control inputs: {count}")
    if analysis["unmodelled"]:
        out.append(f"pad to INDD arcs of I/O cells with no delay in the SDF: {analysis['unmodelled']}")
    out.append("")

    verdicts = []
    chosen = [] if arguments.no_interfaces else arguments.interfaces.split(",")
    unknown = [name for name in chosen if name not in dict(INTERFACES)]
    if unknown:
        fail(f"unknown interface {unknown[0]}, expected one of {', '.join(dict(INTERFACES))}")
    if chosen:
        lines, verdicts = interfaces(analysis, chosen)
        out.extend(lines + [""])
    scope = "pin budgets of " + ", ".join(chosen) if chosen else "no pin budget"

    timed = {pin for entry in analysis["relations"].values() for pin in entry}
    if not timed:
        fail("no register path was timed")
    accounted = set(timed).union(*analysis["crossings"].values(), *analysis["untimed"].values(),
                                 {path[1] for path in analysis["pin_paths"]})
    if len(accounted) != analysis["endpoints"]:
        fail(f"{analysis['endpoints'] - len(accounted)} register inputs are neither timed nor listed")
    violating = {pin for entry in analysis["relations"].values() for pin, slack in entry.items() if slack < 0}
    worst = min(result[0] for result in analysis["results"])
    missed = [name for name, verdict in verdicts if verdict.startswith("NOT MET")]
    unchecked = [name for name, verdict in verdicts if verdict.startswith("UNCHECKED")]
    print("\n".join(out))
    hold_missed = [name for name in missed if not name.endswith("setup")]
    if violating or hold_missed:
        parts = [f"{len(violating)} of {len(timed)} register endpoints violate, worst {worst / 1000:.3f} ns"]
        if missed:
            parts.append("pin budget not met: " + ", ".join(missed))
        if unchecked:
            parts.append("unchecked: " + ", ".join(unchecked))
        print("hold: MISSED, " + "; ".join(parts))
        return 1
    if missed:
        print(f"budget: NOT MET, {', '.join(missed)}; hold met on {len(timed)} register endpoints "
              f"(worst {worst / 1000:.3f} ns) and on every pin budget" +
              (f"; unchecked: {', '.join(unchecked)}" if unchecked else ""))
        return 1
    if unchecked:
        print(f"hold: UNCHECKED, register paths met ({len(timed)} endpoints, worst {worst / 1000:.3f} ns), "
              f"unchecked: {', '.join(unchecked)}")
        return 3
    print(f"hold: met, {len(timed)} register endpoints, worst slack {worst / 1000:.3f} ns, {scope} met")
    return 0


def main():
    parser = argparse.ArgumentParser(description="minimum-delay (hold) analysis of a routed nextpnr run")
    parser.add_argument("run", type=Path, help="run folder with paita_top.sdf and routed.json")
    parser.add_argument("--lpf", type=Path, default=Path("constraints/paita.lpf"),
                        help="constraints with the FREQUENCY of every pin clock")
    parser.add_argument("--paths", type=int, default=8, help="worst paths to print")
    parser.add_argument("--no-interfaces", action="store_true", help="leave out the pin interface section")
    parser.add_argument("--interfaces", default=",".join(dict(INTERFACES)),
                        help="comma-separated pin groups to check, all by default")
    arguments = parser.parse_args()
    try:
        sys.exit(report(analyse(arguments.run, arguments.lpf), arguments))
    except CheckError as error:
        print(f"hold_check: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
