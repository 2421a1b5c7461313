"""Rules of the reference model, one at a time."""

import random
import sys
from pathlib import Path

import pytest

TOOLS = Path(__file__).resolve().parent.parent / "tools"
sys.path.insert(0, str(TOOLS))

from refmodel import Settings, Unsupported, load_stimulus, predict  # noqa: E402
from refmodel import formats, line  # noqa: E402
from refmodel.model import (LaneState, Registers, Timebase, before, TICK_NS,  # noqa: E402
                            LANE_TIME_ERR)
from refmodel.stimulus import HostOp, Release, Word, parse_stimulus  # noqa: E402
import gen_stimulus  # noqa: E402

BOARD_AT_ZERO = 1_000_000


def lane_at(offset=BOARD_AT_ZERO, aligned=True, host=()):
    timebase = Timebase(offset, 0.0)
    registers = Registers(2, list(host), Settings())
    first_slot = timebase.board(0.0) // 256 + 1
    return LaneState(0, timebase, registers, first_slot, aligned), timebase


def ns_at(timebase, board):
    return timebase.ns_of(board) + 1.0


def marker(lane, timebase, ticks, board=None):
    board = ticks if board is None else board
    lane.word(Word(0, 0, "marker", ticks & 0xFFFFFFFF), ticks & 0xFFFFFFFF, ns_at(timebase, board), ns_at(timebase, board))


def hit(lane, timebase, ticks, board=None, tot=10):
    board = ticks if board is None else board
    value = (3 << 26) | (tot << 18) | (1 << 13) | (ticks & 0x1FFF)
    lane.word(Word(0, 0, "hit", value), value, ns_at(timebase, board), ns_at(timebase, board))


# Acceptance window

def test_marker_and_hit_inside_the_window_are_kept():
    lane, timebase = lane_at()
    start = lane.floor
    marker(lane, timebase, start + 10)
    hit(lane, timebase, start + 20, board=start + 20)
    assert not lane.dead
    assert [kept.ticks for kept in lane.kept] == [start + 20]
    assert lane.watermark == start + 20
    assert lane.time_errors == []


def test_time_beyond_board_plus_tolerance_is_a_time_error():
    lane, timebase = lane_at()
    start = lane.floor
    marker(lane, timebase, start + 10)
    hit(lane, timebase, start + 100 + 80, board=start + 100)
    assert len(lane.kept) == 1 and lane.kept[0].ticks == start + 180
    hit(lane, timebase, start + 300 + 81, board=start + 300)
    assert len(lane.kept) == 1
    assert len(lane.time_errors) == 1
    assert lane.watermark == start + 180


def test_marker_below_the_watermark_is_a_time_error():
    lane, timebase = lane_at()
    start = lane.floor
    marker(lane, timebase, start + 50)
    marker(lane, timebase, start + 49, board=start + 60)
    assert len(lane.time_errors) == 1
    assert lane.watermark == start + 50


def test_backward_hit_extends_forward_and_is_a_time_error():
    lane, timebase = lane_at()
    start = lane.floor
    marker(lane, timebase, start + 50)
    hit(lane, timebase, start + 49, board=start + 60)
    assert lane.kept == []
    assert len(lane.time_errors) == 1


# Extension of 13-bit hit times

def test_extension_across_8192():
    lane, timebase = lane_at()
    start = lane.floor
    marker(lane, timebase, start + 8000)
    target = start + 8000 + 300
    hit(lane, timebase, target, board=target)
    assert lane.kept[-1].ticks == target
    far = lane.watermark + 8191
    hit(lane, timebase, far, board=far)
    assert lane.kept[-1].ticks == far


def test_extension_uses_the_watermark_low_bits():
    lane, timebase = lane_at()
    start = lane.floor
    base = (start | 0x1FFF) - 2
    marker(lane, timebase, base)
    hit(lane, timebase, base + 9, board=base + 9)
    assert ((base + 9) & 0x1FFF) < (base & 0x1FFF)
    assert lane.kept[-1].ticks == base + 9


# Modular order across the wrap

def test_modular_compare_across_the_wrap():
    assert before(0xFFFFFFF8, 0x00000003)
    assert not before(0x00000003, 0xFFFFFFF8)
    assert not before(5, 5)
    assert before(0x7FFFFFFF + 5, 4)


def test_lane_accepts_times_across_the_wrap():
    lane, timebase = lane_at(offset=(1 << 32) - 2000)
    start = lane.floor
    across = (1 << 32) + 20
    for ticks in range(start + 10, across, 100):
        marker(lane, timebase, ticks)
    hit(lane, timebase, across, board=across)
    marker(lane, timebase, across + 40)
    assert lane.kept[-1].ticks == across
    assert lane.time_errors == []
    assert lane.watermark == across + 40
    assert lane.closures and all(closure.reason == "normal" for closure in lane.closures.values())


