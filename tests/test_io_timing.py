"""I/O timing on small routed graphs written by hand, against the pad-to-register and register-to-pad sums."""

import importlib.util
import io
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("io_timing", ROOT / "scripts" / "io_timing.py")
io_timing = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(io_timing)

# Grade 8 figures (ps, minimum and maximum), typed in from the Trellis timing database
ODDRX1F_CLOCK_TO_OUT = (739, 743)
LVCMOS25_OUT = (1736, 1766)
LVCMOS25_ENABLE = (1747, 1940)
LVDS_IN = (437, 437)
IDDRX2F_SETUP_HOLD = (284, 98)
SLICE_CLOCK_TO_Q = (328, 395)
LUT = (153, 180)


class Graph:
    """A routed design as the nextpnr side of the script writes it."""

    def __init__(self):
        self.cells = {}
        self.nets = {}

    def cell(self, name, cell_type, ports, params=None, attrs=None):
        self.cells[name] = {"type": cell_type, "bel": f"X1/Y1/{name}", "params": params or {},
                            "attrs": attrs or {}, "ports": {port: [direction, None] for port, direction in ports.items()}}

    def net(self, name, driver, *users):
        """Users are (cell, port, minimum ps, maximum ps) with an optional flag for dedicated wiring."""
        self.nets[name] = {"driver": list(driver) if driver else None,
                           "users": [[*user, False] if len(user) == 4 else list(user) for user in users]}
        if driver:
            self.cells[driver[0]]["ports"][driver[1]][1] = name
        for user in users:
            self.cells[user[0]]["ports"][user[1]][1] = name

    def pll(self, clock, *users):
        if "pll" not in self.cells:
            self.cell("pll", "EHXPLLL", {"CLKOP": "OUT", "CLKOS": "OUT"})
            self.cell("buffer", "DCCA", {"CLKI": "IN", "CLKO": "OUT"})
            self.net("pll_out", ("pll", "CLKOP"), ("buffer", "CLKI", 40, 50))
        self.net(clock, ("buffer", "CLKO"), *users)

    def pad(self, pin, io_type, direction, ports):
        self.cell(f"{pin}$io", "TRELLIS_IO", {"B": "INOUT", **ports}, {"DIR": direction}, {"IO_TYPE": io_type})
        self.net(pin, None, (f"{pin}$io", "B", None, None))

    def run(self):
        figures = io_timing.Figures(io_timing.DATABASE / "speed_8")
        design = io_timing.Design({"cells": self.cells, "nets": self.nets}, figures)
        rows, left_out, problems = io_timing.analyse(design)
        out = io.StringIO()
        status = io_timing.report(design, rows, left_out, problems, out)
        return status, out.getvalue(), {(row.pin, row.role.split()[0]): row for row in rows}


def address_pin(graph, pin="sram_a[0]", clock_arc=(200, 210)):
    graph.pad(pin, "LVCMOS25", "OUTPUT", {"IOLDO": "IN"})
    graph.cell(f"{pin}$iol", "SIOLOGIC", {"CLK": "IN", "IOLDO": "OUT"}, {"MODE": "IDDRX1_ODDRX1"})
    graph.net(f"{pin}$out", (f"{pin}$iol", "IOLDO"), (f"{pin}$io", "IOLDO", 100, 100))
    return (f"{pin}$iol", "CLK", *clock_arc)


