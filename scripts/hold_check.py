#!/usr/bin/env python3
"""Hold check of a routed ECP5 design from nextpnr's routed delays and the Trellis cell figures."""
import argparse
import collections
import heapq
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile

DATABASE = pathlib.Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")) / "ECP5" / "timing"
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8"]

# Nets whose routing tree is kept wire by wire, so that launch and capture
# clocks can share the common part of it
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "ECLK", "CLKI", "ECLKI", "CLK0", "CLK1"}
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}


# ---------------------------------------------------------------------------
# Inside nextpnr: routed delays of every arc

def map_items(mapping):
    # The map iterators of the Python bindings cannot be used in a for loop
    iterator = iter(mapping)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return
        yield pair.first, pair.second


def dump_routed(ctx, path):
    # Cells
    cells = {}
    for name, cell in ctx.cells:
        ports = {}
        for port_name, port in map_items(cell.ports):
            if port.net is not None:
                ports[port_name] = [str(port.type).rsplit("_", 1)[-1], port.net.name]
        params = {key: str(value).strip() for key, value in map_items(cell.params)}
        cells[name] = [cell.type, str(cell.bel) if cell.bel else "", params, ports]

    # Nets, sink by sink
    nets = {}
    problems = []
    for name, net in ctx.nets:
        users = list(net.users)
        if not users:
            continue
        driver = net.driver
        record = {"driver": [driver.cell.name, driver.port] if driver.cell is not None else None, "users": []}
        nets[name] = record
        if driver.cell is None or name in CONSTANT_NETS:
            record["users"] = [[user.cell.name, user.port, None, None] for user in users]
            continue

        uphill = {wire: mapping.pip for wire, mapping in map_items(net.wires)}
        keep_tree = any(user.port in CLOCK_PORTS for user in users)
        reach = {}
        index = {}
        tree = []

        def walk(wire):
            chain = []
            while wire not in reach:
                # Edge clocks reach their bank through dedicated wiring that
                # nextpnr does not bind, so such a branch starts at the driver
                detached = wire not in uphill
                if detached and not (keep_tree and chain):
                    return None
                pip = None if detached else uphill[wire]
                if pip is None:
                    reach[wire] = (0, 0, 0)
                    if keep_tree:
                        index[wire] = len(tree)
                        tree.append([-1, 0, 0, int(detached)])
                    break
                chain.append((wire, pip))
                wire = ctx.getPipSrcWire(pip)
            for wire, pip in reversed(chain):
                delay = ctx.getPipDelay(pip)
                low, high = sorted((delay.minDelay(), delay.maxDelay()))
                early, late, nextpnr_late = reach[ctx.getPipSrcWire(pip)]
                reach[wire] = (early + low, late + high, nextpnr_late + delay.maxDelay())
                if keep_tree:
                    index[wire] = len(tree)
                    tree.append([index[ctx.getPipSrcWire(pip)], low, high, 0])
            return wire

        sinks = []
        for user in users:
            sink = ctx.getBelPinWire(user.cell.bel, user.port) if user.cell.bel else None
            if sink is None or walk(sink) is None:
                problems.append(f"net {name}: sink {user.cell.name}.{user.port} is not routed")
                record["users"].append([user.cell.name, user.port, None, None])
                sinks.append(-1)
                continue
            early, late, nextpnr_late = reach[sink]
            # Our own sum must give nextpnr's figure, or the walk is wrong. nextpnr
            # gives no delay at all for a net on the global network.
            expected = ctx.getNetinfoRouteDelay(net, user)
            if expected and nextpnr_late != expected:
                problems.append(f"net {name}: sink {user.cell.name}.{user.port} sums to {nextpnr_late} ps, "
                                f"nextpnr says {expected} ps")
            record["users"].append([user.cell.name, user.port, early, late])
            sinks.append(index.get(sink, -1))
        if keep_tree:
            record["tree"] = tree
            record["sinks"] = sinks

    with open(path, "w") as handle:
        json.dump({"cells": cells, "nets": nets, "problems": problems}, handle)


# ---------------------------------------------------------------------------
# Cell figures from the Trellis timing database

class Figures:
    """Cell delays and hold times of one speed grade, as (minimum, maximum) in ps."""

    def __init__(self, speed_dir):
        path = pathlib.Path(speed_dir) / "cells.json"
        try:
            raw = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise SystemExit(f"hold check: cannot read the cell figures in {path} ({error})")
        self.paths = {}
        self.holds = {}
        for cell_type, entries in raw.items():
            for entry in entries:
                if entry["type"] == "IOPath":
                    low = min(entry["rising"][0], entry["falling"][0])
                    high = max(entry["rising"][2], entry["falling"][2])
                    self.paths[cell_type, entry["from_pin"], entry["to_pin"]] = (low, high)
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    key = (cell_type, entry["clock"][1], entry["pin"])
                    low, high = entry["hold"][0], entry["hold"][2]
                    if key in self.holds:
                        low, high = max(low, self.holds[key][0]), max(high, self.holds[key][1])
                    self.holds[key] = (low, high)

    def iologic_hold_bound(self):
        return max((hold for (cell_type, _, _), hold in self.holds.items() if cell_type.startswith("IOLOGIC")),
                   key=lambda hold: hold[1])

    def path(self, cell_type, source, target):
        return self.paths.get((cell_type, source, target))

    def hold(self, cell_type, clock, pin):
        return self.holds.get((cell_type, clock, pin))