def test_flipped_marker_top_bit_is_a_time_error():
    lane, timebase = lane_at()
    start = lane.floor
    marker(lane, timebase, start + 10)
    corrupt = (start + 50) ^ 0x80000000
    lane.word(Word(0, 0, "marker", corrupt), corrupt, ns_at(timebase, start + 50), 0.0)
    assert len(lane.time_errors) == 1
    assert lane.watermark == start + 10


# Slot closure

def test_normal_closure_when_the_watermark_passes():
    lane, timebase = lane_at()
    slot = lane.open_slot
    marker(lane, timebase, slot * 256 + 3)
    hit(lane, timebase, slot * 256 + 10, tot=7)
    hit(lane, timebase, slot * 256 + 11, tot=8)
    marker(lane, timebase, slot * 256 + 256)
    closure = lane.closures[slot]
    assert closure.reason == "normal"
    assert (closure.count, closure.tot_sum) == (2, 15)
    assert lane.open_slot == slot + 1


def test_cap_closure_and_late_drop():
    lane, timebase = lane_at()
    slot = lane.open_slot
    marker(lane, timebase, slot * 256 + 3)
    cap_board = (slot + 1) * 256 + 880
    lane.advance(timebase.ns_of(cap_board) - 1.0)
    assert slot not in lane.closures
    lane.advance(timebase.ns_of(cap_board))
    assert lane.closures[slot].reason == "cap"
    assert lane.closures[slot].time_ns == timebase.ns_of(cap_board)
    hit(lane, timebase, slot * 256 + 200, board=cap_board + 2)
    assert lane.late_drops and lane.kept == []


def test_dead_closure_of_an_unaligned_lane():
    lane, timebase = lane_at(aligned=False)
    slot = lane.open_slot
    lane.advance(timebase.ns_of((slot + 3) * 256))
    assert [lane.closures[number].reason for number in range(slot, slot + 3)] == ["dead"] * 3
    assert lane.closures[slot + 1].time_ns == timebase.ns_of((slot + 2) * 256)


def test_dead_timeout_then_recovery_on_a_marker():
    lane, timebase = lane_at()
    slot = lane.open_slot
    marker(lane, timebase, slot * 256 + 3)
    moved = slot * 256 + 3
    dead_from = moved + 4000
    lane.advance(timebase.ns_of(dead_from + 600))
    reasons = {lane.closures[number].reason for number in lane.closures}
    assert "dead" in reasons
    first_dead = min(number for number in lane.closures if lane.closures[number].reason == "dead")
    assert lane.closures[first_dead].time_ns >= timebase.ns_of(dead_from)
    marker(lane, timebase, dead_from + 650)
    assert not lane.dead


def test_cap_register_is_followed():
    host = [HostOp(0, "reg_write", 0x108, 300)]
    lane, timebase = lane_at(host=host)
    slot = lane.open_slot
    marker(lane, timebase, slot * 256 + 3)
    lane.advance(timebase.ns_of((slot + 1) * 256 + 300))
    assert lane.closures[slot].reason == "cap"


# Formats

def test_crc16_of_the_check_string():
    assert line.crc16(b"123456789") == 0x29B1


def test_primitive_packing_round_trip():
    counts = [1, 2, 3, 4, 5, 6, 7, 0xFFFF]
    sums = [10, 20, 30, 40, 50, 60, 70, 0xFFFFF]
    data = formats.primitive_bytes(0xABCDEF, counts, sums, 0x40, 0x800001, 0)
    assert len(data) == 48
    fields = formats.unpack_primitive(data)
    assert fields["slot"] == 0xABCDEF
    assert fields["regions"] == list(zip(counts, sums))
    assert (fields["late_mask"], fields["dead_mask"], fields["flags"]) == (0x40, 0x800001, 0)
    assert data[3] == 0x00 and data[4] == 0x01 and data[5] >> 4 == 0


def test_saturated_count_sets_the_flag():
    data = formats.primitive_bytes(1, [70000] + [0] * 7, [0] * 8, 0, 0, 0)
    assert formats.unpack_primitive(data)["flags"] == 0x04
    assert formats.unpack_primitive(data)["regions"][0][0] == 0xFFFF


def test_event_word_fields():
    word = formats.event_word(lane=23, channel=63, tot=255, offset=200, fine=31)
    assert word >> 27 == 23
    assert (word >> 21) & 0x3F == 63
    assert (word >> 13) & 0xFF == 255
    assert (word >> 5) & 0xFF == 200
    assert word & 0x1F == 31


@pytest.mark.parametrize("count, pieces", [(0, [0]), (1, [1]), (363, [363]), (364, [363, 1]),
                                           (726, [363, 363]), (1000, [363, 363, 274])])
