"""Known misses of the case lists: a listed case passes as a miss only on the failure its entry names."""

import importlib.util
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("run_cases", ROOT / "tools" / "run_cases.py")
run_cases = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(run_cases)

EXPECTED = ["event 601", "hits: 23 lost, 0 ghost, 0 misordered",
            "reg_read 0x22c at 273000 ns: read 14 (0x0000000e), expected 15"]

# The checker's output on the listed miss of the sys40 reset case, shortened
LISTED_FAILURE = """\
case reset_sys40.stim: board time loaded at 76000 ns with offset 0xa4d6e6ec (+-8 ticks), 222 hits stored
  premature: event 601 answered at 255598 ns, before its window was complete at 266915 ns
  hits: event 601: 23 lost, 0 ghost, 0 misordered of 23 expected
  header: event 601 fragment 0: flags 0xa0 expected 0x80
events: 16 predicted, 9 required, 16 answered, 16 datagrams, 0 sequence numbers spent on cut datagrams
  hits: 23 lost, 0 ghost, 0 misordered; 0 datagram format errors
  register: reg_read 0x22c at 273000 ns: read 14 (0x0000000e), expected 15
registers: 30 operations, 30 replies, 0 without a reply, 25 values compared
FAIL: 1 header, 1 hits, 1 premature, 1 register
"""


def test_list_entry_names_its_failures(tmp_path):
    listing = tmp_path / "cases.txt"
    listing.write_text('# comment\nsmoke\nreset_sys40 known-miss "event 601" "read 14" one request answered as expired\n'
                       'long=other known-miss "flags 16" a delayed frame -- --figures\n')
    cases = run_cases.parse_list(listing)
    assert cases["smoke"] == ("smoke", [], None, None)
    assert cases["reset_sys40"] == ("reset_sys40", [], ["event 601", "read 14"], "one request answered as expired")
    assert cases["long"] == ("other", ["--figures"], ["flags 16"], "a delayed frame")


@pytest.mark.parametrize("entry", ["reset_sys40 known-miss one request answered as expired",
                                   'reset_sys40 known-miss "event 601"'])
def test_entry_without_expected_failure_or_reason_is_refused(tmp_path, entry):
    listing = tmp_path / "cases.txt"
    listing.write_text(entry + "\n")
    with pytest.raises(SystemExit):
        run_cases.parse_list(listing)


def test_listed_failure_is_a_miss():
    assert run_cases.expected_miss(LISTED_FAILURE, EXPECTED) == (True, "")


@pytest.mark.parametrize("change, reason", [
    ("  register: reg_read 0x22c at 273000 ns: read 14 (0x0000000e), expected 15\n",
     "expected failure not seen"),
    ("FAIL: 1 header, 1 hits, 1 premature, 1 register\n",
     "other failure"),
])
def test_other_failure_is_not_a_miss(change, reason):
    if change.startswith("FAIL"):
        output = LISTED_FAILURE.replace(change, "  register: reg_write 0x00c at 90000 ns: no reply\n"
                                                "FAIL: 1 header, 1 hits, 1 premature, 2 register\n")
    else:
        output = LISTED_FAILURE.replace(change, "")
    listed, message = run_cases.expected_miss(output, EXPECTED)
    assert not listed
    assert message.startswith(reason)


def test_more_lost_hits_are_not_a_miss():
    output = LISTED_FAILURE.replace("  hits: 23 lost,", "  hits: 46 lost,").replace(
        "  header: event 601", "  hits: event 605: 23 lost, 0 ghost, 0 misordered of 23 expected\n  header: event 601")
    assert not run_cases.expected_miss(output, EXPECTED)[0]


def test_pass_or_no_checker_output_is_not_a_miss():
    assert not run_cases.expected_miss("events: 16 predicted\nPASS\n", EXPECTED)[0]
    assert not run_cases.expected_miss("", EXPECTED)[0]


def test_crashed_simulation_of_a_listed_case_fails_the_run(tmp_path):
    simulator = tmp_path / "crash.sh"
    simulator.write_text("#!/bin/sh\necho 'Segmentation fault'\nexit 139\n")
    simulator.chmod(0o755)
    stimuli = tmp_path / "stimuli"
    stimuli.mkdir()
    (stimuli / "listed_only.stim").write_text("")
    listing = tmp_path / "cases.txt"
    listing.write_text('listed_only known-miss "event 601" one request answered as expired\n')
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "run_cases.py"), "--sim", str(simulator),
                             "--out", str(tmp_path / "runs"), "--list", str(listing), "--stimuli", str(stimuli),
                             "--jobs", "1"], capture_output=True, text=True, env={**os.environ, "PYTHONPATH": ""})
    assert result.returncode == 1, result.stdout
    assert "FAIL listed_only: listed as a known miss" in result.stdout
    assert "the checker did not run" in result.stdout