def number(text, default=None):
    text = str(text).strip()
    if text == "":
        return default
    if len(text) >= 8 and set(text) <= {"0", "1"}:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return default


class Model:
    """Timing roles of the pins of one placed cell."""

    def __init__(self):
        self.clocks = {}        # clock pin -> inverted
        self.launch = {}        # output -> (clock pin, clock-to-out)
        self.capture = {}       # input -> (clock pin, hold)
        self.arcs = []          # (input, output, delay)
        self.free = {}          # input -> (reason, clock pin or None)
        self.sources = {}       # output -> reason, for outputs that start no register path
        self.missing = []       # outputs and modes without a figure
        self.unfigured = {}     # input -> what is missing, which matters once a register path reaches it
        self.assumed = {}       # input -> where its borrowed hold figure applies


def iologic_tables(params):
    """Database entries of an IOLOGIC by the mode nextpnr packed it in."""
    mode = params.get("MODE", "")
    tables = []
    for part in mode.split("_"):
        if part in ("IDDRXN", "ODDRXN"):
            part = params.get(f"{part}.MODE", "NONE")
        if part.startswith(("IDDRX", "ODDRX")):
            part += "F"
        tables.append(f"IOLOGIC:MODE={part}")
    return tables


def slice_index(bel):
    match = re.search(r"\.(?:K|FF)([01])$", bel)
    return match.group(1) if match else None


