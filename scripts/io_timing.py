#!/usr/bin/env python3
"""Routed I/O timing of the board's external interfaces, from nextpnr's routed delays and the Trellis cell figures."""
import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

DATABASE = pathlib.Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")) / "ECP5" / "timing"
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8"]
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}

# Top ports by interface. A port that matches no line fails the run, so a new
# port has to be given an interface or a reason here.
PORTS = [
    (r"sram_(clk|a|ce_n|we_n|dq)", "SRAM", None),
    (r"sram_(cen_n|oe_n|adv_ld|bw_n|zz|mode)", None, "held at one level"),
    (r"rgmii_(txc|txd|tx_ctl)", "RGMII transmit", None),
    (r"rgmii_(rxc|rxd|rx_ctl)", "RGMII receive", None),
    (r"lane_p", "lanes", None),
    (r"request_p", "request", None),
    (r"prim_p", "primitives", None),
    (r"busy_p", "busy", None),
    (r"sys_clk_p|xtal_25m", None, "PLL reference"),
    (r"board_reset_n", None, "asynchronous, synchronized in every domain"),
    (r"flash_\w+", None, "configuration flash, not constrained"),
    (r"i2c_(scl|sda)", None, "open drain, 400 kHz at most"),
    (r"led", None, "status lamps"),
    (r"mdc|mdio", None, "management interface, unused"),
    (r"phy_reset_n", None, "static once PLL_ETH has locked"),
    (r"board_id", None, "board straps, read as a register"),
]

# Latest pad time, in ps after the source edge, that the I/O budgets allow a
# path whose delay depends on placement. The SRAM bus enable leaves one fabric
# register for all 36 data pins, so its routing can grow from seed to seed.
PAD_LIMITS = {("SRAM", "enable"): 9350}

# IOLOGIC pins that carry the pad side of the I/O path, and the clock pins
IOLOGIC_PATH_PORTS = {"PADDI", "INDD", "DI", "IOLDO", "IOLTO", "CLK", "ECLK"}
CLOCK_THROUGH = {"DCCA": ("CLKO", "CLKI"), "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI"),
                 "ECLKSYNCB": ("ECLKO", "ECLKI"), "CLKDIVF": ("CDIVX", "CLKI")}
PLL_OUTPUTS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}
LUT_INPUTS = ("A", "B", "C", "D")
FABRIC_DEPTH = 6


# ---------------------------------------------------------------------------
# Inside nextpnr: the I/O cells, what drives them, and their clock trees

def pairs(mapping):
    # The port and wire maps of the bindings cannot be iterated directly
    iterator = iter(mapping)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return
        yield item.first, item.second


def sink_delay(ctx, wires, sink):
    """Minimum and maximum pip delay from the driver to one sink wire, and whether unbound wiring was met."""
    if sink not in wires:
        return None
    low = high = nextpnr_high = 0
    dedicated = False
    wire = sink
    for _ in range(100000):
        if wire not in wires:
            # Edge clocks leave the bound route for dedicated wiring
            dedicated = True
            break
        pip = wires[wire]
        if pip is None:
            break
        delay = ctx.getPipDelay(pip)
        low += min(delay.minDelay(), delay.maxDelay())
        high += max(delay.minDelay(), delay.maxDelay())
        nextpnr_high += delay.maxDelay()
        wire = ctx.getPipSrcWire(pip)
    return low, high, nextpnr_high, dedicated


def followed_ports(cell_type):
    """Ports whose nets belong to the I/O timing of a cell of this type."""
    if cell_type == "TRELLIS_IO":
        return {"I", "O", "T", "IOLDO", "IOLTO"}
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return IOLOGIC_PATH_PORTS
    if cell_type == "TRELLIS_FF":
        return {"CLK"}
    if cell_type == "TRELLIS_COMB":
        return set(LUT_INPUTS)
    if cell_type in CLOCK_THROUGH:
        return set(CLOCK_THROUGH[cell_type])
    if cell_type == "ECLKBRIDGECS":
        return {"CLK0", "CLK1", "SEL", "ECSOUT"}
    return set()