def test_datagram_split_at_363(count, pieces):
    fragments = formats.split_event(7, 0x100, 256, list(range(count)), 0)
    assert [len(fragment) - 5 for fragment in fragments] == pieces
    for index, fragment in enumerate(fragments):
        assert fragment[0] >> 24 == 0xE1
        assert (fragment[0] >> 16) & 0xFF == index
        assert bool(fragment[0] & 0x8000) == (index == len(fragments) - 1)
        assert fragment[1:3] == [7, 0x100]
        assert fragment[3] >> 16 == 256
    assert [word for fragment in fragments for word in fragment[5:]] == list(range(count))


def test_incomplete_mask_sets_the_flag():
    fragments = formats.split_event(1, 0, 10, [5], 0x20)
    assert fragments[0][0] & 0x0800
    assert fragments[0][4] == 0x20


# 8b/10b

def test_known_codes():
    code, rd = line.encode(0xBC, -1, control=True)
    assert format(code, "010b")[::-1] == "0011111010" and rd == 1
    code, rd = line.encode(0xB5, -1)
    assert format(code, "010b")[::-1] == "1010101010" and rd == -1


def test_data_codes_are_distinct_balanced_and_decode():
    for rd in (-1, 1):
        codes = set()
        for byte in range(256):
            code, rd_after = line.encode(byte, rd)
            assert line.code_disparity(code) in (-2, 0, 2)
            assert line.code_disparity(code) == 0 or (line.code_disparity(code) > 0) == (rd < 0)
            decoded = line.decode(code, rd)
            assert (decoded.kind, decoded.byte, decoded.rd_after) == ("data", byte, rd_after)
            codes.add(code)
        assert len(codes) == 256


def test_no_comma_inside_random_data():
    generator = random.Random(5)
    rd = -1
    codes = []
    for _ in range(4000):
        code, rd = line.encode(generator.randrange(256), rd)
        codes.append(code)
    assert line.comma_offsets(codes) == []
    idle, _ = line.encode(0xBC, rd, control=True)
    assert line.comma_offsets(codes[-2:] + [idle]) == [20]


def test_invalid_code_is_reported():
    code, _ = line.encode(0x00, -1)
    assert line.decode(0b0000000000, -1).kind == "invalid"
    assert line.decode(line.encode(0x00, 1)[0], -1).kind == "disparity"


# Merged order and admission, through whole small cases

def small_case(hits, skews=(0, 0), requests=(), end_ns=160_000, lanes=2, fe_base=0x10000000):
    case = gen_stimulus.Case("unit", 1, lanes=lanes, fe_base=fe_base, end_ns=end_ns)
    case.skew = list(skews) + [0] * (lanes - len(skews))
    for lane, ticks, channel in hits:
        case.add_hit(lane, ticks, channel=channel, tot=1, fine=0)
    case.emit()
    for time_ns, event, start, length in requests:
        case.request(time_ns, event, start, length)
    case.credit(60_000, 100)
    return case


def test_merge_order_ties():
    probe = small_case([])
    base = probe.board(90_000)
    hits = [(1, base, 1), (0, base, 2), (0, base, 3), (1, base + 1, 4), (0, base - 1, 5)]
    case = small_case(hits, skews=(200, 0), requests=[(130_000, 1, base - 10, 20)])
    prediction = predict(case.stimulus)[0]
    answer = prediction.answers[0]
    order = [((word >> 27), (word >> 21) & 0x3F) for word in answer.hits]
    assert order == [(0, 5), (0, 2), (0, 3), (1, 1), (1, 4)]
    lane_one_first = min(hit.arrival_ns for hit in prediction.hits if hit.lane == 1)
    lane_zero_first = min(hit.arrival_ns for hit in prediction.hits if hit.lane == 0)
    assert lane_one_first < lane_zero_first


def test_admission_checks():
    probe = small_case([])
    base = probe.board(90_000)
    requests = [
        (130_000, 1, base, 0),
        (131_000, 2, base, 257),
        (132_000, 3, base, 256),
        (133_000, 4, base - 2_000_000, 16),
        (134_000, 5, base + 1000, 1),
    ]
    case = small_case([(0, base + 5, 9)], requests=requests)
    prediction = predict(case.stimulus)[0]
    status = {answer.event: answer.status for answer in prediction.answers}
    assert status == {1: "invalid", 2: "invalid", 3: "data", 4: "expired", 5: "data"}
    flags = {answer.event: answer.fragments[0][0] >> 8 & 0xFF for answer in prediction.answers}
    assert flags[1] == 0xA0 and flags[2] == 0xA0 and flags[4] == 0xC0 and flags[3] == 0x80
    assert len(prediction.answers[2].hits) == 1