def model_cell(name, cell_type, bel, params, ports, figures):
    model = Model()
    connected = set(ports)
    inputs = [port for port, (direction, _) in ports.items() if direction == "IN"]
    outputs = [port for port, (direction, _) in ports.items() if direction == "OUT"]

    def need(value, what):
        if value is None:
            model.missing.append(what)
        return value

    def need_hold(port, clock, value, what):
        if value is None:
            model.unfigured[port] = what
        else:
            model.capture[port] = (clock, value)

    if cell_type == "TRELLIS_FF":
        k = slice_index(bel)
        model.clocks["CLK"] = params.get("CLKMUX") == "INV"
        for port in inputs:
            if port == "CLK":
                continue
            pin = {"DI": f"DI{k}", "M": f"M{k}"}.get(port, port)
            need_hold(port, "CLK", figures.hold("SLOGICB", "CLK", pin), f"{port} hold (SLOGICB {pin})")
        if "Q" in connected:
            delay = need(figures.path("SLOGICB", "CLK", f"Q{k}"), f"Q clock-to-out (SLOGICB CLK to Q{k})")
            if delay is not None:
                model.launch["Q"] = ("CLK", delay)

    elif cell_type == "TRELLIS_COMB":
        k = slice_index(bel)
        mode = params.get("MODE", "LOGIC")
        luts = ["A", "B", "C", "D"]
        if mode == "CCU2":
            # nextpnr splits a CCU2C into two halves and shares the slice figures
            # between them, so that the two halves in series give the slice's own
            # FCI to F1 and FCI to FCO
            table = {}
            for lut in luts:
                table[lut, "F"] = figures.path("SCCU2C", f"{lut}{k}", f"F{k}")
                table[lut, "FCO"] = figures.path("SCCU2C", f"{lut}{k}", "FCO")
            carry_out = figures.path("SCCU2C", "FCI", "FCO")
            if k == "0":
                table["FCI", "F"] = figures.path("SCCU2C", "FCI", "F0")
                table["FCI", "FCO"] = carry_out
            else:
                upper = figures.path("SCCU2C", "FCI", "F1")
                table["FCI", "F"] = (upper[0] - carry_out[0], upper[1] - carry_out[1]) if upper and carry_out else None
                table["FCI", "FCO"] = (0, 0)
            for (source, target), delay in table.items():
                if source in connected and target in connected:
                    need(delay, f"{source} to {target} (SCCU2C)")
                    if delay is not None:
                        model.arcs.append((source, target, delay))
        elif mode in ("LOGIC", "DPRAM"):
            table = {}
            for index, lut in enumerate(luts):
                if mode == "DPRAM":
                    table[lut, "F"] = figures.path("SDPRAME", f"RAD{index}", f"F{k}")
                else:
                    table[lut, "F"] = figures.path("SLOGICB", f"{lut}{k}", f"F{k}")
                table[lut, "OFX"] = figures.path("SLOGICB", f"{lut}{k}", "OFX0")
            table["M", "OFX"] = figures.path("SLOGICB", f"M{k}", f"OFX{k}")
            table["FXA", "OFX"] = figures.path("SLOGICB", "FXA", "OFX1")
            table["FXB", "OFX"] = figures.path("SLOGICB", "FXB", "OFX1")
            table["F1", "OFX"] = figures.path("SLOGICB", "M0", "OFX0")
            for (source, target), delay in table.items():
                if source in connected and target in connected:
                    need(delay, f"{source} to {target}")
                    if delay is not None:
                        model.arcs.append((source, target, delay))
            if mode == "DPRAM":
                model.clocks["WCK"] = params.get("WCKMUX") == "INV"
                for port in inputs:
                    if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                        pin = f"WD{k}" if port == "WD" else port
                        need_hold(port, "WCK", figures.hold("SDPRAME", "WCK", pin), f"{port} hold (SDPRAME {pin})")
                if "F" in connected:
                    delay = need(figures.path("SDPRAME", "WCK", f"F{k}"), f"WCK to F{k} (SDPRAME)")
                    if delay is not None:
                        model.launch["F"] = ("WCK", delay)
        elif mode != "RAMW_BLOCK":
            model.missing.append(f"mode {mode}")
        sources = {source for source, _, _ in model.arcs}
        for port in inputs:
            if port not in sources and port not in model.capture and port not in model.unfigured \
                    and port not in model.clocks:
                model.free[port] = ("input to no used output", None)

    elif cell_type == "TRELLIS_RAMW":
        # Write data and address only pass through to the DPRAM halves, with no
        # delay of their own; every input is taken to reach every output
        for source in inputs:
            for target in outputs:
                model.arcs.append((source, target, (0, 0)))

    elif cell_type == "DP16KD":
        regmode = (params.get("REGMODE_A", "NOREG"), params.get("REGMODE_B", "NOREG"))
        table = f"DP16KD:REGMODE_A={regmode[0]},REGMODE_B={regmode[1]}"
        # In pseudo dual-port mode every read pin belongs to port B
        wide = "36" in (params.get("DATA_WIDTH_A", ""), params.get("DATA_WIDTH_B", ""))
        read_b = {"OCEB", "CEB"} | {f"ADB{bit}" for bit in range(5, 14)}
        model.clocks["CLKA"] = params.get("CLKAMUX") == "INV"
        model.clocks["CLKB"] = params.get("CLKBMUX") == "INV"
        for port in inputs + outputs:
            if port in ("CLKA", "CLKB"):
                continue
            half = re.sub(r"\d+$", "", port)[-1]
            if half not in "AB":
                model.missing.append(f"pin {port}")
                continue
            own_clock = "CLK" + half
            clock = "CLKB" if wide and (port in outputs or port in read_b) else own_clock
            if port in outputs:
                delay = need(figures.path(table, own_clock, port), f"{port} clock-to-out ({table})")
                if delay is not None:
                    model.launch[port] = (clock, delay)
            else:
                need_hold(port, clock, figures.hold(table, own_clock, port), f"{port} hold ({table})")

    elif cell_type in ("IOLOGIC", "SIOLOGIC"):
        tables = iologic_tables(params)
        model.clocks.update({port: False for port in ("CLK", "ECLK") if port in connected})

        def lookup(kind, port):
            # Pins of one group (RXDATA0 to RXDATA3) share the figure of the first
            for pin in dict.fromkeys((port, re.sub(r"\d+$", "0", port))):
                for table in tables:
                    for clock in ("CLK", "ECLK"):
                        value = kind(table, clock, pin)
                        if value is not None:
                            return clock, value
            return None

        for port in inputs:
            if port in ("CLK", "ECLK"):
                continue
            if port in ("PADDI", "DI"):
                model.free[port] = ("data from the pad", None)
            elif port in ("LOADN", "MOVE", "DIRECTION"):
                model.free[port] = ("input delay control", None)
            elif lookup(figures.hold, port):
                model.capture[port] = lookup(figures.hold, port)
            elif re.sub(r"\d+$", "", port) in ("TXDATA", "TSDATA", "LSR", "CE", "SLIP"):
                # The database leaves these out for the gearbox modes, so they take
                # the largest hold of any IOLOGIC register, and are listed as assumed
                model.capture[port] = ("CLK", figures.iologic_hold_bound())
                model.assumed[port] = f"{port} in {'/'.join(table.split('=')[1] for table in tables)}"
            else:
                model.unfigured[port] = f"{port} hold ({', '.join(tables)})"
        for port in outputs:
            if port in ("IOLDO", "IOLTO", "IOLDOI", "IOLDOD"):
                continue
            if port == "INDD":
                model.sources[port] = "pad input"
            elif port == "CFLAG":
                model.sources[port] = "input delay status"
            elif lookup(figures.path, port):
                model.launch[port] = lookup(figures.path, port)
            else:
                model.missing.append(f"{port} clock-to-out ({', '.join(tables)})")

    elif cell_type == "TRELLIS_IO":
        for port in inputs:
            model.free[port] = ("pad output", None)
        for port in outputs:
            model.sources[port] = "pad input"

    elif cell_type == "EHXPLLL":
        for port in inputs:
            model.free[port] = ("PLL input", None)
        for port in outputs:
            if port not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
                model.sources[port] = "PLL status"

    elif cell_type in ("DCCA", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "CLKDIVF"):
        controls = {"DCCA": {"CE": "CLKI"}, "ECLKSYNCB": {"STOP": "ECLKI"}, "ECLKBRIDGECS": {"SEL": "CLK0"},
                    "CLKDIVF": {"RST": "CLKI", "ALIGNWD": "CLKI"}}.get(cell_type, {})
        for port in inputs:
            if port in controls:
                model.free[port] = ("clock control", controls[port])

    elif cell_type == "DELAYF":
        for port in inputs:
            model.free[port] = ("delay control" if port in ("LOADN", "MOVE", "DIRECTION") else "data from the pad",
                                None)
        for port in outputs:
            if port != "Z":
                model.sources[port] = "delay status"

    elif cell_type in ("GSR", "USRMCLK"):
        for port in inputs:
            model.free[port] = ("configuration logic", None)

    else:
        model.missing.append("cell type")
    return model