def dump_io(ctx, path):
    # The bindings' own iterators work in a for statement but not in a comprehension
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    nets = {}
    for name, net in ctx.nets:
        nets[name] = net

    # Cells reached from the pads of budgeted pins, backwards through logic to
    # a register and through clock buffers to a PLL or a pad
    pads = {name: cell for name, cell in cells.items() if cell.type == "TRELLIS_IO"}
    seen = set(pads)
    wanted = []
    for name, cell in pads.items():
        pad = dict(pairs(cell.ports)).get("B")
        pad = pad.net if pad is not None else None
        if pad is not None and classify(re.sub(r"\[\d+\]$", "", pad.name))[0] is not None:
            wanted.append((name, 0))
    net_names = set()
    while wanted:
        name, depth = wanted.pop()
        cell = cells[name]
        for port, info in pairs(cell.ports):
            net = info.net
            if net is None or net.name in CONSTANT_NETS or port not in followed_ports(cell.type):
                continue
            net_names.add(net.name)
            driven_here = net.driver.cell is not None and net.driver.cell.name == name
            if driven_here and cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
                reached = [user.cell.name for user in list(net.users)
                           if user.cell.type in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "DCCA")]
            elif not driven_here and net.driver.cell is not None:
                reached = [net.driver.cell.name]
            else:
                reached = []
            for other in reached:
                if other not in seen and depth < 24:
                    seen.add(other)
                    wanted.append((other, depth + 1))

    cell_out = {}
    for name in seen:
        cell = cells[name]
        ports = {}
        for port, info in pairs(cell.ports):
            if info.net is not None:
                ports[port] = [str(info.type).rsplit("_", 1)[-1], info.net.name]
        cell_out[name] = {"type": cell.type, "bel": str(cell.bel) if cell.bel else "",
                          "params": {key: str(value).strip() for key, value in pairs(cell.params)},
                          "attrs": {key: str(value).strip() for key, value in pairs(cell.attrs)},
                          "ports": ports}

    problems = []
    net_out = {}
    for name in net_names:
        net = nets[name]
        driver = [net.driver.cell.name, net.driver.port] if net.driver.cell is not None else None
        wires = {wire: binding.pip for wire, binding in pairs(net.wires)}
        users = []
        for user in list(net.users):
            if user.cell.name not in seen:
                continue
            sink = ctx.getBelPinWire(user.cell.bel, user.port) if user.cell.bel else None
            found = sink_delay(ctx, wires, sink) if sink is not None else None
            if found is None:
                problems.append(f"net {name}: sink {user.cell.name}.{user.port} is not routed")
                users.append([user.cell.name, user.port, None, None, False])
                continue
            low, high, nextpnr_high, dedicated = found
            # nextpnr reports no delay for global nets; elsewhere our sum must match it
            expected = ctx.getNetinfoRouteDelay(net, user)
            if expected and not dedicated and expected != nextpnr_high:
                problems.append(f"net {name}: sink {user.cell.name}.{user.port} sums to {nextpnr_high} ps, "
                                f"nextpnr says {expected} ps")
            users.append([user.cell.name, user.port, low, high, dedicated])
        net_out[name] = {"driver": driver, "users": users}

    with open(path, "w") as handle:
        json.dump({"cells": cell_out, "nets": net_out, "problems": problems}, handle)


# ---------------------------------------------------------------------------
# Cell figures from the Trellis timing database

