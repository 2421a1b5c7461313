"""Hold check on small routed graphs written by hand, against the hold rule and the PLL phase rule."""

import importlib.util
import io
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("hold_check", ROOT / "scripts" / "hold_check.py")
hold_check = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(hold_check)

SPEED = hold_check.DATABASE / "speed_8"

# Slice figures of grade 8 (ps, minimum and maximum): clock-to-out CLK to Q0, hold of M0
CLOCK_TO_Q0 = (329, 395)
HOLD_M0 = (196, 231)

# PLL_XTAL as the clock plan sets it: 25 MHz in, VCO 800 MHz, sram100 on CLKOP, core80 on
# CLKOS, sram100_rd on CLKOS2 a quarter period behind sram100
PLL_XTAL = {"CLKI_DIV": "1", "CLKFB_DIV": "4", "FEEDBK_PATH": "CLKOP",
            "CLKOP_DIV": "8", "CLKOP_CPHASE": "7", "CLKOP_FPHASE": "0",
            "CLKOS_DIV": "10", "CLKOS_CPHASE": "9", "CLKOS_FPHASE": "0",
            "CLKOS2_DIV": "8", "CLKOS2_CPHASE": "9", "CLKOS2_FPHASE": "0"}


class Graph:
    """A routed design as the nextpnr side of the check writes it."""

    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.slices = 0

    def cell(self, name, cell_type, ports, params=None, bel=None):
        if bel is None and cell_type == "TRELLIS_FF":
            self.slices += 1
            bel = f"X{self.slices}/Y10/SLICEA.FF0"
        self.cells[name] = [cell_type, bel or f"X1/Y1/{name}", params or {}, {}]
        for port, direction in ports.items():
            self.cells[name][3][port] = [direction, None]

    def net(self, name, driver, *users):
        """Users are (cell, port, early ps, late ps)."""
        self.nets[name] = {"driver": list(driver) if driver else None, "users": [list(user) for user in users]}
        if driver:
            self.cells[driver[0]][3][driver[1]][1] = name
        for cell, port, _, _ in users:
            self.cells[cell][3][port][1] = name

    def flop(self, name):
        self.cell(name, "TRELLIS_FF", {"CLK": "IN", "M": "IN", "Q": "OUT"})

    def check(self, lpf=None):
        figures = hold_check.Figures(SPEED)
        design = hold_check.Design({"cells": self.cells, "nets": self.nets}, figures, lpf or {})
        classes, pairs, free = hold_check.analyse(design)
        out = io.StringIO()
        status = hold_check.report(design, classes, pairs, free, out)
        return status, out.getvalue(), pairs


def pad_clock(graph, launch_clock, capture_clock):
    graph.cell("clock_pad", "TRELLIS_IO", {"O": "OUT", "B": "INOUT"})
    graph.net("clock_pin", None, ("clock_pad", "B", None, None))
    graph.net("clock", ("clock_pad", "O"), ("launch", "CLK", *launch_clock), ("capture", "CLK", *capture_clock))


def register_pair(graph, data):
    graph.flop("launch")
    graph.flop("capture")
    graph.net("data", ("launch", "Q"), ("capture", "M", *data))


