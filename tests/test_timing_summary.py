"""Release verdict of routed seeds on small reports written by hand: the SRAM data paths between sram100 and sram100_rd."""

import importlib.util
import io
import json
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("timing_summary", ROOT / "scripts" / "timing_summary.py")
timing_summary = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(timing_summary)

CLOCKS = {"sys40": 40, "$glbnet$word80_left": 80, "$glbnet$word80_right": 80, "core80": 80,
          "sram100": 100, "tx125": 125, "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125}


def path(source, target, *steps):
    return {"from": f"posedge {source}", "to": f"posedge {target}",
            "path": [{"type": kind, "delay": delay} for kind, delay in steps]}


def write_report(folder, paths):
    report = {"fmax": {name: {"achieved": mhz * 1.1, "constraint": mhz} for name, mhz in CLOCKS.items()},
              "critical_paths": paths}
    file = folder / "report.json"
    file.write_text(json.dumps(report))
    return file


# Write data launched by sram100 reaches an ODDRX1F on sram100_rd, read data from an
# IDDRX1F on sram100_rd reaches a slice register on sram100
WRITE = path("sram100", "sram100_rd", ("clk-to-q", 0.395), ("routing", 1.2), ("setup", 0.1))
READ = path("sram100_rd", "sram100", ("clk-to-q", 0.5), ("routing", 1.4), ("setup", 0.0))
FIFO = path("core80", "sram100", ("clk-to-q", 0.395), ("routing", 7.0), ("setup", 0.1))


def crossings(tmp_path, paths):
    clocks, missing, found = timing_summary.summarize(write_report(tmp_path, paths))
    return missing, {(source, target): (delay, bound) for source, target, delay, bound in found}


def test_sram_paths_within_their_windows(tmp_path):
    missing, found = crossings(tmp_path, [WRITE, READ, FIFO])
    assert missing == []
    assert found["sram100", "sram100_rd"] == pytest.approx((1.595, 6.775))
    assert found["sram100_rd", "sram100"] == pytest.approx((1.9, 3.125))
    assert found["core80", "sram100"] == pytest.approx((7.495, 10.0))


def test_read_capture_of_5_ns_fails(tmp_path):
    slow = path("sram100_rd", "sram100", ("clk-to-q", 0.5), ("routing", 4.5), ("setup", 0.0))
    _, found = crossings(tmp_path, [WRITE, slow, FIFO])
    delay, bound = found["sram100_rd", "sram100"]
    assert delay > bound


def test_write_path_counts_the_capture_setup(tmp_path):
    # 6.8 ns of data path is inside 6.875 ns but not once the 0.1 ns setup is taken off
    late = path("sram100", "sram100_rd", ("clk-to-q", 0.4), ("routing", 6.4), ("setup", 0.1))
    _, found = crossings(tmp_path, [late, READ, FIFO])
    delay, bound = found["sram100", "sram100_rd"]
    assert delay == pytest.approx(6.8)
    assert delay > bound


@pytest.mark.parametrize("left_out", ["write", "read"])
def test_missing_sram_path_fails_the_seed(tmp_path, left_out):
    paths = [FIFO] + ([READ] if left_out == "write" else [WRITE])
    missing, _ = crossings(tmp_path, paths)
    assert missing == (["sram100 -> sram100_rd"] if left_out == "write" else ["sram100_rd -> sram100"])

    seeds = []
    for seed in range(1, 5):
        folder = tmp_path / f"seed_{seed}"
        folder.mkdir()
        (folder / "hold.txt").write_text("hold: PASS\n")
        seeds.append(write_report(folder, paths if seed == 1 else [WRITE, READ, FIFO]))
    out = io.StringIO()
    results = timing_summary.report_seeds(seeds, out)
    assert [setup for setup, _ in results] == [False, True, True, True]
    assert timing_summary.verdict(results, out) is False
    assert "| missing | | NO |" in out.getvalue()