def test_window_ending_beyond_board_time_plus_tolerance_is_invalid():
    probe = small_case([])
    board = probe.board(140_650)
    requests = [(140_000, 1, board + 80 + 40 - 64, 64), (142_000, 2, board + 80 - 40 - 64, 64)]
    case = small_case([(0, probe.board(100_000), 9)], requests=requests)
    status = {answer.event: answer.status for answer in predict(case.stimulus)[0].answers}
    assert status == {1: "invalid", 2: "data"}


def test_first_slot_of_the_store_is_admitted():
    probe = small_case([])
    probe_prediction = predict(probe.stimulus)[0]
    first = probe_prediction.first_slot
    hits = [(0, first * 256 + 20, 1)]
    requests = [(130_000, 1, first * 256 + 10, 40), (131_000, 2, (first - 1) * 256 + 10, 40)]
    case = small_case(hits, requests=requests)
    prediction = predict(case.stimulus)[0]
    assert prediction.first_slot == first
    status = {answer.event: answer.status for answer in prediction.answers}
    assert status == {1: "data", 2: "expired"}
    assert len(prediction.answers[0].hits) == 1


def test_request_for_an_unfinished_window_waits_in_queue_order():
    probe = small_case([])
    base = probe.board(110_000)
    requests = [(115_000, 1, base, 64), (116_000, 2, base - 600, 64)]
    case = small_case([(0, base + 3, 1), (1, base - 590, 2)], requests=requests)
    first, second = predict(case.stimulus)[0].answers
    assert first.ready_ns > first.arrival_ns
    assert second.earliest_ns >= first.earliest_ns


# Requests while admission waits for the store

def test_requests_beyond_the_fifo_are_dropped_while_the_store_waits():
    probe = small_case([])
    start = probe.board(90_000)
    case = small_case([], requests=[(78_000, number, start, 0) for number in range(72)])
    case.host(150_000, "reg_read", 0x228)
    case.host(151_000, "reg_read", 0x238)
    prediction = predict(case.stimulus)[0]
    assert [answer.event for answer in prediction.answers] == list(range(66))
    assert [answer.event for answer in prediction.answers if answer.maybe_lost] == [63, 64, 65]
    assert len(prediction.fifo_drops) == 6 and max(prediction.fifo_drops) < prediction.store_waits[0].earliest_ns
    received, dropped = (read for _, read in prediction.host_replies)
    assert (received.low, received.high) == (72, 72)
    assert (dropped.low, dropped.high) == (6, 9)


def test_full_fifo_as_the_store_may_start_is_not_predicted():
    probe = small_case([])
    case = small_case([], requests=[(78_000, number, probe.board(90_000), 0) for number in range(90)])
    with pytest.raises(Unsupported):
        predict(case.stimulus)


def test_board_reset_clears_the_tables_like_a_core80_reset():
    stimulus = load_stimulus(gen_stimulus.CASES_DIR / "board_reset_pool.stim")
    prediction = predict(stimulus)[0]
    reset_ns, length_ns = stimulus.board_resets[0]
    power_up, after_reset = prediction.store_waits
    assert power_up.earliest_ns == Settings().core_up_ns + 102_400
    assert after_reset.from_ns == reset_ns + length_ns + Settings().core_up_ns
    # Board time is set long after the 12.8 us clearing, and the first slot closes later still
    assert after_reset.earliest_ns == prediction.load_ns > after_reset.from_ns + 12_800
    assert after_reset.latest_ns > prediction.slot_ready[prediction.first_slot] + Settings().close_margin_ns


def test_burst_offered_as_busy_falls():
    probe = small_case([])
    first = predict(probe.stimulus)[0].first_slot
    case = small_case([(0, first * 256 + 40, 1)])
    case.stimulus.releases.append(Release(0, "busy", "requests", (7, first * 256 + 32, 4, 5)))
    prediction = predict(case.stimulus)[0]
    wait = prediction.store_waits[0]
    assert [(answer.event, answer.start - first * 256) for answer in prediction.answers] == \
        [(7, 32), (8, 36), (9, 40), (10, 44), (11, 48)]
    assert [len(answer.hits) for answer in prediction.answers] == [0, 0, 1, 0, 0]
    assert wait.earliest_ns < prediction.answers[0].arrival_early_ns < wait.latest_ns < prediction.answers[0].arrival_ns
    assert prediction.answers[1].arrival_ns - prediction.answers[0].arrival_ns == 11 * line.SYMBOL_NS