# ---------------------------------------------------------------------------
# Clock network

class ClockNode:
    __slots__ = ("parent", "early", "late", "depth", "unknown", "inverted", "source", "name")

    def __init__(self, parent, early, late, unknown=None, inverted=None, source=None, name=""):
        self.parent = parent
        self.early = early
        self.late = late
        self.depth = 0 if parent is None else parent.depth + 1
        self.unknown = unknown if unknown is not None else (parent.unknown if parent else ())
        self.inverted = inverted if inverted is not None else (parent.inverted if parent else False)
        self.source = source if source is not None else parent.source
        self.name = name


class ClockSource:
    """Edges of one clock at its root, in eighths of the PLL's VCO period or in ps."""

    def __init__(self, key, group, period, phases, unit_ps, label):
        self.key = key
        self.group = group
        self.period = period
        self.phases = phases
        self.unit_ps = unit_ps
        self.label = label


def lpf_frequencies(path):
    frequencies = {}
    if path is None:
        return frequencies
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r'\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHz', line, re.IGNORECASE)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
    return frequencies


class Design:
    def __init__(self, graph, figures, frequencies):
        self.cells = graph["cells"]
        self.nets = graph["nets"]
        self.problems = list(graph.get("problems", []))
        self.frequencies = frequencies
        self.models = {}
        for name, (cell_type, bel, params, ports) in self.cells.items():
            model = model_cell(name, cell_type, bel, params, ports, figures)
            self.models[name] = model
            for what in model.missing:
                self.problems.append(f"no figure: {cell_type} {name}: {what}")
        self.driver_of = {}
        for net_name, net in self.nets.items():
            for index, (cell, port, _, _) in enumerate(net["users"]):
                self.driver_of[cell, port] = (net_name, index)
        self.clock_nodes = {}
        self.tree_nodes = {}
        self.sources = {}
        self.assumed = collections.Counter()
        self.figures = figures

    # Clock arrival

    def net_of(self, cell, port):
        return self.cells[cell][3].get(port, [None, None])[1]

    def constant(self, cell, port):
        net = self.net_of(cell, port)
        return net is None or net in CONSTANT_NETS

    def clock_pin(self, cell, port):
        """Arrival node of a clock pin, or a string naming why it has none."""
        key = (cell, port)
        if key in self.clock_nodes:
            return self.clock_nodes[key]
        self.clock_nodes[key] = "clock loop"
        found = self.trace_pin(cell, port)
        self.clock_nodes[key] = found
        return found

    def trace_pin(self, cell, port):
        if (cell, port) not in self.driver_of:
            return f"{cell}.{port} is not connected"
        net_name, index = self.driver_of[cell, port]
        net = self.nets[net_name]
        if net["driver"] is None:
            source = self.source_for(("port", net_name), None, f"top port {net_name}")
            return ClockNode(None, 0, 0, source=source, name=net_name)
        driver = self.driver_pin(*net["driver"])
        if isinstance(driver, str):
            return driver
        _, _, early, late = net["users"][index]
        if early is None:
            return f"net {net_name} to {cell}.{port} is not routed"
        if "tree" not in net:
            return ClockNode(driver, driver.early + early, driver.late + late, name=f"{cell}.{port}")
        wire = self.tree_node(net_name, net["sinks"][index], driver)
        return ClockNode(wire, wire.early, wire.late, name=f"{cell}.{port}")

    def tree_node(self, net_name, index, driver):
        chain = []
        nodes = self.tree_nodes.setdefault(net_name, {})
        tree = self.nets[net_name]["tree"]
        while index not in nodes and index >= 0:
            chain.append(index)
            index = tree[index][0]
        above = driver if index < 0 else nodes[index]
        for index in reversed(chain):
            _, low, high, detached = tree[index]
            unknown = above.unknown + ("dedicated edge-clock wiring",) if detached else above.unknown
            above = ClockNode(above, above.early + low, above.late + high, unknown=unknown,
                              inverted=above.inverted, name=f"{net_name}#{index}")
            nodes[index] = above
        return above

    def driver_pin(self, cell, port):
        key = (cell, port)
        if key in self.clock_nodes:
            return self.clock_nodes[key]
        self.clock_nodes[key] = "clock loop"
        found = self.trace_driver(cell, port)
        self.clock_nodes[key] = found
        return found

    def trace_driver(self, cell, port):
        cell_type, bel, params, ports = self.cells[cell]
        here = f"{cell_type} {cell}.{port}"
        if cell_type == "EHXPLLL" and port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            source = self.pll_source(cell, port, params)
            return source if isinstance(source, str) else ClockNode(None, 0, 0, source=source, name=here)
        if cell_type == "TRELLIS_IO" and port == "O":
            net = self.net_of(cell, "B")
            megahertz = self.frequencies.get(net)
            period = round(1e6 / megahertz) if megahertz else None
            source = self.source_for(("pad", cell), None, f"pad {net}", period)
            return ClockNode(None, 0, 0, source=source, name=here)
        through = {"DCCA": ("CLKO", "CLKI"), "ECLKSYNCB": ("ECLKO", "ECLKI"), "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI"),
                   "CLKDIVF": ("CDIVX", "CLKI")}
        if cell_type in through and port == through[cell_type][0]:
            above = self.clock_pin(cell, through[cell_type][1])
            if isinstance(above, str):
                return above
            source = above.source
            if cell_type == "CLKDIVF":
                source = self.divided(cell, params, above)
                if isinstance(source, str):
                    return source
            # These buffers have no figure, so they add nothing here and are
            # carried along by name; see relate()
            return ClockNode(above, above.early, above.late, unknown=above.unknown + (cell_type,),
                             inverted=above.inverted, source=source, name=here)
        if cell_type == "ECLKBRIDGECS" and port == "ECSOUT":
            select = self.net_of(cell, "SEL")
            if select not in (None, "$PACKER_GND_NET", "$PACKER_VCC_NET"):
                return f"{here}: the bridge select is driven by logic"
            above = self.clock_pin(cell, "CLK1" if select == "$PACKER_VCC_NET" else "CLK0")
            if isinstance(above, str):
                return above
            return ClockNode(above, above.early, above.late, unknown=above.unknown + (cell_type,),
                             inverted=above.inverted, name=here)
        if cell_type == "TRELLIS_COMB" and port == "F" and params.get("MODE", "LOGIC") == "LOGIC":
            live = [pin for pin in ("A", "B", "C", "D") if not self.constant(cell, pin)]
            if len(live) != 1 or "M" in ports or "FCI" in ports:
                return f"{here}: clock through logic with {len(live)} live inputs"
            pin = live[0]
            init = number(params.get("INITVAL", ""), 0)
            bit = "ABCD".index(pin)
            # Constant inputs read as 0, so only the rows with the other inputs low count
            low, high = (init >> 0) & 1, (init >> (1 << bit)) & 1
            if (low, high) not in ((0, 1), (1, 0)):
                return f"{here}: clock through a LUT that is neither buffer nor inverter"
            above = self.clock_pin(cell, pin)
            if isinstance(above, str):
                return above
            delay = self.models[cell].arcs
            arc = [d for source, target, d in delay if source == pin and target == "F"]
            if not arc:
                return f"{here}: no figure for {pin} to F"
            low_delay, high_delay = arc[0]
            return ClockNode(above, above.early + low_delay, above.late + high_delay, unknown=above.unknown,
                             inverted=above.inverted ^ (low == 1), name=here)
        return f"{here}: unknown clock source"

    def source_for(self, key, group, label, period=None, phases=(0,), unit_ps=1.0):
        if key not in self.sources:
            self.sources[key] = ClockSource(key, group if group else key, period, tuple(phases), unit_ps, label)
        return self.sources[key]

    def pll_source(self, cell, port, params):
        def value(name, default=None):
            return number(params.get(name, ""), default)

        divider = value(f"{port}_DIV", 1)
        coarse = value(f"{port}_CPHASE", divider - 1)
        fine = value(f"{port}_FPHASE", 0)
        # Phase in eighths of a VCO period; CPHASE equal to DIV - 1 is no shift
        phase = 8 * (coarse - (divider - 1)) + fine
        unit_ps = None
        feedback = params.get("FEEDBK_PATH", "CLKOP")
        input_net = self.net_of(cell, "CLKI")
        driver = self.nets.get(input_net, {}).get("driver") if input_net else None
        input_mhz = None
        if driver and self.cells[driver[0]][0] == "TRELLIS_IO":
            pad = self.net_of(driver[0], "B")
            input_mhz = self.frequencies.get(pad)
        if input_mhz and feedback in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            vco_mhz = input_mhz * value("CLKFB_DIV", 1) * value(f"{feedback}_DIV", 1) / value("CLKI_DIV", 1)
            unit_ps = 1e6 / vco_mhz / 8
        label = f"{cell}.{port}"
        return self.source_for(("pll", cell, port), ("pll", cell), label, 8 * divider, [phase % (8 * divider)],
                               unit_ps)

    def divided(self, cell, params, above):
        factor = params.get("DIV", "2.0")
        if factor not in ("2.0", "4.0"):
            return f"CLKDIVF {cell}: divide by {factor} is not handled"
        factor = int(float(factor))
        parent = above.source
        if parent.period is None:
            return f"CLKDIVF {cell}: input clock {parent.label} has no known period"
        # The divided clock may start on any of the input edges
        phases = sorted({(phase + step * parent.period) % (parent.period * factor)
                         for phase in parent.phases for step in range(factor)})
        source = self.source_for(("divided", cell), ("divided", cell), f"{cell}.CDIVX", parent.period * factor,
                                 phases, parent.unit_ps)
        source.parent = parent
        return source

    # Relations between clocks

    def relate(self, launch, capture):
        """Hold relationship in ps between two clock classes, None when unrelated, or a reason."""
        first, second = launch["source"], capture["source"]
        same_pll = first.group == second.group and first.group[0] == "pll"
        edge_and_word = getattr(first, "parent", None) is second or getattr(second, "parent", None) is first
        if first is not second and not (same_pll or edge_and_word):
            return None
        if sorted(launch["unknown"]) != sorted(capture["unknown"]):
            return (f"no figure: clocks {first.label} and {second.label} pass different cells without a figure "
                    f"({', '.join(launch['unknown'])} against {', '.join(capture['unknown'])})")
        if first is second and launch["inverted"] == capture["inverted"]:
            return 0.0
        if first.unit_ps is None or first.period is None:
            return f"clocks {first.label} and {second.label} are related but their period is unknown"

        # Falling-edge registers see the clock half a period later
        def edges(side):
            source = side["source"]
            shift = source.period / 2 if side["inverted"] else 0
            return [phase + shift for phase in source.phases], source.period

        launch_phases, launch_period = edges(launch)
        capture_phases, capture_period = edges(capture)
        common = launch_period * capture_period // math.gcd(launch_period, capture_period)
        worst = -math.inf
        for launch_phase in launch_phases:
            for capture_phase in capture_phases:
                captures = [capture_phase + step * capture_period
                            for step in range(-2, common // capture_period + 2)]
                for step in range(common // launch_period):
                    edge = launch_phase + step * launch_period
                    before = max(c for c in captures if c <= edge)
                    worst = max(worst, before - edge)
        return worst * first.unit_ps


# ---------------------------------------------------------------------------
# Data paths

def analyse(design):
    cells, nets, models = design.cells, design.nets, design.models
    problems = design.problems

    # Pin graph
    successors = collections.defaultdict(list)
    predecessors = collections.defaultdict(list)
    for net_name, net in nets.items():
        if net["driver"] is None or net_name in CONSTANT_NETS:
            continue
        source = tuple(net["driver"])
        for cell, port, early, late in net["users"]:
            if early is None:
                continue
            successors[source].append(((cell, port), early))
            predecessors[cell, port].append((source, early))
    for name, model in models.items():
        for source, target, (early, _) in model.arcs:
            successors[name, source].append(((name, target), early))
            predecessors[name, target].append(((name, source), early))

    # Clock classes of launch and capture pins
    classes = {}

    def clock_class(cell, port):
        node = design.clock_pin(cell, port)
        if isinstance(node, str):
            return node
        inverted = node.inverted ^ models[cell].clocks.get(port, False)
        key = (node.source.key, node.unknown, inverted)
        if key not in classes:
            classes[key] = {"source": node.source, "unknown": node.unknown, "inverted": inverted,
                            "names": collections.Counter()}
        classes[key]["names"][design.net_of(cell, port)] += 1
        return key, node

    starts = {}
    for name, model in models.items():
        for port, (clock, (cq_early, _)) in model.launch.items():
            found = clock_class(name, clock)
            if isinstance(found, str):
                problems.append(f"unknown launch clock at {name}.{port}: {found}")
                continue
            key, node = found
            starts[name, port] = (key, node, node.early + cq_early)

    # Earliest arrival per launch class, in topological order
    indegree = collections.Counter()
    for pin, edges in successors.items():
        for target, _ in edges:
            indegree[target] += 1
    arrival = collections.defaultdict(dict)
    for pin, (key, _, time) in starts.items():
        arrival[pin][key] = time
    ready = [pin for pin in successors if indegree[pin] == 0]
    visited = 0
    while ready:
        pin = ready.pop()
        visited += 1
        here = arrival.get(pin)
        for target, delay in successors[pin]:
            if here:
                there = arrival[target]
                for key, time in here.items():
                    if time + delay < there.get(key, math.inf):
                        there[key] = time + delay
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    looped = [pin for pin, count in indegree.items() if count > 0]
    if looped:
        problems.append(f"combinational loop through {len(looped)} pins, for example "
                        f"{looped[0][0]}.{looped[0][1]}")

    # Checks at every capture pin
    pairs = {}
    free_counts = collections.Counter()
    relations = {}
    for name, model in models.items():
        arc_inputs = {source for source, _, _ in model.arcs}
        for port, what in model.unfigured.items():
            if (name, port) in arrival:
                problems.append(f"no figure: {cells[name][0]} {name}: {what}, reached by a register path")
        for port, (direction, _) in cells[name][3].items():
            if direction != "OUT" and (name, port) in arrival and port not in model.capture \
                    and port not in model.free and port not in arc_inputs and port not in model.unfigured:
                problems.append(f"no figure: {cells[name][0]} {name}.{port} is reached by a register path "
                                f"but has no timing role")
        for port, (reason, clock) in model.free.items():
            reached = arrival.get((name, port))
            if not reached:
                continue
            if clock is None:
                free_counts[reason] += 1
                continue
            found = clock_class(name, clock)
            if isinstance(found, str):
                problems.append(f"unknown clock at {name}.{port}: {found}")
                continue
            related = [key for key in reached if design.relate(classes[key], classes[found[0]]) is not None]
            if related:
                problems.append(f"no figure: {cells[name][0]} {name}.{port} is reached from a related clock")
            else:
                free_counts[reason] += 1

        for port, (clock, (_, hold_late)) in model.capture.items():
            reached = arrival.get((name, port))
            if not reached:
                continue
            found = clock_class(name, clock)
            if isinstance(found, str):
                problems.append(f"unknown capture clock at {name}.{port}: {found}")
                continue
            capture_key, capture_node = found
            if port in model.assumed:
                design.assumed[re.sub(r"\d+ in", " in", model.assumed[port])] += 1
            for launch_key, time in reached.items():
                pair = (launch_key, capture_key)
                if pair not in relations:
                    relations[pair] = design.relate(classes[launch_key], classes[capture_key])
                rel = relations[pair]
                if rel is None:
                    continue
                if isinstance(rel, str):
                    problems.append(rel)
                    relations[pair] = None
                    continue
                check = Check((name, port), launch_key, capture_node, hold_late, rel)
                slack = time - check.required
                if slack < 0:
                    slack = refine(predecessors, arrival, starts, check, check.required)
                entry = pairs.setdefault(pair, {"endpoints": 0, "violations": 0, "slack": math.inf, "check": None})
                entry["endpoints"] += 1
                entry["violations"] += slack < 0
                if slack < entry["slack"]:
                    entry["slack"], entry["check"] = slack, check

    # The worst endpoint of a passing pair still gets its path named
    for entry in pairs.values():
        check = entry["check"]
        if check.start is None:
            refine(predecessors, arrival, starts, check, entry["slack"] + check.required + 1)
    return classes, pairs, free_counts


class Check:
    """One capture pin against one launch clock, and the worst path found into it."""

    def __init__(self, endpoint, launch_key, capture_node, hold, relation):
        self.endpoint = endpoint
        self.launch_key = launch_key
        self.capture_node = capture_node
        self.hold = hold
        self.relation = relation
        self.required = capture_node.late + hold + relation
        self.start = None
        self.terms = None


def common_spread(launch_node, capture_node):
    """Late minus early on the clock path that launch and capture share."""
    a, b = launch_node, capture_node
    while a.depth > b.depth:
        a = a.parent
    while b.depth > a.depth:
        b = b.parent
    while a is not b:
        a, b = a.parent, b.parent
        if a is None or b is None:
            return 0
    return a.late - a.early


def refine(predecessors, arrival, starts, check, limit):
    """Exact slack at an endpoint, with the shared clock path counted once.

    Only pins whose earliest arrival can still come in under limit are followed back."""
    bound = {check.endpoint: 0}
    heap = [(0, check.endpoint)]
    worst = math.inf
    while heap:
        distance, pin = heapq.heappop(heap)
        if distance > bound.get(pin, math.inf):
            continue
        start = starts.get(pin)
        if start is not None and start[0] == check.launch_key:
            key, node, time = start
            credit = common_spread(node, check.capture_node)
            slack = time + distance - check.required + credit
            if slack < worst:
                worst = slack
                check.start = pin
                check.terms = (node.early, time - node.early, distance, check.capture_node.late, check.hold,
                               check.relation, credit)
        for source, delay in predecessors.get(pin, ()):
            total = distance + delay
            early = arrival.get(source, {}).get(check.launch_key)
            if early is None or early + total >= limit:
                continue
            if total < bound.get(source, math.inf):
                bound[source] = total
                heapq.heappush(heap, (total, source))
    if check.start is None:
        raise RuntimeError(f"no start found back from {check.endpoint}")
    return worst


# ---------------------------------------------------------------------------
# Report

def clock_label(info):
    """The net that reaches most of the clock's pins."""
    names = sorted(info["names"].items(), key=lambda item: (-item[1], item[0]))
    name = names[0][0].replace("$glbnet$", "") if names else info["source"].label
    return f"{name}{' (falling)' if info['inverted'] else ''}"


def report(design, classes, pairs, free_counts, out):
    # Clock pairs
    status = 0
    print("| Launch clock | Capture clock | Endpoints | Worst slack ns | Violations |", file=out)
    print("|---|---|---|---|---|", file=out)
    total = 0
    ordered = sorted(pairs.items(), key=lambda item: item[1]["slack"])
    for (launch, capture), entry in ordered:
        total += entry["endpoints"]
        print(f"| {clock_label(classes[launch])} | {clock_label(classes[capture])} | {entry['endpoints']} | "
              f"{entry['slack'] / 1000:.3f} | {entry['violations']} |", file=out)
        status |= entry["violations"] > 0
    # Worst paths
    print("", file=out)
    print("Worst path of each pair, in ns: launch clock, clock-to-out, data, capture clock, hold, "
          "edge relation, shared clock path credit", file=out)
    for (launch, capture), entry in ordered:
        check = entry["check"]
        terms = " ".join(f"{term / 1000:.3f}" for term in check.terms)
        print(f"  {entry['slack'] / 1000:7.3f}  {check.start[0]}.{check.start[1]} -> "
              f"{check.endpoint[0]}.{check.endpoint[1]}  [{terms}]", file=out)
    # Everything not checked
    print("", file=out)
    print(f"clock sources: {', '.join(sorted(source.label for source in design.sources.values()))}", file=out)
    print("related: a clock with itself, outputs of one PLL, an edge clock with its CLKDIVF word clock", file=out)
    unrelated = collections.defaultdict(set)
    for a in classes:
        for b in classes:
            if a != b and design.relate(classes[a], classes[b]) is None:
                unrelated[clock_label(classes[a])].add(clock_label(classes[b]))
    print(f"unrelated clock pairs, not hold paths: {sum(len(b) for b in unrelated.values())}", file=out)
    for launch, captures in sorted(unrelated.items()):
        print(f"  {launch} to {', '.join(sorted(captures))}", file=out)
    for reason, count in sorted(free_counts.items()):
        print(f"not a register path: {count} pins ({reason})", file=out)
    unknown = sorted({node for info in classes.values() for node in info["unknown"]})
    if unknown:
        print(f"clock cells without a figure, taken as equal on both sides: {', '.join(unknown)}", file=out)
    if design.assumed:
        bound = design.figures.iologic_hold_bound()[1] / 1000
        listed = ", ".join(f"{what} ({count})" for what, count in sorted(design.assumed.items()))
        print(f"assumed hold of {bound:.3f} ns, the largest IOLOGIC hold, for pins without their own: {listed}",
              file=out)
    for problem in sorted(set(design.problems))[:50]:
        print(f"cannot analyse: {problem}", file=out)
    if design.problems:
        print(f"cannot analyse: {len(set(design.problems))} problems in all", file=out)
        status = 1
    if not pairs:
        print("no register-to-register path was found", file=out)
        status = 1
    print(f"endpoints analysed: {total}", file=out)
    print(f"hold: {'PASS' if status == 0 else 'FAIL'}", file=out)
    return status


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr-ecp5 --write")
    parser.add_argument("--lpf", help="constraints, for the PLL input frequencies")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--graph", help="keep the routed delays in this file")
    args = parser.parse_args()

    # Routed delays from nextpnr
    figures = Figures(DATABASE / f"speed_{args.speed}")
    with tempfile.TemporaryDirectory() as scratch:
        graph_path = args.graph or os.path.join(scratch, "graph.json")
        if os.path.exists(graph_path):
            os.remove(graph_path)
        log_path = os.path.join(scratch, "nextpnr.log")
        environment = dict(os.environ, HOLD_CHECK_GRAPH=graph_path)
        command = NEXTPNR + ["--json", args.routed, "--run", os.path.abspath(__file__), "--log", log_path]
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if result.returncode != 0 or not os.path.exists(graph_path):
            tail = pathlib.Path(log_path).read_text().splitlines()[-10:] if os.path.exists(log_path) else []
            print("\n".join(tail))
            print(f"hold: FAIL, nextpnr-ecp5 could not read {args.routed} (exit {result.returncode})")
            return 1
        graph = json.loads(pathlib.Path(graph_path).read_text())

    # Paths and report
    design = Design(graph, figures, lpf_frequencies(args.lpf))
    classes, pairs, free_counts = analyse(design)
    return report(design, classes, pairs, free_counts, sys.stdout)


if "ctx" in globals():
    dump_routed(ctx, os.environ["HOLD_CHECK_GRAPH"])  # noqa: F821
elif __name__ == "__main__":
    sys.exit(main())