class TestHoldCheck:
    def test_slack_is_early_data_against_late_capture_clock_and_hold(self):
        graph = Graph()
        register_pair(graph, (200, 260))
        pad_clock(graph, (500, 600), (700, 900))
        status, text, pairs = graph.check()
        (entry,) = pairs.values()
        expected = 500 + CLOCK_TO_Q0[0] + 200 - (900 + HOLD_M0[1])
        assert entry["slack"] == pytest.approx(expected)
        assert entry["endpoints"] == 1
        assert (status == 1) == (expected < 0)

    def test_capture_clock_late_by_more_than_the_data_fails(self):
        graph = Graph()
        register_pair(graph, (100, 120))
        pad_clock(graph, (300, 350), (1500, 1800))
        status, text, _ = graph.check()
        assert status == 1
        assert text.rstrip().endswith("hold: FAIL")

    def test_pair_on_one_clock_net_with_little_skew_passes(self):
        graph = Graph()
        register_pair(graph, (150, 200))
        pad_clock(graph, (600, 700), (620, 720))
        status, text, _ = graph.check()
        assert status == 0, text
        assert text.rstrip().endswith("hold: PASS")

    def test_clock_generated_by_a_register_cannot_be_analysed(self):
        graph = Graph()
        register_pair(graph, (150, 200))
        graph.flop("divider")
        pad_clock(graph, (600, 700), (0, 0))
        del graph.nets["clock"]["users"][1]
        graph.net("divided", ("divider", "Q"), ("capture", "CLK", 100, 120))
        graph.net("clock_to_divider", None, ("divider", "CLK", None, None))
        status, text, _ = graph.check()
        assert status == 1
        assert "cannot analyse" in text and "unknown clock source" in text

    def test_cell_type_without_figures_cannot_be_analysed(self):
        graph = Graph()
        register_pair(graph, (150, 200))
        pad_clock(graph, (600, 700), (620, 720))
        graph.cell("multiplier", "MULT18X18D", {"A0": "IN"})
        graph.nets["data"]["users"].append(["multiplier", "A0", 100, 110])
        graph.cells["multiplier"][3]["A0"][1] = "data"
        status, text, _ = graph.check()
        assert status == 1
        assert "MULT18X18D multiplier: cell type" in text


def pll_outputs(graph, first, second):
    """launch on PLL output first, capture on output second, both through one DCCA each."""
    graph.cell("xtal", "TRELLIS_IO", {"O": "OUT", "B": "INOUT"})
    graph.net("xtal_pin", None, ("xtal", "B", None, None))
    ports = {"CLKI": "IN", "CLKFB": "IN", "CLKOP": "OUT", "CLKOS": "OUT", "CLKOS2": "OUT"}
    graph.cell("pll", "EHXPLLL", ports, PLL_XTAL)
    graph.net("xtal_in", ("xtal", "O"), ("pll", "CLKI", 0, 0))
    for side, output in (("launch", first), ("capture", second)):
        graph.cell(f"{side}_buffer", "DCCA", {"CLKI": "IN", "CLKO": "OUT"})
        graph.net(f"{side}_raw", ("pll", output), (f"{side}_buffer", "CLKI", 100, 100))
        graph.net(f"{side}_clock", (f"{side}_buffer", "CLKO"), (side, "CLK", 400, 400))
    graph.nets["launch_raw"]["users"].append(["pll", "CLKFB", 0, 0])
    graph.cells["pll"][3]["CLKFB"][1] = "launch_raw"


@pytest.mark.parametrize("first, second, relation_ns", [
    ("CLKOS", "CLKOP", 0.0),      # core80 to sram100: edges meet every 50 ns
    ("CLKOS2", "CLKOP", -2.5),    # sram100_rd to sram100: capture edge 2.5 ns before launch
    ("CLKOP", "CLKOS2", -7.5),    # sram100 to sram100_rd: the previous capture edge is 7.5 ns back
])
def test_outputs_of_one_pll_are_related_by_their_phase(first, second, relation_ns):
    graph = Graph()
    register_pair(graph, (150, 200))
    pll_outputs(graph, first, second)
    status, text, pairs = graph.check({"xtal_pin": 25.0})
    (entry,) = pairs.values()
    expected = 500 + CLOCK_TO_Q0[0] + 150 - (500 + HOLD_M0[1] + relation_ns * 1000)
    assert entry["slack"] == pytest.approx(expected)
    assert status == 0, text


def test_pll_without_input_frequency_cannot_relate_its_outputs():
    graph = Graph()
    register_pair(graph, (150, 200))
    pll_outputs(graph, "CLKOS2", "CLKOP")
    status, text, _ = graph.check({})
    assert status == 1
    assert "period is unknown" in text


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