def test_primitive_content_and_latency_target():
    probe = small_case([])
    base = probe.board(90_000)
    slot = base // 256 + 1
    hits = [(0, slot * 256 + 5, 1), (1, slot * 256 + 9, 2), (1, slot * 256 + 250, 3)]
    case = small_case(hits, skews=(0, 150))
    prediction = predict(case.stimulus)[0]
    frame = prediction.frames[slot]
    fields = formats.unpack_primitive(frame.data)
    assert fields["regions"][0] == (3, 3)
    assert fields["slot"] == slot & 0xFFFFFF
    assert frame.pair == slot % 4
    assert frame.crc == line.crc16(frame.data)
    assert frame.time_ns - frame.complete_ns < 100 * TICK_NS
    assert frame.time_ns > frame.complete_ns


def test_region_map_register():
    probe = small_case([])
    base = probe.board(90_000)
    slot = base // 256 + 1
    case = small_case([(1, slot * 256 + 5, 1)])
    case.stimulus.host.append(HostOp(40_000, "reg_write", 0x12C, 0o70))
    prediction = predict(case.stimulus)[0]
    fields = formats.unpack_primitive(prediction.frames[slot].data)
    assert fields["regions"][7] == (1, 1) and fields["regions"][0] == (0, 0)


def test_region_map_change_applies_from_the_slot_it_opens():
    # A write that lands between the completions of S - 1 and S first applies to S + 8,
    # so the slots in flight keep the old map even for hits that come after the write.
    probe = small_case([])
    base = probe.board(90_000)
    first = base // 256 + 1
    hits = [(1, (first + step) * 256 + 5, 1) for step in range(12)]
    probe = small_case(hits, end_ns=240_000)
    frames = predict(probe.stimulus)[0].frames
    done = frames[first].complete_ns
    write_ns = done + Settings().tracker_close_ns + 200
    assert write_ns + Settings().host_delay_ns < frames[first + 1].complete_ns
    case = small_case(hits, end_ns=240_000)
    case.stimulus.host.append(HostOp(write_ns, "reg_write", 0x12C, 0o70))
    frames = predict(case.stimulus)[0].frames
    regions = {slot: formats.unpack_primitive(frames[slot].data)["regions"] for slot in range(first, first + 12)}
    old = [slot for slot, region in regions.items() if region[0] == (1, 1)]
    new = [slot for slot, region in regions.items() if region[7] == (1, 1)]
    assert old == list(range(first, first + 9)) and new == list(range(first + 9, first + 12))


def test_region_map_write_near_a_completion_is_undecided():
    probe = small_case([])
    base = probe.board(90_000)
    first = base // 256 + 1
    hits = [(1, (first + step) * 256 + 5, 1) for step in range(12)]
    frames = predict(small_case(hits, end_ns=240_000).stimulus)[0].frames
    case = small_case(hits, end_ns=240_000)
    case.stimulus.host.append(HostOp(frames[first + 1].complete_ns - 1000, "reg_write", 0x12C, 0o70))
    with pytest.raises(Unsupported):
        predict(case.stimulus)


def test_unsupported_records_are_refused():
    case = small_case([])
    case.stimulus.host.append(HostOp(100_000, "sys_clock", value=0))
    with pytest.raises(Unsupported):
        predict(case.stimulus)


def test_parse_errors():
    from refmodel.stimulus import StimulusError
    with pytest.raises(StimulusError):
        parse_stimulus("config lanes 24\nword 0 5 hit zz\nconfig end_ns 10\n")
    with pytest.raises(StimulusError):
        parse_stimulus("config lanes 24\n")
    with pytest.raises(StimulusError):
        parse_stimulus("config lanes 24\nconfig end_ns 10\nrelease 0 busy credit 5\n")
    stimulus = parse_stimulus("config lanes 2 # two\nconfig end_ns 0x100\nflip request 4 0x003\n")
    assert stimulus.end_ns == 256 and stimulus.flips[0].link == "request"


def test_time_error_counted_for_a_corrupt_case():
    path = Path(__file__).resolve().parent / "cases" / "finding_8_corrupt_time.stim"
    from refmodel import load_stimulus
    prediction = predict(load_stimulus(path))[0]
    errors = sum(1 for (lane, counter), times in prediction.lane_events.items() if counter == LANE_TIME_ERR
                 for when in times if when > prediction.settle_ns)
    assert errors == 2


def test_smoke_store_matches_the_generated_hits():
    case = gen_stimulus.smoke(1)
    prediction = predict(case.stimulus)[0]
    sent = sorted((lane, ticks, channel, tot, fine) for lane, hits in case.hits.items()
                  for _, ticks, channel, tot, fine in hits)
    stored = sorted((hit.lane, hit.ticks, hit.channel, hit.tot, hit.fine) for hit in prediction.hits)
    assert stored == sent
    for answer, request in zip(prediction.answers, case.stimulus.requests):
        if answer.status != "data":
            continue
        inside = [(ticks, lane, channel, tot, fine) for lane, ticks, channel, tot, fine in sent
                  if 0 <= (ticks - request.start) % (1 << 32) < request.length]
        expected = [formats.event_word(lane, channel, tot, (ticks - request.start) % (1 << 32), fine)
                    for ticks, lane, channel, tot, fine in sorted(inside, key=lambda item: (item[0], item[1]))]
        assert answer.hits == expected