class Figures:
    """Delays, setup and hold of the I/O and slice cells of one speed grade, (minimum, maximum) in ps."""

    def __init__(self, speed_dir):
        path = pathlib.Path(speed_dir) / "cells.json"
        try:
            raw = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise SystemExit(f"io timing: cannot read the cell figures in {path} ({error})")
        self.paths = {}
        self.checks = {}
        for cell_type, entries in raw.items():
            for entry in entries:
                if entry["type"] == "IOPath":
                    low = min(entry["rising"][0], entry["falling"][0])
                    high = max(entry["rising"][2], entry["falling"][2])
                    self.paths[cell_type, entry["from_pin"], entry["to_pin"]] = (low, high)
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    self.checks[cell_type, entry["clock"][1], entry["pin"]] = (entry["setup"][2], entry["hold"][2])

    def path(self, cell_type, source, target):
        return self.paths.get((cell_type, source, target))

    def check(self, cell_type, clock, pin):
        return self.checks.get((cell_type, clock, pin))

    def buffer(self, io_type, direction):
        pins = {"in": ("PAD", "PADDI"), "out": ("PADDO", "PAD"), "enable": ("PADDT", "PAD")}[direction]
        return self.path(f"PIO:IOTYPE={io_type}", *pins)

    def either_half(self, source, target):
        # A slice has two halves with their own figures; we take the wider range
        found = [self.path("SLOGICB", source.format(k=k), target.format(k=k)) for k in "01"]
        found = [value for value in found if value]
        if not found:
            return None
        return min(value[0] for value in found), max(value[1] for value in found)


def iologic_mode(params, direction):
    """The database table of an IOLOGIC for its input or its output side."""
    mode = params.get("MODE", "")
    if mode == "IDDRXN" and direction == "in":
        return params.get("IDDRXN.MODE", "NONE") + "F"
    if mode == "ODDRXN" and direction == "out":
        return params.get("ODDRXN.MODE", "NONE") + "F"
    if mode == "IDDRX1_ODDRX1":
        return "IDDRX1F" if direction == "in" else "ODDRX1F"
    return None


# ---------------------------------------------------------------------------
# Analysis

class Problem(Exception):
    pass


class Arrival:
    """A clock edge at a register pin, in ps after the edge at its source."""

    def __init__(self, source, low, high, unfigured, net=""):
        self.source = source
        self.net = net.replace("$glbnet$", "").split("$")[0]
        self.low = low
        self.high = high
        self.unfigured = unfigured


