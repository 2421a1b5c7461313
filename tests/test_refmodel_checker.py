"""The result checker against ideal and doctored captures, and the committed cases."""

import filecmp
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

from refmodel import Settings, load_stimulus, predict  # noqa: E402
from refmodel.synthetic import write_capture  # noqa: E402
import check_results  # noqa: E402
import gen_stimulus  # noqa: E402

CASES = ROOT / "tests" / "cases"
CI_CASES = [name for name in gen_stimulus.SCENARIOS if name not in gen_stimulus.FULL_LENGTH]


def check(case, run_dir):
    lines = []
    status = check_results.run(CASES / f"{case}.stim", run_dir, Settings(), out=lines.append)
    return status, "\n".join(lines)


def ideal_capture(tmp_path_factory, case):
    """Capture written from the model's own prediction of a committed case."""
    stimulus = load_stimulus(CASES / f"{case}.stim")
    folder = tmp_path_factory.mktemp(f"{case}_ideal")
    write_capture(stimulus, predict(stimulus)[0], folder, Settings())
    return folder


@pytest.fixture(scope="module")
def smoke_capture(tmp_path_factory):
    return ideal_capture(tmp_path_factory, "smoke")


@pytest.fixture
def doctored(smoke_capture, tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(smoke_capture, folder)
    return folder


def rewrite(path, change):
    lines = path.read_text().splitlines()
    change(lines)
    path.write_text("\n".join(lines) + "\n")


def set_replies(run, address, value):
    """Every reply to a read of the register at address carries value."""
    def edit(lines):
        found = False
        for number, text in enumerate(lines):
            fields = text.split()
            if int(fields[3], 16) & 0xFFFF == address:
                fields[4] = f"{value:08x}"
                lines[number] = " ".join(fields)
                found = True
        assert found, f"no reply for 0x{address:03x}"
    rewrite(run / "registers.txt", edit)


def busiest_datagram(lines):
    return max(range(len(lines)), key=lambda index: len(lines[index].split()))


def test_ideal_capture_passes(smoke_capture):
    status, text = check("smoke", smoke_capture)
    assert status == 0, text
    assert "0 lost, 0 ghost, 0 misordered" in text


def test_dropped_hit_is_lost(doctored):
    def drop(lines):
        index = busiest_datagram(lines)
        fields = lines[index].split()
        del fields[7]
        lines[index] = " ".join(fields)
    rewrite(doctored / "events.txt", drop)
    status, text = check("smoke", doctored)
    assert status == 1
    assert "1 lost, 0 ghost, 0 misordered" in text


def test_extra_hit_is_a_ghost(doctored):
    def add(lines):
        index = busiest_datagram(lines)
        fields = lines[index].split()
        fields.insert(7, f"{int(fields[6], 16) ^ 0x00200000:08x}")
        lines[index] = " ".join(fields)
    rewrite(doctored / "events.txt", add)
    status, text = check("smoke", doctored)
    assert status == 1
    assert "0 lost, 1 ghost, 0 misordered" in text


def test_swapped_hits_are_misordered(doctored):
    def swap(lines):
        index = busiest_datagram(lines)
        fields = lines[index].split()
        assert fields[6] != fields[7]
        fields[6], fields[7] = fields[7], fields[6]
        lines[index] = " ".join(fields)
    rewrite(doctored / "events.txt", swap)
    status, text = check("smoke", doctored)
    assert status == 1
    assert "0 lost, 0 ghost, 1 misordered" in text


def test_bad_crc_flag_fails(doctored):
    def spoil(lines):
        fields = lines[-4].split()
        fields[-1] = "0"
        lines[-4] = " ".join(fields)
    rewrite(doctored / "primitives.txt", spoil)
    status, text = check("smoke", doctored)
    assert status == 1
    assert "primitive crc" in text


def test_bad_crc_bytes_fail(doctored):
    from refmodel.line import crc16

    def append_crc(lines):
        for index, text in enumerate(lines):
            fields = text.split()
            data = bytes.fromhex(fields[2])
            value = crc16(data) ^ (1 if index == len(lines) - 4 else 0)
            fields[2] += f"{value:04x}"
            lines[index] = " ".join(fields)
    rewrite(doctored / "primitives.txt", append_crc)
    status, text = check("smoke", doctored)
    assert status == 1
    assert "FAIL: 1 primitive crc" in text


def test_primitive_content_and_latency_fail(doctored):
    def spoil(lines):
        fields = lines[-5].split()
        fields[1] = f"{float(fields[1]) + 60.0:.2f}"
        lines[-5] = " ".join(fields)
        fields = lines[-6].split()
        fields[2] = fields[2][:10] + ("1" if fields[2][10] != "1" else "2") + fields[2][11:]
        lines[-6] = " ".join(fields)
    rewrite(doctored / "primitives.txt", spoil)
    status, text = check("smoke", doctored)
    assert status == 1
    assert "primitive latency" in text and "primitive content" in text


def shift_frame(doctored, shift_ns):
    def spoil(lines):
        fields = lines[-5].split()
        fields[1] = f"{float(fields[1]) + shift_ns:.2f}"
        lines[-5] = " ".join(fields)
    rewrite(doctored / "primitives.txt", spoil)
    return check("smoke", doctored)


def test_frame_inside_the_latency_band_passes(doctored):
    status, text = shift_frame(doctored, 56.0)
    assert status == 0, text


def test_frame_before_its_latency_fails(doctored):
    status, text = shift_frame(doctored, -1.0)
    assert status == 1
    assert "FAIL: 1 primitive latency" in text


def test_frame_past_three_microseconds_fails(tmp_path_factory):
    folder = ideal_capture(tmp_path_factory, "latency_limits")
    assert check("latency_limits", folder)[0] == 0

    def spoil(lines):
        fields = lines[-3].split()
        fields[1] = f"{float(fields[1]) + 120.0:.3f}"
        lines[-3] = " ".join(fields)
    rewrite(folder / "primitives.txt", spoil)
    status, text = check("latency_limits", folder)
    assert status == 1
    assert "primitive 3 us" in text and "primitive latency" in text


def test_register_mismatch_fails(doctored):
    def spoil(lines):
        fields = lines[-1].split()
        fields[-1] = f"{int(fields[-1], 16) + 1:08x}"
        lines[-1] = " ".join(fields)
    rewrite(doctored / "registers.txt", spoil)
    status, text = check("smoke", doctored)
    assert status == 1
    assert "register" in text


def test_missing_and_unparsable_captures_fail(doctored):
    (doctored / "busy.txt").unlink()
    status, text = check("smoke", doctored)
    assert status == 1 and "busy.txt is missing" in text
    (doctored / "busy.txt").write_text("1000 maybe\n")
    status, text = check("smoke", doctored)
    assert status == 1


def test_busy_falling_before_the_store_starts_fails(doctored):
    def fall_early(lines):
        time_ns, level = lines[1].split()
        assert level == "0" and float(time_ns) > 103_800
        lines[1] = "80000.00 0"
    rewrite(doctored / "busy.txt", fall_early)
    status, text = check("smoke", doctored)
    assert status == 1 and "busy: low at 80" in text and "while admission waits for the store to start" in text


def test_unexplained_or_missing_reset_fails(doctored):
    rewrite(doctored / "resets.txt", lambda lines: lines.extend(["150000 tx125 1", "150400 tx125 0"]))
    status, text = check("smoke", doctored)
    assert status == 1 and "tx125 went into reset at 150000 ns" in text
    (doctored / "resets.txt").unlink()
    status, text = check("smoke", doctored)
    assert status == 1 and "resets.txt is missing" in text


@pytest.fixture(scope="module")
def core_reset_capture(tmp_path_factory):
    return ideal_capture(tmp_path_factory, "reset_core80")


def test_datagram_numbers_restart_only_at_a_core80_reset(core_reset_capture, tmp_path):
    run = tmp_path / "run"
    shutil.copytree(core_reset_capture, run)
    assert check("reset_core80", run)[0] == 0

    # Numbers starting again before the reset are a fault
    def renumber(lines):
        fields = lines[1].split()
        fields[4] = f"{int(fields[4], 16) & 0xFFFF0000:08x}"
        lines[1] = " ".join(fields)
    rewrite(run / "events.txt", renumber)
    status, text = check("reset_core80", run)
    assert status == 1 and "sequence" in text


def test_aborted_answer_only_for_a_held_request(tmp_path_factory, tmp_path):
    capture = ideal_capture(tmp_path_factory, "clock_loss_epoch_abort")
    assert check("clock_loss_epoch_abort", capture)[0] == 0

    def run_with(event, change):
        run = tmp_path / f"run_{event:08x}_{change.__name__}"
        shutil.copytree(capture, run)

        def edit(lines):
            number = next(number for number, text in enumerate(lines) if int(text.split()[2], 16) == event)
            fields = lines[number].split()
            fields[1] = f"{int(fields[1], 16) | 0x1000:08x}"
            lines[number] = " ".join(change(fields))
        rewrite(run / "events.txt", edit)
        return check("clock_loss_epoch_abort", run)

    def shortened(fields):
        return fields[:-5]

    def respelled(fields):
        return fields[:-6] + [f"{int(fields[-5], 16) ^ 1:08x}"]

    # A request the epoch finds in an extractor may end early, with a prefix of its hits
    assert run_with(0xE9A0_0000, shortened)[0] == 0
    status, text = run_with(0xE9A0_0000, respelled)
    assert status == 1 and "event 3919577088" in text
    status, text = run_with(0xE9A1_0000, shortened)
    assert status == 1 and "event 3919642624" in text


def test_cut_datagram_must_be_counted_lost(tmp_path_factory, tmp_path):
    capture = ideal_capture(tmp_path_factory, "reset_tx125_burst")
    assert check("reset_tx125_burst", capture)[0] == 0
    run = tmp_path / "run"
    shutil.copytree(capture, run)

    # One answer cut after the first reset: its sequence number is spent, TX_LOST_DATAGRAMS still reads 0
    def cut(lines):
        reset_ns = next(op.time_ns for op in load_stimulus(CASES / "reset_tx125_burst.stim").host
                        if op.kind == "reg_write" and op.address == 0x02C)
        del lines[next(number for number, text in enumerate(lines) if float(text.split()[0]) > reset_ns)]
    rewrite(run / "events.txt", cut)
    status, text = check("reset_tx125_burst", run)
    assert status == 1 and "TX_LOST_DATAGRAMS read 0" in text and "1 in the run were cut" in text

    set_replies(run, 0x274, 1)
    status, text = check("reset_tx125_burst", run)
    assert status == 0, text


def test_board_reset_is_checked(tmp_path_factory, tmp_path):
    capture = ideal_capture(tmp_path_factory, "board_reset_pool")
    assert check("board_reset_pool", capture)[0] == 0
    run = tmp_path / "run"
    shutil.copytree(capture, run)
    rewrite(run / "resets.txt", lambda lines: lines.remove(next(text for text in lines[14:] if " core80 1" in text)))
    status, text = check("board_reset_pool", run)
    assert status == 1 and "core80 was not reset" in text


def test_reply_to_a_port_in_reset_fails(tmp_path_factory, tmp_path):
    capture = ideal_capture(tmp_path_factory, "reset_rx125")
    assert check("reset_rx125", capture)[0] == 0
    run = tmp_path / "run"
    shutil.copytree(capture, run)
    # The read offered as rx125 leaves reset must not be answered
    prediction = predict(load_stimulus(CASES / "reset_rx125.stim"))[0]
    lost = [read for op, read in prediction.host_replies if read.reply == "lost"]
    assert len(lost) == 1
    reply = f"{lost[0].time_ns} {lost[0].sequence:08x} 00000000 {0x01000000 | lost[0].address:08x} 00000000"
    rewrite(run / "registers.txt", lambda lines: lines.append(reply))
    status, text = check("reset_rx125", run)
    assert status == 1 and "could not take it" in text


@pytest.fixture(scope="module")
def side_reset_capture(tmp_path_factory):
    return ideal_capture(tmp_path_factory, "word80_reset_latency")


def check_side_resets(case, run_dir):
    lines = []
    status = check_results.run(CASES / f"{case}.stim", run_dir, Settings(), out=lines.append, side_resets=True)
    return status, "\n".join(lines)


def spoil_frame(capture, tmp_path, change, case="word80_reset_latency"):
    """Copy of a capture with the first frame after the side's release that has a latency
    reference changed, and the frame as the model predicts it."""
    prediction = predict(load_stimulus(CASES / f"{case}.stim"))[0]
    release = prediction.resets[0].end_late
    frame = min((frame for frame in prediction.frames.values() if frame.timed and frame.complete_ns > release),
                key=lambda frame: frame.time_ns)
    run = tmp_path / "run"
    shutil.copytree(capture, run)

    def edit(lines):
        for number, text in enumerate(lines):
            fields = text.split()
            if fields[2].startswith(f"{frame.slot & 0xFFFFFF:06x}"):
                lines[number] = " ".join(change(fields))
                return
        raise AssertionError(f"no frame for slot 0x{frame.slot:06x}")
    rewrite(run / "primitives.txt", edit)
    return run, frame


def delayed(fields, shift_ns, flags=0x10):
    data = bytes.fromhex(fields[2])
    data = data[:47] + bytes([data[47] | flags])
    return [fields[0], f"{float(fields[1]) + shift_ns:.2f}", data.hex(), fields[3]]


def test_side_reset_frame_late_without_its_flag_fails(side_reset_capture, tmp_path):
    assert check_side_resets("word80_reset_latency", side_reset_capture)[0] == 0
    run, _ = spoil_frame(side_reset_capture, tmp_path, lambda fields: delayed(fields, 5_000.0, 0))
    assert check("word80_reset_latency", run)[0] == 0
    status, text = check_side_resets("word80_reset_latency", run)
    assert status == 1 and "primitive latency" in text and "primitive 3 us" in text, text


def test_side_reset_delayed_frame_is_counted(side_reset_capture, tmp_path):
    run, _ = spoil_frame(side_reset_capture, tmp_path, lambda fields: delayed(fields, 300.0))
    status, text = check_side_resets("word80_reset_latency", run)
    assert status == 1 and "FAIL: 1 register" in text and "0x280" in text, text

    # PRIMITIVES_DELAYED that counts the frame passes
    set_replies(run, 0x280, 1)
    status, text = check_side_resets("word80_reset_latency", run)
    assert status == 0, text


def test_side_reset_frame_flags_fail(side_reset_capture, tmp_path):
    run, _ = spoil_frame(side_reset_capture, tmp_path, lambda fields: delayed(fields, 0.0, 0x02))
    status, text = check_side_resets("word80_reset_latency", run)
    assert status == 1 and "primitive flags" in text, text


def test_side_reset_pair_frame_after_the_release_is_required(side_reset_capture, tmp_path):
    prediction = predict(load_stimulus(CASES / "word80_reset_latency.stim"))[0]
    frame = min((frame for frame in prediction.frames.values()
                 if frame.pair < 2 and frame.optional and not frame.lost_in_reset), key=lambda frame: frame.time_ns)
    run = tmp_path / "run"
    shutil.copytree(side_reset_capture, run)
    rewrite(run / "primitives.txt",
            lambda lines: lines.remove(next(line for line in lines
                                            if line.split()[2].startswith(f"{frame.slot & 0xFFFFFF:06x}"))))
    assert check("word80_reset_latency", run)[0] == 0
    status, text = check_side_resets("word80_reset_latency", run)
    assert status == 1 and f"primitive missing: slot 0x{frame.slot & 0xFFFFFF:06x}" in text, text


def test_side_reset_malformed_frame_fails(side_reset_capture, tmp_path):
    # A frame read from words shifted in the hand-over carries a slot far from every prediction,
    # here one that would pass for a frame of the preamble
    prediction = predict(load_stimulus(CASES / "word80_reset_latency.stim"))[0]
    after_ns = prediction.resets[0].end_late + 10_000.0
    slot = (prediction.first_checked_slot - 0x1000) & 0xFFFFFF
    run = tmp_path / "run"
    shutil.copytree(side_reset_capture, run)
    rewrite(run / "primitives.txt",
            lambda lines: lines.append(f"0 {after_ns:.2f} {slot:06x}{'00' * 45} 1"))
    assert check("word80_reset_latency", run)[0] == 0
    status, text = check_side_resets("word80_reset_latency", run)
    assert status == 1 and f"frame for slot 0x{slot:06x}" in text and "was not predicted" in text, text


def test_missing_busy_fails(tmp_path):
    stimulus = load_stimulus(CASES / "finding_9_request_peak.stim")
    write_capture(stimulus, predict(stimulus)[0], tmp_path, Settings())
    assert check("finding_9_request_peak", tmp_path)[0] == 0
    (tmp_path / "busy.txt").write_text("")
    status, text = check("finding_9_request_peak", tmp_path)
    assert status == 1 and "busy: low" in text


@pytest.mark.parametrize("name", CI_CASES)
def test_committed_case_is_current_and_checks(name, tmp_path):
    generated = gen_stimulus.SCENARIOS[name](1).write(tmp_path)
    assert filecmp.cmp(generated, CASES / f"{name}.stim", shallow=False), f"{name}.stim differs from the generator"
    stimulus = load_stimulus(generated)
    write_capture(stimulus, predict(stimulus)[0], tmp_path / "run", Settings())
    status, text = check(name, tmp_path / "run")
    assert status == 0, text


@pytest.fixture(scope="module")
def register_capture(tmp_path_factory):
    return ideal_capture(tmp_path_factory, "register_access")


def spoil_reply(folder, tmp_path, address, change):
    run = tmp_path / "run"
    shutil.copytree(folder, run)

    def edit(lines):
        for number, text in enumerate(lines):
            fields = text.split()
            if int(fields[3], 16) & 0xFFFF == address:
                lines[number] = " ".join(change(fields))
                return
        raise AssertionError(f"no reply for 0x{address:03x}")
    rewrite(run / "registers.txt", edit)
    return check("register_access", run)


def test_register_reply_status_is_checked(register_capture, tmp_path):
    assert check("register_access", register_capture)[0] == 0

    def accept_refused_write(fields):
        fields[2] = "00000000"
        fields[3] = f"{int(fields[3], 16) & 0xFF00FFFF:08x}"
        return fields
    status, text = spoil_reply(register_capture, tmp_path, 0x200, accept_refused_write)
    assert status == 1 and "expected 3" in text


def test_clipped_setting_read_unclipped_fails(register_capture, tmp_path):
    def unclipped(fields):
        if fields[4] == f"{116:08x}":
            fields[4] = f"{200:08x}"
        return fields
    run = tmp_path / "run"
    shutil.copytree(register_capture, run)
    lines = (run / "registers.txt").read_text().splitlines()
    index = next(number for number, text in enumerate(lines)
                 if text.split()[3] == f"{(1 << 24) | 0x110:08x}" and text.split()[4] == f"{116:08x}")
    lines[index] = " ".join(unclipped(lines[index].split()))
    (run / "registers.txt").write_text("\n".join(lines) + "\n")
    status, text = check("register_access", run)
    assert status == 1 and "read 0x110" in text


@pytest.fixture(scope="module")
def house_capture(tmp_path_factory):
    return ideal_capture(tmp_path_factory, "housekeeping")


def spoil_house(folder, tmp_path, address, value_change):
    run = tmp_path / "run"
    shutil.copytree(folder, run)

    def edit(lines):
        for number, text in enumerate(lines):
            fields = text.split()
            if int(fields[3], 16) == (1 << 24) | address:
                fields[4] = f"{value_change(int(fields[4], 16)):08x}"
                lines[number] = " ".join(fields)
                return
        raise AssertionError(f"no read of 0x{address:03x}")
    rewrite(run / "registers.txt", edit)
    return check("housekeeping", run)


def test_housekeeping_replies_are_checked(house_capture, tmp_path):
    assert check("housekeeping", house_capture)[0] == 0
    status, text = spoil_house(house_capture, tmp_path / "identity", 0xC00, lambda value: value ^ 0x100)
    assert status == 1 and "read 0xc00" in text
    status, text = spoil_house(house_capture, tmp_path / "nack", 0xD80, lambda value: value & ~0x10000)
    assert status == 1 and "read 0xd80" in text


@pytest.fixture(scope="module")
def loss_capture(tmp_path_factory):
    return ideal_capture(tmp_path_factory, "clock_loss_short")


def test_loss_ideal_capture_passes(loss_capture):
    status, text = check("clock_loss_short", loss_capture)
    assert status == 0, text


def test_resume_without_flags_fails(loss_capture, tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(loss_capture, folder)
    prediction = predict(load_stimulus(CASES / "clock_loss_short.stim"))[0]

    def clear_flags(lines):
        for index, line in enumerate(lines):
            fields = line.split()
            if float(fields[1]) > prediction.loss.on_ns:
                fields[2] = fields[2][:94] + "00"
                lines[index] = " ".join(fields)
                return
    rewrite(folder / "primitives.txt", clear_flags)
    status, text = check("clock_loss_short", folder)
    assert status == 1
    assert "primitive resume" in text


def test_loss_resets_are_checked(loss_capture, tmp_path):
    # The loss explains the resets of sys40 and both word80 sides, but not one left out
    # nor one released too late
    on = predict(load_stimulus(CASES / "clock_loss_short.stim"))[0].loss.on_ns

    def drop_left(lines):
        lines[:] = [line for line in lines if not (line.endswith("word80_left 1") and float(line.split()[0]) > on - 30_000)]

    def hold_sys40(lines):
        lines[:] = [f"{on + 20_000:.0f} sys40 0" if line.endswith("sys40 0") and float(line.split()[0]) > on else line
                    for line in lines]

    for name, change, message in (("missing", drop_left, "word80_left was not reset"),
                                  ("held", hold_sys40, "is not released")):
        folder = tmp_path / name
        shutil.copytree(loss_capture, folder)
        rewrite(folder / "resets.txt", change)
        status, text = check("clock_loss_short", folder)
        assert status == 1 and message in text, name


def test_loss_release_waits_for_the_drain(loss_capture, tmp_path):
    # A word80 side released 30 us after the return passes once its buffers drained
    # 4 us before, and fails when the drain came 10 us before or was not logged
    on = predict(load_stimulus(CASES / "clock_loss_short.stim"))[0].loss.on_ns

    def late_left(drained_ns):
        def change(lines):
            lines[:] = [f"{on + 30_000:.0f} word80_left 0" if line.endswith("word80_left 0") and float(line.split()[0]) > on
                        else line for line in lines]
            if drained_ns is not None:
                lines.extend([f"{drained_ns:.0f} drained_left 1", f"{on + 31_000:.0f} drained_left 0"])
        return change

    for name, drained_ns, passes in (("drained", on + 26_000, True), ("early", on + 20_000, False),
                                     ("unlogged", None, False)):
        folder = tmp_path / name
        shutil.copytree(loss_capture, folder)
        rewrite(folder / "resets.txt", late_left(drained_ns))
        status, text = check("clock_loss_short", folder)
        if passes:
            assert status == 0, text
        else:
            assert status == 1 and "word80_left reset" in text and "is not released" in text, name


def test_gap_slot_answer_without_gap_flag_fails(loss_capture, tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(loss_capture, folder)

    def clear_gap(lines):
        for index, line in enumerate(lines):
            fields = line.split()
            flags = int(fields[1], 16) >> 8 & 0xFF
            if flags & 0x02:
                fields[1] = f"{int(fields[1], 16) & ~0x0200:08x}"
                lines[index] = " ".join(fields)
                return
        raise AssertionError("no answer with the gap flag in the capture")
    rewrite(folder / "events.txt", clear_gap)
    status, text = check("clock_loss_short", folder)
    assert status == 1
    assert "header" in text


def metrics_line(time_ns, **values):
    fields = dict.fromkeys(check_results.METRICS_FIELDS, 0)
    fields.update(values)
    return f"metrics {time_ns} " + " ".join(f"{name} {value}" for name, value in fields.items())


def check_figures(run_dir):
    lines = []
    status = check_results.run(CASES / "smoke.stim", run_dir, Settings(), out=lines.append, with_figures=True)
    return status, "\n".join(lines)


def test_figures_come_from_the_metrics(doctored):
    (doctored / "metrics.txt").write_text("\n".join([
        metrics_line(120_000, sram_cycles=2_000, sram_demand=100, sram_issued=90, burst_peak=3),
        metrics_line(180_000, sram_cycles=8_000, sram_demand=1_100, sram_issued=990, words_written=700,
                     words_read=290, burst_peak=40, burst_max_level=38, subtree_max_level=9),
        metrics_line(300_000, sram_cycles=20_000, sram_demand=1_200, sram_issued=1_080, burst_peak=41,
                     burst_max_level=39, subtree_max_level=9)]) + "\n")
    status, text = check_figures(doctored)
    assert status == 0, text
    summary = next(line for line in text.splitlines() if line.startswith("figures:"))
    assert "0 lost, 0 ghost, 0 misordered" in summary
    assert "SRAM 15.0 M/s, 0.165 words/cycle (0.165 at most), 0.900 when backlogged" in summary
    assert "burst buffer 41 (39); subtree 9" in summary


def test_missing_or_short_metrics_fail(doctored):
    status, text = check_figures(doctored)
    assert status == 1 and "metrics.txt is missing" in text
    (doctored / "metrics.txt").write_text(metrics_line(150_000) + "\n")
    status, text = check_figures(doctored)
    assert status == 1 and "no metrics sample after the traffic" in text
    (doctored / "metrics.txt").write_text(metrics_line(150_000) + "\n" + metrics_line(300_000, sram_cycles=30_000)
                                          + "\n")
    status, text = check_figures(doctored)
    assert status == 1 and "no SRAM cycles or no SRAM demand" in text
    (doctored / "metrics.txt").write_text(metrics_line(150_000).replace(" burst_peak 0", "") + "\n")
    status, text = check_figures(doctored)
    assert status == 1 and "expected 'metrics <time_ns>'" in text


def test_lamps_follow_their_meanings(tmp_path_factory, tmp_path):
    capture = ideal_capture(tmp_path_factory, "lamps")
    lines = []
    assert check_results.run(CASES / "lamps.stim", capture, Settings(), out=lines.append, with_leds=True) == 0, lines
    # The lamps wired as PLL locks, board time, a lane dead and busy
    run = tmp_path / "run"
    shutil.copytree(capture, run)

    def rewire(text):
        time_ns, value = text.split()
        value = int(value, 16)
        return f"{time_ns} {1 | (value & 1) << 1 | (value & 4) | (value >> 1 & 1) << 3:x}"
    rewrite(run / "leds.txt", lambda lines: lines.__setitem__(slice(None), [rewire(line) for line in lines]))
    lines = []
    assert check_results.run(CASES / "lamps.stim", run, Settings(), out=lines.append, with_leds=True) == 1
    assert any("lamps: led[" in line for line in lines)
    (run / "leds.txt").unlink()
    lines = []
    assert check_results.run(CASES / "lamps.stim", run, Settings(), out=lines.append, with_leds=True) == 1
    assert "leds.txt is missing" in lines[-1]