def lane_pin(graph, pin="lane_p[0]"):
    graph.pad(pin, "LVDS", "INPUT", {"O": "OUT"})
    graph.cell(f"{pin}$iol", "IOLOGIC", {"PADDI": "IN", "INDD": "OUT", "DI": "IN", "ECLK": "IN", "CLK": "IN",
                                         "LOADN": "IN"},
               {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2"})
    graph.net(f"{pin}$in", (f"{pin}$io", "O"), (f"{pin}$iol", "PADDI", 50, 60))
    graph.net(f"{pin}$delayed", (f"{pin}$iol", "INDD"), (f"{pin}$iol", "DI", 100, 110))
    graph.cell(f"{pin}$stepper", "TRELLIS_FF", {"Q": "OUT"})
    graph.net(f"{pin}$load", (f"{pin}$stepper", "Q"), (f"{pin}$iol", "LOADN", 500, 600))


class TestSums:
    def test_output_pad_time_is_clock_arrival_clock_to_out_route_and_buffer(self):
        graph = Graph()
        graph.pll("sram100", address_pin(graph))
        status, text, rows = graph.run()
        row = rows["sram_a[0]", "out"]
        assert (row.arrival.low, row.arrival.high) == (240, 260)
        assert row.pad == (240 + ODDRX1F_CLOCK_TO_OUT[0] + 100 + LVCMOS25_OUT[0],
                           260 + ODDRX1F_CLOCK_TO_OUT[1] + 100 + LVCMOS25_OUT[1])
        assert status == 0 and text.endswith("io timing: PASS\n")
        assert "DCCA" in text

    def test_input_window_is_setup_and_hold_moved_by_data_and_clock_spread(self):
        graph = Graph()
        lane_pin(graph)
        graph.cell("pll_sys", "EHXPLLL", {"CLKOP": "OUT"})
        graph.cell("edge", "TRELLIS_ECLKBUF", {"ECLKI": "IN", "ECLKO": "OUT"})
        graph.net("pll_sys_out", ("pll_sys", "CLKOP"), ("edge", "ECLKI", 300, 320))
        graph.net("edge160", ("edge", "ECLKO"), ("lane_p[0]$iol", "ECLK", 0, 0, True))
        graph.pll("word80", ("lane_p[0]$iol", "CLK", 100, 100))
        status, text, rows = graph.run()
        row = rows["lane_p[0]", "in"]
        data = (LVDS_IN[0] + 50 + 100, LVDS_IN[1] + 60 + 110)
        assert row.path == data
        setup, hold = IDDRX2F_SETUP_HOLD
        assert row.window == (setup + data[1] - 300, hold + 320 - data[0])
        assert status == 0
        assert "dedicated edge-clock wiring" in text
        assert "input delay cell stepped at run time, its taps not included: 1 pins" in text

    def test_enable_from_a_fabric_register_through_an_inverter(self):
        graph = Graph()
        graph.pad("sram_dq[0]", "LVCMOS25", "OUTPUT", {"T": "IN", "I": "IN"})
        graph.cell("drive", "TRELLIS_FF", {"CLK": "IN", "Q": "OUT"})
        graph.cell("data", "TRELLIS_FF", {"CLK": "IN", "Q": "OUT"})
        graph.cell("invert", "TRELLIS_COMB", {"A": "IN", "F": "OUT"}, {"MODE": "LOGIC"})
        graph.net("drive_q", ("drive", "Q"), ("invert", "A", 700, 900))
        graph.net("drive_n", ("invert", "F"), ("sram_dq[0]$io", "T", 1000, 1200))
        graph.net("data_q", ("data", "Q"), ("sram_dq[0]$io", "I", 400, 500))
        graph.pll("sram100_rd", ("drive", "CLK", 200, 210), ("data", "CLK", 200, 210))
        status, _, rows = graph.run()
        enable = rows["sram_dq[0]", "enable"]
        assert enable.pad == (240 + SLICE_CLOCK_TO_Q[0] + 700 + LUT[0] + 1000 + LVCMOS25_ENABLE[0],
                              260 + SLICE_CLOCK_TO_Q[1] + 900 + LUT[1] + 1200 + LVCMOS25_ENABLE[1])
        out = rows["sram_dq[0]", "out"]
        assert out.pad == (240 + SLICE_CLOCK_TO_Q[0] + 400 + LVCMOS25_OUT[0],
                           260 + SLICE_CLOCK_TO_Q[1] + 500 + LVCMOS25_OUT[1])
        assert status == 0

    def test_pins_without_a_budget_are_listed_with_their_reason(self):
        graph = Graph()
        graph.pll("sram100", address_pin(graph))
        graph.pad("sram_zz", "LVCMOS25", "OUTPUT", {"I": "IN"})
        status, text, _ = graph.run()
        assert "not budgeted (held at one level): sram_zz" in text
        assert status == 0


class TestFailures:
    def test_clock_from_logic_fails_and_names_the_pin(self):
        graph = Graph()
        graph.cell("gate", "TRELLIS_COMB", {"A": "IN", "F": "OUT"}, {"MODE": "LOGIC"})
        graph.net("gated", ("gate", "F"), address_pin(graph))
        status, text, _ = graph.run()
        assert status == 1
        assert "cannot analyse: sram_a[0]: clock of sram_a[0]$iol.CLK comes from TRELLIS_COMB gate.F" in text
        assert text.endswith("io timing: FAIL\n")

    def test_enable_beyond_the_budget_fails(self):
        graph = Graph()
        graph.pad("sram_dq[1]", "LVCMOS25", "OUTPUT", {"T": "IN", "I": "IN"})
        graph.cell("drive", "TRELLIS_FF", {"CLK": "IN", "Q": "OUT"})
        graph.cell("data", "TRELLIS_FF", {"CLK": "IN", "Q": "OUT"})
        graph.net("drive_q", ("drive", "Q"), ("sram_dq[1]$io", "T", 7000, 7100))
        graph.net("data_q", ("data", "Q"), ("sram_dq[1]$io", "I", 400, 500))
        graph.pll("sram100_rd", ("drive", "CLK", 200, 210), ("data", "CLK", 200, 210))
        status, text, rows = graph.run()
        latest = 260 + SLICE_CLOCK_TO_Q[1] + 7100 + LVCMOS25_ENABLE[1]
        assert rows["sram_dq[1]", "enable"].pad[1] == latest > io_timing.PAD_LIMITS["SRAM", "enable"]
        assert status == 1
        assert f"sram_dq[1]: enable reaches the pad {latest / 1000:.3f} ns after its clock edge" in text

    def test_unrouted_sink_fails(self):
        graph = Graph()
        graph.pll("sram100", address_pin(graph, clock_arc=(None, None)))
        status, text, _ = graph.run()
        assert status == 1
        assert "sram_a[0]: net sram100 into sram_a[0]$iol.CLK is not routed" in text

    def test_unknown_port_fails(self):
        graph = Graph()
        graph.pll("sram100", address_pin(graph))
        graph.pad("spare_out", "LVCMOS25", "OUTPUT", {"I": "IN"})
        status, text, _ = graph.run()
        assert status == 1
        assert "cannot analyse: spare_out: port belongs to no interface" in text

    def test_io_standard_without_a_figure_fails(self):
        graph = Graph()
        graph.pll("sram100", address_pin(graph))
        graph.cells["sram_a[0]$io"]["attrs"]["IO_TYPE"] = "HSUL12"
        status, text, _ = graph.run()
        assert status == 1
        assert "sram_a[0]: no output buffer figure for HSUL12" in text

    def test_input_without_a_register_fails(self):
        graph = Graph()
        graph.pad("request_p", "LVDS", "INPUT", {"O": "OUT"})
        graph.cell("fabric", "TRELLIS_FF", {"M": "IN"})
        graph.net("request_in", ("request_p$io", "O"), ("fabric", "M", 900, 1000))
        status, text, _ = graph.run()
        assert status == 1
        assert "cannot analyse: request_p: input reaches no I/O register" in text

    def test_empty_design_fails(self):
        status, text, _ = Graph().run()
        assert status == 1
        assert "the design has no I/O cell" in text

    def test_missing_routed_design_fails(self, tmp_path, monkeypatch, capsys):
        monkeypatch.setattr("sys.argv", ["io_timing.py", str(tmp_path / "absent.json")])
        assert io_timing.main() == 1
        assert "io timing: FAIL" in capsys.readouterr().out

    def test_missing_database_fails(self, tmp_path):
        with pytest.raises(SystemExit, match="cannot read the cell figures"):
            io_timing.Figures(tmp_path)