class Design:
    def __init__(self, graph, figures):
        self.cells = graph["cells"]
        self.nets = graph["nets"]
        self.problems = list(graph.get("problems", []))
        self.figures = figures
        self.arcs = {}
        for net_name, net in self.nets.items():
            for cell, port, low, high, dedicated in net["users"]:
                self.arcs[cell, port] = (net_name, low, high, dedicated)

    def net_of(self, cell, port):
        return self.cells[cell]["ports"].get(port, [None, None])[1]

    def arc(self, cell, port):
        """Routed delay into a cell pin, with the pin that drives it."""
        if (cell, port) not in self.arcs:
            raise Problem(f"{cell}.{port} is not connected")
        net_name, low, high, dedicated = self.arcs[cell, port]
        if low is None:
            raise Problem(f"net {net_name} into {cell}.{port} is not routed")
        driver = self.nets[net_name]["driver"]
        return net_name, driver, low, high, dedicated

    def clock(self, cell, port):
        """Arrival of the clock at a register's clock pin."""
        unfigured = []
        low = high = 0
        first_net = self.net_of(cell, port) or ""
        for _ in range(16):
            net_name, driver, arc_low, arc_high, dedicated = self.arc(cell, port)
            low, high = low + arc_low, high + arc_high
            if dedicated:
                unfigured.append("dedicated edge-clock wiring")
            if driver is None:
                raise Problem(f"clock of {cell}.{port} has no driver")
            source, source_port = driver
            source_type = self.cells[source]["type"] if source in self.cells else "unknown"
            if source_type == "EHXPLLL" and source_port in PLL_OUTPUTS:
                return Arrival(f"{source}.{source_port}", low, high, unfigured, first_net)
            if source_type == "TRELLIS_IO" and source_port == "O":
                figure = self.figures.buffer(self.io_type(source), "in")
                if figure is None:
                    raise Problem(f"no input buffer figure for {self.io_type(source)} at {source}")
                pad = self.net_of(source, "B")
                return Arrival(f"pad {pad}", low + figure[0], high + figure[1], unfigured, first_net)
            if source_type in CLOCK_THROUGH and source_port == CLOCK_THROUGH[source_type][0]:
                unfigured.append(source_type)
                cell, port = source, CLOCK_THROUGH[source_type][1]
                continue
            if source_type == "ECLKBRIDGECS" and source_port == "ECSOUT":
                select = self.net_of(source, "SEL")
                if select not in (None, "$PACKER_GND_NET", "$PACKER_VCC_NET"):
                    raise Problem(f"edge-clock bridge {source} is switched by logic")
                unfigured.append(source_type)
                cell, port = source, "CLK1" if select == "$PACKER_VCC_NET" else "CLK0"
                continue
            raise Problem(f"clock of {cell}.{port} comes from {source_type} {source}.{source_port}")
        raise Problem(f"clock of {cell}.{port} passes too many buffers")

    def io_type(self, cell):
        return self.cells[cell]["attrs"].get("IO_TYPE") or self.cells[cell]["params"].get("IO_TYPE", "")

    def fabric_launch(self, cell, port, depth=0):
        """Earliest and latest change at a pin driven from fabric registers, as (low, high, registers, clock)."""
        _, driver, arc_low, arc_high, _ = self.arc(cell, port)
        if driver is None:
            raise Problem(f"{cell}.{port} is driven from a top port")
        source, source_port = driver
        source_type = self.cells.get(source, {}).get("type", "unknown")
        if source_type == "TRELLIS_FF" and source_port == "Q":
            figure = self.figures.either_half("CLK", "Q{k}")
            arrival = self.clock(source, "CLK")
            if self.cells[source]["params"].get("CLKMUX") == "INV":
                raise Problem(f"{source} launches on the falling edge")
            return (arrival.low + figure[0] + arc_low, arrival.high + figure[1] + arc_high, [source], arrival)
        if source_type == "TRELLIS_COMB" and source_port == "F" and depth < FABRIC_DEPTH \
                and self.cells[source]["params"].get("MODE", "LOGIC") == "LOGIC":
            found = []
            for lut_input in LUT_INPUTS:
                net = self.net_of(source, lut_input)
                if net is None or net in CONSTANT_NETS:
                    continue
                figure = self.figures.either_half(lut_input + "{k}", "F{k}")
                low, high, registers, arrival = self.fabric_launch(source, lut_input, depth + 1)
                found.append((low + figure[0], high + figure[1], registers, arrival))
            if not found:
                raise Problem(f"{cell}.{port} is driven by a LUT with constant inputs")
            sources = {item[3].source for item in found}
            if len(sources) > 1:
                raise Problem(f"{cell}.{port} is launched from several clocks ({', '.join(sorted(sources))})")
            registers = sorted({name for item in found for name in item[2]})
            low = min(item[0] for item in found)
            high = max(item[1] for item in found)
            arrival = min(found, key=lambda item: item[0])[3]
            return low + arc_low, high + arc_high, registers, arrival
        raise Problem(f"{cell}.{port} is driven by {source_type} {source}.{source_port}, not a register or a LUT")


class Row:
    def __init__(self, interface, pin, role, register, arrival, path, pad, window=None, notes=()):
        self.interface = interface
        self.pin = pin
        self.role = role
        self.register = register
        self.arrival = arrival
        self.path = path
        self.pad = pad
        self.window = window
        self.notes = list(notes)