# First slot of a new epoch

def epoch_without_first_hits(read_early=False):
    """A new epoch with no hit near its decision, RECLAIM_SLOT read once the new store has
    started, and after the refusal a window of the first slot whose information the model
    knows and one of the slot before the epoch's first slot."""
    case = gen_stimulus.clock_loss_case("unit_epoch", 1, step_ticks=-1_200_000)
    for lane in range(case.lanes):
        case.poisson_hits(lane, 110_000, 150_000, 0.1)
    case.emit()
    prediction = predict(case.stimulus)[0]
    loss = prediction.loss
    case.host(110_000, "reg_write", 0x138, 4_000)
    if read_early:
        case.host(loss.decided_ns + 5_000, "reg_read", 0x204)
    asked_ns = loss.decided_ns + 4_000 * TICK_NS + 10_000
    case.host(asked_ns - 5_000, "reg_read", 0x204)
    case.request(asked_ns, 1, prediction.unknown_info[1] * 256, 256)
    case.request(asked_ns + 1_000, 2, loss.first_slot * 256 - 256, 256)
    return case


def test_new_epoch_store_starts_at_its_first_slot():
    # The reclaim pointer of the new store stands at the epoch's first slot, in the board time
    # the epoch loaded, so later slots are admitted and the one before it is not
    prediction = predict(epoch_without_first_hits().stimulus)[0]
    loss = prediction.loss
    assert loss.outcome == "epoch"
    reclaim = [read for op, read in prediction.host_replies if op.address == 0x204]
    assert [(read.low, read.high) for read in reclaim] == [(loss.first_slot & 0xFFFFFF, loss.first_slot & 0xFFFFFF)]
    assert [answer.status for answer in prediction.answers] == ["data", "expired"]


def test_reclaim_slot_read_as_a_new_store_starts_is_not_predicted():
    # Between the decision and the start of the new store the pointer is not predicted
    case = epoch_without_first_hits(read_early=True)
    reads = [read for op, read in predict(case.stimulus)[0].host_replies if op.address == 0x204]
    assert [read.note for read in reads] == ["no prediction", ""]


def test_marker_opened_window_fixes_the_lanes_start():
    # With idles until a marker opens the window after the loss, the lanes' start is known, so
    # one hit per lane in the epoch's first slot is stored and a window of that slot is
    # answered with them and with the gap flag of the first slot after a resynchronization
    def build(first_slot=None):
        case = gen_stimulus.clock_loss_case("unit_known", 1, step_ticks=-1_200_000, skews=0)
        case.idle_spans.append((gen_stimulus.LOSS_OFF_NS - 2_000, 245_000))
        for lane in range(case.lanes if first_slot else 0):
            case.add_hit(lane, first_slot * 256 + 150, segment=1)
        case.emit()
        return case

    first = predict(build().stimulus)[0].loss.first_slot
    case = build(first)
    loss = predict(case.stimulus)[0].loss
    case.host(110_000, "reg_write", 0x138, 4_000)
    case.request(loss.decided_ns + 4_000 * TICK_NS + 10_000, 1, first * 256, 256)
    prediction = predict(case.stimulus)[0]
    assert prediction.loss.known_start and prediction.loss.release_spread_ns == 1_500
    assert prediction.loss.first_slot == first and prediction.slot_info[first] == [(0, True)]
    answer = prediction.answers[0]
    assert answer.status == "data" and len(answer.hits) == 24 and answer.fragments[0][0] >> 8 & 0xFF == 0x82


def test_alignment_opened_window_keeps_the_wide_release():
    loss = predict(load_stimulus(gen_stimulus.CASES_DIR / "clock_loss_epoch.stim"))[0].loss
    assert not loss.known_start and loss.release_spread_ns == 15_000


# Register map and register effects

def test_operation_status_follows_the_map():
    from refmodel.model import operation_status
    assert operation_status("reg_read", 0x000, 24) == 0
    assert operation_status("reg_write", 0x000, 24) == 3
    assert operation_status("reg_write", 0x280, 24) == 3
    assert operation_status("reg_write", 0x150, 24) == 0
    assert operation_status("reg_read", 0x13C, 24) == 2
    assert operation_status("reg_read", 0x029, 24) == 2
    assert operation_status("reg_read", 0x284, 24) == 2
    assert operation_status("reg_read", 0x400 + 0x40 * 23 + 4 * 15, 24) == 0
    assert operation_status("reg_write", 0x400, 24) == 3
    assert operation_status("reg_read", 0x400 + 4 * 9, 24) == 2
    assert operation_status("reg_read", 0x400 + 0x40 * 24, 24) == 2
    assert operation_status("reg_read", 0x400 + 0x40 * 24, 26) == 0


def test_settings_clip_and_read_back_in_request_order():
    host = [HostOp(10_000, "reg_write", 0x110, 0x10032), HostOp(11_000, "reg_write", 0x114, 2_000_000),
            HostOp(12_000, "reg_write", 0x000, 5), HostOp(13_000, "reg_write", 0x110, 10)]
    registers = Registers(24, host, Settings())
    assert registers.read_back(0x110, 11_000) == 116
    assert registers.read_back(0x110, 10_000) == 100
    assert registers.read_back(0x110, 14_000) == 50
    assert registers.read_back(0x114, 12_000) == 1_600_000
    assert registers.value(0x110, 12_000) == 100
    assert registers.value(0x110, 13_500) == 116
    assert not any(address == 0x000 for _, address, _ in registers.changes)
    assert registers.read_back(0x134, 0) == 0x0003BFFE


def test_cap_clipped_against_tolerance():
    host = [HostOp(10_000, "reg_write", 0x108, 2400), HostOp(20_000, "reg_write", 0x104, 400),
            HostOp(30_000, "reg_write", 0x104, 0x10000), HostOp(40_000, "reg_write", 0x104, 80)]
    registers = Registers(24, host, Settings())
    assert registers.read_back(0x108, 10_000) == 880
    assert registers.read_back(0x108, 11_000) == 1712
    assert registers.read_back(0x108, 21_000) == 1392
    assert registers.read_back(0x104, 31_000) == 1792
    assert registers.read_back(0x108, 31_000) == 0
    assert registers.read_back(0x108, 41_000) == 1712
    assert registers.value(0x108, 12_000) == 880
    assert registers.value(0x108, 13_500) == 1712


def test_refused_and_unmapped_operations_are_predicted():
    case = small_case([])
    for time_ns, kind, address in ((80_000, "reg_write", 0x008), (81_000, "reg_read", 0x030),
                                   (82_000, "reg_read", 0x400 + 4 * 9), (83_000, "reg_read", 0x004)):
        case.host(time_ns, kind, address, 7)
    replies = predict(case.stimulus)[0].host_replies
    assert [read.status for _, read in replies] == [3, 2, 2, 0]
    assert replies[1][1].low == replies[1][1].high == 0
    assert replies[3][1].mask == 0xFF and replies[3][1].low == 2


def test_write_to_an_unmapped_lane_counter_is_no_such_register():
    case = small_case([])
    for time_ns, address in ((80_000, 0x400 + 4 * 9), (81_000, 0x400 + 0x40 * 3 + 4 * 14), (82_000, 0x400)):
        case.host(time_ns, "reg_write", address, 7)
    replies = predict(case.stimulus)[0].host_replies
    assert [read.status for _, read in replies] == [2, 2, 3]


def test_clear_counters_restarts_every_count():
    probe = small_case([])
    base = probe.board(100_000)
    hits = [(0, base + 100 * step, 1) for step in range(20)]
    case = small_case(hits)
    case.host(90_000, "reg_read", 0x404)
    case.host(125_000, "reg_write", 0x00C, 3)
    case.host(140_000, "reg_read", 0x400)
    case.host(141_000, "reg_read", 0x404)
    case.host(142_000, "reg_read", 0x25C)
    prediction = predict(case.stimulus)[0]
    reads = {op.time_ns: read for op, read in prediction.host_replies}
    kept = [hit.arrival_ns for hit in prediction.hits if hit.lane == 0]
    after = sum(1 for when in kept if 128_000 < when <= 140_000)
    assert 0 < after < len(kept)
    assert reads[140_000].low == after and reads[140_000].high >= after
    assert reads[90_000].delta and not reads[141_000].delta
    assert reads[142_000].low == reads[142_000].high == 3


def test_disabled_lanes_read_as_dead():
    case = gen_stimulus.Case("unit", 1, lanes=3, fe_base=0x10000000, end_ns=160_000)
    case.stimulus.link(2).enabled = False
    case.emit()
    case.host(20_000, "reg_write", 0x100, 0b101)
    case.host(120_000, "reg_read", 0x024)
    read = predict(case.stimulus)[0].host_replies[-1][1]
    assert read.low == read.high == 0b110


def test_lane_enable_written_unchanged_after_loading_is_accepted():
    case = small_case([])
    case.host(120_000, "reg_write", 0x100, 3)
    predict(case.stimulus)
    case.host(130_000, "reg_write", 0x100, 1)
    with pytest.raises(Unsupported):
        predict(case.stimulus)