def iologic_of(design, io_cell):
    """The IOLOGIC that shares the pad, if any."""
    for port in ("O", "IOLDO", "IOLTO"):
        net = design.net_of(io_cell, port)
        if net is None or net not in design.nets:
            continue
        users = [cell for cell, _, _, _, _ in design.nets[net]["users"]
                 if design.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC")]
        driver = design.nets[net]["driver"]
        if driver and design.cells.get(driver[0], {}).get("type") in ("IOLOGIC", "SIOLOGIC"):
            return driver[0]
        if users:
            return users[0]
    return None


def delay_line(design, iologic, direction):
    """Note on the delay cell of an IOLOGIC, whose delay the database does not hold."""
    cell = design.cells[iologic]
    output_delay = cell["params"].get("DELAY.OUTDEL") == "ENABLED"
    if output_delay != (direction == "out"):
        return None
    stepped = any(cell["ports"].get(port, [None, None])[1] not in (None, *CONSTANT_NETS)
                  for port in ("LOADN", "MOVE"))
    value = cell["params"].get("DELAY.DEL_VALUE", "")
    taps = int(value, 2) if value and set(value) <= {"0", "1"} else 0
    if stepped:
        return f"{direction}put delay cell stepped at run time, its taps not included"
    if direction == "in":
        return f"input delay cell at tap {taps}, counted as zero"
    return f"output delay cell at tap {taps}, not included"


def output_row(design, interface, pin, io_cell, iologic):
    params = design.cells[iologic]["params"]
    mode = iologic_mode(params, "out")
    clock_pin = "ECLK" if mode == "ODDRX2F" else "CLK"
    clock_to_out = design.figures.path(f"IOLOGIC:MODE={mode}", clock_pin, "IOLDO") if mode else None
    if clock_to_out is None:
        raise Problem(f"no clock-to-out figure for IOLOGIC mode {params.get('MODE')} at {iologic}")
    arrival = design.clock(iologic, clock_pin)
    _, _, route_low, route_high, _ = design.arc(io_cell, "IOLDO")
    buffer = design.figures.buffer(design.io_type(io_cell), "out")
    if buffer is None:
        raise Problem(f"no output buffer figure for {design.io_type(io_cell)}")
    path = (clock_to_out[0] + route_low + buffer[0], clock_to_out[1] + route_high + buffer[1])
    pad = (arrival.low + path[0], arrival.high + path[1])
    notes = [note for note in [delay_line(design, iologic, "out")] if note]
    return Row(interface, pin, f"out {mode}", iologic, arrival, path, pad, notes=notes)


def fabric_row(design, interface, pin, io_cell, port, role):
    direction = "enable" if port == "T" else "out"
    buffer = design.figures.buffer(design.io_type(io_cell), direction)
    if buffer is None:
        raise Problem(f"no {direction} buffer figure for {design.io_type(io_cell)}")
    low, high, registers, arrival = design.fabric_launch(io_cell, port)
    # The launch clock is counted inside low and high; path is what follows it
    path = (low - arrival.low + buffer[0], high - arrival.high + buffer[1])
    pad = (low + buffer[0], high + buffer[1])
    register = registers[0] if len(registers) == 1 else f"{registers[0]} and {len(registers) - 1} more"
    return Row(interface, pin, role, register, arrival, path, pad)


def input_row(design, interface, pin, io_cell, iologic):
    params = design.cells[iologic]["params"]
    mode = iologic_mode(params, "in")
    clock_pin = "ECLK" if mode == "IDDRX2F" else "CLK"
    check = design.figures.check(f"IOLOGIC:MODE={mode}", clock_pin, "DI") if mode else None
    if check is None:
        raise Problem(f"no setup and hold figure for IOLOGIC mode {params.get('MODE')} at {iologic}")
    buffer = design.figures.buffer(design.io_type(io_cell), "in")
    if buffer is None:
        raise Problem(f"no input buffer figure for {design.io_type(io_cell)}")
    # Side IOLOGIC cells take the pad through the delay cell (PADDI, INDD, DI),
    # top and bottom ones straight from PADDI
    _, _, pad_low, pad_high, _ = design.arc(iologic, "PADDI")
    path = (buffer[0] + pad_low, buffer[1] + pad_high)
    if "DI" in design.cells[iologic]["ports"]:
        _, _, data_low, data_high, _ = design.arc(iologic, "DI")
        path = (path[0] + data_low, path[1] + data_high)
    arrival = design.clock(iologic, clock_pin)
    setup, hold = check
    # Data at the pad must be stable this long before and after the capture
    # edge at the clock source
    window = (setup + path[1] - arrival.low, hold + arrival.high - path[0])
    notes = [note for note in [delay_line(design, iologic, "in")] if note]
    return Row(interface, pin, f"in {mode}", iologic, arrival, path, None, window, notes)


def clock_input_row(design, interface, pin, io_cell):
    net = design.net_of(io_cell, "O")
    found = []
    for name, cell in design.cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC") or "CLK" not in cell["ports"]:
            continue
        try:
            arrival = design.clock(name, "CLK")
        except Problem:
            continue
        if arrival.source == f"pad {pin}":
            found.append((name, arrival))
    if not found:
        raise Problem(f"clock input {pin} (net {net}) reaches no I/O register")
    low = min(arrival.low for _, arrival in found)
    high = max(arrival.high for _, arrival in found)
    arrival = Arrival(f"pad {pin}", low, high, found[0][1].unfigured, found[0][1].net)
    return Row(interface, pin, "clock in", f"{len(found)} I/O registers", arrival, (low, high), None)


def pin_order(item):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", item[0])
    return match.group(1), int(match.group(2) or 0)


def classify(port):
    for pattern, interface, reason in PORTS:
        if re.fullmatch(pattern, port):
            return interface, reason
    return None, None


def analyse(design):
    """Rows of every budgeted pin, the pins left out with their reason, and problems."""
    rows = []
    left_out = collections.defaultdict(list)
    problems = list(design.problems)
    pads = sorted(((cell["ports"]["B"][1], name) for name, cell in design.cells.items()
                   if cell["type"] == "TRELLIS_IO" and "B" in cell["ports"]), key=pin_order)
    if not pads:
        problems.append("the design has no I/O cell")
    for pin, io_cell in pads:
        base = re.sub(r"\[\d+\]$", "", pin)
        interface, reason = classify(base)
        if interface is None:
            if reason is None:
                problems.append(f"{pin}: port belongs to no interface")
            else:
                left_out[reason].append(pin)
            continue
        ports = design.cells[io_cell]["ports"]
        direction = design.cells[io_cell]["params"].get("DIR", "")
        iologic = iologic_of(design, io_cell)
        try:
            found = []
            if base == "rgmii_rxc":
                found.append(clock_input_row(design, interface, pin, io_cell))
            else:
                if direction in ("OUTPUT", "BIDIR"):
                    if "IOLDO" in ports:
                        if iologic is None:
                            raise Problem("output through IOLDO without an IOLOGIC")
                        found.append(output_row(design, interface, pin, io_cell, iologic))
                    elif ports.get("I", [None, None])[1] not in (None, *CONSTANT_NETS):
                        found.append(fabric_row(design, interface, pin, io_cell, "I", "out fabric"))
                    else:
                        raise Problem("output is driven by no register")
                    if ports.get("T", [None, None])[1] not in (None, *CONSTANT_NETS):
                        found.append(fabric_row(design, interface, pin, io_cell, "T", "enable fabric"))
                if direction in ("INPUT", "BIDIR"):
                    if iologic is None or "PADDI" not in design.cells[iologic]["ports"]:
                        raise Problem("input reaches no I/O register")
                    found.append(input_row(design, interface, pin, io_cell, iologic))
                if not found:
                    raise Problem(f"direction {direction!r} is not handled")
        except Problem as problem:
            problems.append(f"{pin}: {problem}")
            continue
        for row in found:
            limit = PAD_LIMITS.get((row.interface, row.role.split()[0]))
            if limit is not None and row.pad[1] > limit:
                problems.append(f"{pin}: {row.role.split()[0]} reaches the pad {ns(row.pad[1])} ns after its "
                                f"clock edge, beyond the {ns(limit)} ns of the I/O budget")
        rows.extend(found)
    return rows, left_out, problems


# ---------------------------------------------------------------------------
# Report

def ns(value):
    return f"{value / 1000:.3f}"


def span(pair):
    return f"{ns(pair[0])} / {ns(pair[1])}"


def report(design, rows, left_out, problems, out):
    print("Pins, in ns. Clock arrival is from the edge at the clock's source (PLL output or clock pad) "
          "to the register's clock pin. Path is from there to the pad (outputs) or from the pad to the "
          "register's data pin (inputs). Pad is when an output changes, after the source edge. Window is "
          "how long an input must be stable at the pad before and after the source edge.", file=out)
    print("", file=out)
    print("| Interface | Pin | Role | Clock | Clock arrival min / max | Path min / max | Pad min / max | "
          "Window before / after |", file=out)
    print("|---|---|---|---|---|---|---|---|", file=out)
    for row in rows:
        pad = span(row.pad) if row.pad else ""
        window = span(row.window) if row.window else ""
        role = f"{row.role} from {row.register}" if row.role.endswith("fabric") else row.role
        print(f"| {row.interface} | {row.pin} | {role} | {row.arrival.net} | {span((row.arrival.low, row.arrival.high))} | "
              f"{span(row.path)} | {pad} | {window} |", file=out)

    # Interfaces
    print("", file=out)
    print("| Interface | Role | Clock | Pins | Pad min / max | Window before / after |", file=out)
    print("|---|---|---|---|---|---|", file=out)
    groups = collections.OrderedDict()
    for row in rows:
        groups.setdefault((row.interface, row.role, row.arrival.net), []).append(row)
    for (interface, role, clock), members in groups.items():
        pads = [row.pad for row in members if row.pad]
        windows = [row.window for row in members if row.window]
        pad = span((min(p[0] for p in pads), max(p[1] for p in pads))) if pads else ""
        window = span((max(w[0] for w in windows), max(w[1] for w in windows))) if windows else ""
        if role == "clock in":
            pad = f"arrival {span((members[0].arrival.low, members[0].arrival.high))}"
        print(f"| {interface} | {role} | {clock} | {len(members)} | {pad} | {window} |", file=out)

    # What the figures leave out
    print("", file=out)
    unfigured = sorted({item for row in rows for item in row.arrival.unfigured})
    if unfigured:
        print(f"clock cells without a figure, counted as zero: {', '.join(unfigured)}", file=out)
    notes = collections.Counter(note for row in rows for note in row.notes)
    for note, count in sorted(notes.items()):
        print(f"{note}: {count} pins", file=out)
    for reason, pins in sorted(left_out.items()):
        print(f"not budgeted ({reason}): {', '.join(pins)}", file=out)
    for problem in problems:
        print(f"cannot analyse: {problem}", file=out)
    if not rows:
        print("cannot analyse: no budgeted pin was found", file=out)
    status = 1 if problems or not rows else 0
    print(f"pins analysed: {len({row.pin for row in rows})}", file=out)
    print(f"io timing: {'FAIL' if status else 'PASS'}", file=out)
    return status


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr-ecp5 --write")
    parser.add_argument("--lpf", help="constraints; every constrained port must be in the routed design")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--graph", help="keep the extracted I/O graph in this file")
    args = parser.parse_args()

    figures = Figures(DATABASE / f"speed_{args.speed}")
    with tempfile.TemporaryDirectory() as scratch:
        graph_path = args.graph or os.path.join(scratch, "io_graph.json")
        if os.path.exists(graph_path):
            os.remove(graph_path)
        log_path = os.path.join(scratch, "nextpnr.log")
        environment = dict(os.environ, IO_TIMING_GRAPH=graph_path)
        command = NEXTPNR + ["--json", args.routed, "--run", os.path.abspath(__file__), "--log", log_path]
        try:
            result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        except OSError as error:
            print(f"io timing: FAIL, cannot run nextpnr-ecp5 ({error})")
            return 1
        if result.returncode != 0 or not os.path.exists(graph_path):
            tail = pathlib.Path(log_path).read_text().splitlines()[-10:] if os.path.exists(log_path) else []
            print("\n".join(tail))
            print(f"io timing: FAIL, nextpnr-ecp5 could not read {args.routed} (exit {result.returncode})")
            return 1
        graph = json.loads(pathlib.Path(graph_path).read_text())

    design = Design(graph, figures)
    rows, left_out, problems = analyse(design)
    if args.lpf:
        placed = {cell["ports"]["B"][1] for cell in design.cells.values()
                  if cell["type"] == "TRELLIS_IO" and "B" in cell["ports"]}
        for line in pathlib.Path(args.lpf).read_text().splitlines():
            match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"', line)
            if match and match.group(1) not in placed:
                problems.append(f"{match.group(1)}: constrained but not in the routed design")
    return report(design, rows, left_out, problems, sys.stdout)


if "ctx" in globals():
    dump_io(ctx, os.environ["IO_TIMING_GRAPH"])  # noqa: F821
elif __name__ == "__main__":
    sys.exit(main())