def test_expiry_up_to_the_slot_table_span_is_accepted():
    case = small_case([])
    case.host(40_000, "reg_write", 0x118, 8192 * 256)
    predict(case.stimulus)
    case.host(41_000, "reg_write", 0x118, 8192 * 256 + 1)
    with pytest.raises(Unsupported):
        predict(case.stimulus)


@pytest.mark.parametrize("address, value", [(0x02C, 0x08), (0x150, 0x09), (0x148, 0xC0A80102)])
def test_writes_with_unmodelled_effects_are_refused(address, value):
    case = small_case([])
    case.host(120_000, "reg_write", address, value)
    with pytest.raises(Unsupported):
        predict(case.stimulus)


# Flash and I2C registers

from refmodel import housekeeping as house  # noqa: E402


def house_ops(*steps, spacing_ns=10_000):
    """Register operations at a fixed spacing, each (kind, address, value)."""
    return [HostOp(20_000 + spacing_ns * number, kind, address, value)
            for number, (kind, address, value) in enumerate(steps)]


def test_flash_identity_and_refused_write_while_erasing():
    ops = house_ops(("reg_write", house.FLASH_CONTROL, 0x8003009F), ("reg_read", house.FLASH_DATA, 0),
                    ("reg_write", house.FLASH_CONTROL, 0x80000006),
                    ("reg_write", house.FLASH_CONTROL, 0x8A000020), ("reg_write", house.FLASH_ADDRESS, 5),
                    ("reg_read", house.FLASH_CONTROL, 0), ("reg_read", house.FLASH_CONTROL, 0))
    ops[4].time_ns = ops[3].time_ns + 1_000
    ops[5].time_ns = ops[3].time_ns + 2_000
    results = house.predict_house(ops, 3_000.0)
    assert results[1].low == 0xEF401800
    assert results[4].status == house.STATUS_READ_ONLY
    assert results[5].low >> 31 == 1 and results[5].mask & 0xFF00 == 0
    assert results[6].low == 0x0A000020 and results[6].mask == 0xFFFFFFFF


def program_and_read(first_program, second_program, address=0x100, length=256):
    steps = []
    for words in (first_program, second_program):
        steps += [("reg_write", house.FLASH_DATA + 4 * index, word) for index, word in enumerate(words)]
        steps += [("reg_write", house.FLASH_CONTROL, 0x80000006), ("reg_write", house.FLASH_ADDRESS, address),
                  ("reg_write", house.FLASH_CONTROL, 0x8E000002 | length << 16)]
    steps += [("reg_write", house.FLASH_ADDRESS, address & ~0xFF), ("reg_write", house.FLASH_CONTROL, 0x83000003)]
    steps += [("reg_read", house.FLASH_DATA + 4 * index, 0) for index in range(64)]
    ops = house_ops(*steps, spacing_ns=100_000)
    results = house.predict_house(ops, 3_000.0)
    return [results[len(ops) - 64 + index].low for index in range(64)]


def test_program_only_clears_bits():
    first = [0xF0F0F0F0] * 64
    second = [0x3C3C3C3C] * 64
    assert program_and_read(first, second) == [0x30303030] * 64


def test_program_wraps_inside_the_page():
    words = [0x11223344, 0x55667788]
    read = program_and_read(words, [0xFFFFFFFF, 0xFFFFFFFF], address=0x1FC, length=8)
    assert read[63] == 0x11223344 and read[0] == 0x55667788 and read[1] == 0xFFFFFFFF


def test_i2c_nack_and_register_write():
    ops = house_ops(("reg_write", house.I2C_CONTROL, 0x80007021), ("reg_read", house.I2C_CONTROL, 0),
                    ("reg_write", house.I2C_DATA, 0x00123400), ("reg_write", house.I2C_CONTROL, 0x80007348),
                    ("reg_read", house.I2C_CONTROL, 0), ("reg_write", house.I2C_CONTROL, 0x800072C8),
                    ("reg_read", house.I2C_DATA, 0))
    for number, op in enumerate(ops):
        op.time_ns = 20_000 + 150_000 * number
    results = house.predict_house(ops, 3_000.0)
    assert results[1].low == 0x00017021
    assert results[4].low == 0x00027348          # register 0 is read only
    assert results[6].low == 0x1B400000


def test_write_that_may_meet_a_transfer_is_not_predicted():
    ops = house_ops(("reg_write", house.FLASH_CONTROL, 0x80000006), ("reg_write", house.FLASH_ADDRESS, 1))
    ops[1].time_ns = ops[0].time_ns + 2_000
    with pytest.raises(house.Unsupported):
        house.predict_house(ops, 3_000.0)
