#!/usr/bin/env python3
"""Compare a testbench run folder with the reference model's prediction."""

import argparse
import bisect
import math
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from refmodel import Settings, StimulusError, Unsupported, load_stimulus, predict  # noqa: E402
from refmodel.formats import MAX_EVENT_WORDS, EVENT_TYPE, FLAG_ABORTED, FLAG_INCOMPLETE, FLAG_LAST, unpack_primitive  # noqa: E402
from refmodel.line import SYMBOL_NS, crc16  # noqa: E402
from refmodel.model import ADDRESS_OF, EXTRACTORS, REG_BUSY_QUEUE_LEVEL, TICK_NS, Registers  # noqa: E402
from refmodel.stimulus import DOMAINS  # noqa: E402
from refmodel.housekeeping import in_area  # noqa: E402

FRAME_NS = 52 * SYMBOL_NS
DELAYED_FLAG = 0x10
REG_PRIMITIVES_DELAYED = 0x280
COUNT_CROSSING_NS = 1_000.0         # delayed frame start to its count in core80
WATERMARK_TO_FRAME_NS = 3000.0      # customer's limit from the last watermark to the frame
LOSS_DETECT_NS = 1_000.0            # stopped system clock to its domains in reset
LOSS_RELOCK_NS = 10_000.0           # returned system clock to its domains out of reset
DRAIN_RELEASE_NS = 5_000.0          # a side's buffers drained to its word80 domain out of reset
BOARD_RELOCK_NS = 10_000.0          # released board reset to every domain out of reset
CAPTURES = ("events.txt", "primitives.txt", "registers.txt", "busy.txt", "resets.txt")


class CaptureError(Exception):
    pass


# Capture files

def _lines(path):
    if not path.is_file():
        raise CaptureError(f"{path.name} is missing")
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        text = raw.split("#", 1)[0].strip()
        if text:
            yield number, text.split()


def _hex_word(text, path, number):
    try:
        value = int(text, 16)
    except ValueError:
        raise CaptureError(f"{path.name} line {number}: '{text}' is not a hex word") from None
    if value >> 32:
        raise CaptureError(f"{path.name} line {number}: '{text}' is wider than 32 bits")
    return value


def _time(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise CaptureError(f"{path.name} line {number}: '{text}' is not a time") from None


def read_words_file(path):
    records = []
    for number, fields in _lines(path):
        records.append((_time(fields[0], path, number), [_hex_word(item, path, number) for item in fields[1:]]))
    return records


def read_primitives(path):
    frames = []
    for number, fields in _lines(path):
        if len(fields) < 4:
            raise CaptureError(f"{path.name} line {number}: too few fields")
        try:
            pair = int(fields[0])
            crc_ok = int(fields[-1])
            data = bytes.fromhex("".join(item.removeprefix("0x") for item in fields[2:-1]))
        except ValueError:
            raise CaptureError(f"{path.name} line {number}: unparsable frame") from None
        if pair not in range(4) or crc_ok not in (0, 1) or len(data) not in (48, 50):
            raise CaptureError(f"{path.name} line {number}: pair, length ({len(data)} bytes) or crc_ok out of range")
        frames.append((pair, _time(fields[1], path, number), data, crc_ok))
    return frames


def read_busy(path):
    changes = []
    for number, fields in _lines(path):
        if len(fields) != 2 or fields[1] not in ("0", "1"):
            raise CaptureError(f"{path.name} line {number}: expected '<time_ns> <0|1>'")
        changes.append((_time(fields[0], path, number), int(fields[1])))
    return changes


def read_leds(path):
    changes = []
    for number, fields in _lines(path):
        if len(fields) != 2:
            raise CaptureError(f"{path.name} line {number}: expected '<time_ns> <lamps in hex>'")
        try:
            value = int(fields[1], 16)
        except ValueError:
            raise CaptureError(f"{path.name} line {number}: '{fields[1]}' is not a lamp value") from None
        if value >> 4:
            raise CaptureError(f"{path.name} line {number}: lamp value 0x{value:x} is wider than 4 bits")
        changes.append((_time(fields[0], path, number), value))
    if not changes:
        raise CaptureError(f"{path.name} has no lamp values")
    return changes


def read_resets(path):
    edges = []
    for number, fields in _lines(path):
        if len(fields) != 3 or fields[2] not in ("0", "1"):
            raise CaptureError(f"{path.name} line {number}: expected '<time_ns> <domain> <0|1>'")
        edges.append((_time(fields[0], path, number), fields[1], int(fields[2])))
    return edges


# Hit comparison

def longest_increasing(sequence):
    tails = []
    for value in sequence:
        place = bisect.bisect_left(tails, value)
        if place == len(tails):
            tails.append(value)
        else:
            tails[place] = value
    return len(tails)


def compare_hits(expected, actual):
    """Lost, ghost and misordered hits of one event."""
    expected_count = Counter(expected)
    actual_count = Counter(actual)
    lost = sum((expected_count - actual_count).values())
    ghost = sum((actual_count - expected_count).values())
    positions = {}
    for index, word in enumerate(expected):
        positions.setdefault(word, []).append(index)
    used = Counter()
    sequence = []
    for word in actual:
        places = positions.get(word)
        if places and used[word] < len(places):
            sequence.append(places[used[word]])
            used[word] += 1
    misordered = len(sequence) - longest_increasing(sequence)
    return lost, ghost, misordered


# Report

class Report:
    def __init__(self, verbose):
        self.verbose = verbose
        self.failures = Counter()
        self.lines = []
        self.hits = Counter()
        self.cuts = []      # arrival of each datagram whose sequence number shows one cut before it

    def fail(self, kind, message, count=1):
        self.failures[kind] += count
        self.lines.append(f"  {kind}: {message}")

    def info(self, message, detail=False):
        if self.verbose or not detail:
            self.lines.append(message)


def header_fields(words):
    return {
        "type": words[0] >> 24,
        "fragment": (words[0] >> 16) & 0xFF,
        "flags": (words[0] >> 8) & 0xFF,
        "low": words[0] & 0xFF,
        "event": words[1],
        "start": words[2],
        "length": words[3] >> 16,
        "sequence": words[3] & 0xFFFF,
        "mask": words[4],
    }


def strip_sequence(fragment):
    return (fragment[0], fragment[1], fragment[2], fragment[3] & 0xFFFF0000) + tuple(fragment[4:])


def aborted_from(actual, choice):
    """Whether an answer is the data answer choice cut short by an abort: the datagrams
    before its last are those of the choice, and the last is a prefix of the choice's
    datagram at that index with the aborted and last flags added."""
    last = len(actual) - 1
    if last < 0 or last >= len(choice) or actual[:last] != choice[:last]:
        return False
    fragment, whole = actual[last], choice[last]
    flags = (FLAG_LAST | FLAG_ABORTED) << 8
    return (fragment[0] == whole[0] | flags and fragment[1:5] == whole[1:5]
            and fragment[5:] == whole[5:len(fragment)])


def check_events(report, variants, stimulus, datagrams):
    resets = variants[0].resets
    core_lands = sorted(reset.land_early for reset in resets if reset.core)
    cut_budget = sum(1 for reset in resets if reset.domain == "tx125")
    options = {}
    required = {}
    earliest_answer = {}
    loose = set()
    abortable = set()
    for prediction in variants:
        for answer in prediction.answers:
            if answer.loose:
                loose.add(answer.event)
            if answer.held and answer.status in ("data", "uncertain"):
                abortable.add(answer.event)
            choices = options.setdefault(answer.event, [])
            for fragments in [answer.fragments] + answer.alternates:
                key = tuple(strip_sequence(fragment) for fragment in fragments)
                if key not in choices:
                    choices.append(key)
            required[answer.event] = required.get(answer.event, True) and answer.required
            arrival = answer.arrival_ns if answer.arrival_early_ns is None else answer.arrival_early_ns
            # A window complete before the latest arrival bounds nothing beyond the arrival
            bound = arrival
            if answer.status in ("data", "uncertain") and answer.ready_ns > answer.arrival_ns:
                bound = answer.ready_ns
            earliest_answer[answer.event] = min(earliest_answer.get(answer.event, math.inf), bound)

    # Datagram format and sequence numbers
    by_event = {}
    format_errors = 0
    expected_sequence = 0
    skipped = 0
    for number, (time_ns, words) in enumerate(datagrams):
        if len(words) < 5:
            report.fail("format", f"datagram {number} at {time_ns:.0f} ns has {len(words)} words")
            format_errors += 1
            continue
        fields = header_fields(words)
        problems = []
        if fields["type"] != EVENT_TYPE:
            problems.append(f"type 0x{fields['type']:02x}")
        if fields["low"] or fields["flags"] & 0x01:
            problems.append("reserved bits set")
        if len(words) - 5 > MAX_EVENT_WORDS:
            problems.append(f"{len(words) - 5} event words")
        # A core80 reset starts the numbers again, and a datagram cut by a tx125 reset keeps its number
        if fields["sequence"] == 0 and expected_sequence and core_lands and time_ns > core_lands[0]:
            core_lands.pop(0)
            expected_sequence = 0
        if fields["sequence"] == (expected_sequence + 1) & 0xFFFF and skipped < cut_budget:
            skipped += 1
            expected_sequence += 1
            report.cuts.append(time_ns)
        if fields["sequence"] != expected_sequence & 0xFFFF:
            problems.append(f"sequence {fields['sequence']}, expected {expected_sequence & 0xFFFF}")
        expected_sequence = fields["sequence"] + 1
        for problem in problems:
            report.fail("format", f"datagram {number} (event {fields['event']}): {problem}")
        format_errors += len(problems)
        by_event.setdefault(fields["event"], []).append((time_ns, words))

    # Credits
    grants = sorted((op.time_ns, op.value) for op in stimulus.host if op.kind == "credit")
    for number, (time_ns, _) in enumerate(datagrams):
        granted = sum(count for when, count in grants if when <= time_ns)
        if number + 1 > granted:
            report.fail("credits", f"datagram {number} at {time_ns:.0f} ns with only {granted} credits granted")
            break

    cut_budget = skipped
    totals = Counter()
    for event in sorted(set(options) | set(by_event)):
        received = by_event.get(event, [])
        choices = options.get(event)
        if choices is None:
            hits = sum(len(words) - 5 for _, words in received)
            report.fail("ghost answer", f"event {event} was never requested ({len(received)} datagrams)")
            totals["ghost"] += hits
            continue
        if not received:
            if required[event] and cut_budget and any(len(choice) == 1 for choice in choices):
                cut_budget -= 1
                report.info(f"  event {event}: its one datagram cut by the tx125 reset")
                continue
            if required[event]:
                report.fail("missing answer", f"event {event}")
                totals["lost"] += sum(len(fragment) - 5 for fragment in choices[0])
            continue
        if received[0][0] < earliest_answer[event] - 1_000:
            report.fail("premature", f"event {event} answered at {received[0][0]:.0f} ns, "
                        f"before its window was complete at {earliest_answer[event]:.0f} ns")
        actual = tuple(strip_sequence(words) for _, words in received)
        complete = bool(header_fields(received[-1][1])["flags"] & FLAG_LAST)
        if event in loose:
            # The incomplete flag and mask of a slot beside a reset are left to the tracker
            actual = tuple((fragment[0] & ~(FLAG_INCOMPLETE << 8),) + fragment[1:4] + (0,) + fragment[5:]
                           for fragment in actual)
            choices = [tuple((fragment[0] & ~(FLAG_INCOMPLETE << 8),) + fragment[1:4] + (0,) + fragment[5:]
                             for fragment in choice) for choice in choices]
        if actual in choices:
            continue
        cut = [choice for choice in choices for index in range(len(choice))
               if choice[:index] + choice[index + 1:] == actual]
        if cut and cut_budget:
            cut_budget -= 1
            report.info(f"  event {event}: one datagram cut by the tx125 reset")
            continue
        if not complete and not required[event] and any(choice[:len(actual)] == actual for choice in choices):
            continue
        # A request that a new epoch finds in an extractor is aborted
        if event in abortable and any(aborted_from(actual, choice) for choice in choices):
            continue

        # Closest admissible answer
        actual_hits = [word for fragment in actual for word in fragment[5:]]
        best = None
        for choice in choices:
            expected_hits = [word for fragment in choice for word in fragment[5:]]
            lost, ghost, misordered = compare_hits(expected_hits, actual_hits)
            if not complete and not required[event]:
                lost = 0
            score = (lost + ghost + misordered, choice)
            if best is None or score[0] < best[0]:
                best = (score[0], choice, lost, ghost, misordered)
        _, choice, lost, ghost, misordered = best
        totals["lost"] += lost
        totals["ghost"] += ghost
        totals["misordered"] += misordered
        if lost or ghost or misordered:
            report.fail("hits", f"event {event}: {lost} lost, {ghost} ghost, {misordered} misordered "
                        f"of {sum(len(fragment) - 5 for fragment in choice)} expected")
        fragments_ok = len(actual) == len(choice) or (not complete and not required[event])
        for index, fragment in enumerate(actual):
            if index >= len(choice):
                break
            got = header_fields(list(fragment))
            want = header_fields(list(choice[index]))
            differing = [name for name in ("fragment", "flags", "event", "start", "length", "mask") if got[name] != want[name]]
            if differing:
                report.fail("header", f"event {event} fragment {index}: "
                            + ", ".join(f"{name} {got[name]:#x} expected {want[name]:#x}" for name in differing))
            elif len(fragment) != len(choice[index]) and not (lost or ghost):
                report.fail("split", f"event {event} fragment {index} has {len(fragment) - 5} words, "
                            f"expected {len(choice[index]) - 5}")
        if not fragments_ok:
            report.fail("split", f"event {event}: {len(actual)} datagrams, expected {len(choice)}")

    if cut_budget:
        report.fail("sequence", f"{cut_budget} sequence numbers spent without a datagram cut by a reset")
    answered = len(by_event)
    report.info(f"events: {len(options)} predicted, {sum(1 for event in required if required[event])} required, "
                f"{answered} answered, {len(datagrams)} datagrams, {skipped} sequence numbers spent on cut datagrams")
    report.hits = totals
    report.info(f"  hits: {totals['lost']} lost, {totals['ghost']} ghost, {totals['misordered']} misordered; "
                f"{format_errors} datagram format errors")
    return by_event


def side_of_lane(lane):
    return "left" if lane < 12 or lane == 24 else "right"


def side_of_pair(pair):
    return "left" if pair < 2 else "right"


def in_ranges(slot, ranges):
    """Whether a 24-bit slot number lies in every variant's (first, last or None) ranges."""
    for variant_ranges in ranges:
        inside = False
        for first, last in variant_ranges:
            span = 0x7FFFFF if last is None else last - first
            if span >= 0 and (slot - first) & 0xFFFFFF <= span:
                inside = True
        if not inside:
            return False
    return True


def check_primitives(report, variants, stimulus, frames, settings, side_resets=False):
    first_checked = max(prediction.first_checked_slot for prediction in variants)
    ranges = [prediction.checked_slots for prediction in variants]
    expected = {}
    for prediction in variants:
        for slot, frame in prediction.frames.items():
            if not in_ranges(slot, ranges):
                continue
            entry = expected.setdefault(slot & 0xFFFFFF, {"options": [], "required": True, "slot": slot, "loose": False,
                                                          "timed": True})
            entry["options"].append(frame)
            lost = frame.lost_in_reset if side_resets else frame.optional
            entry["required"] &= frame.time_ns + FRAME_NS + 1_000 < stimulus.end_ns and not lost
            entry["loose"] |= frame.loose
            entry["timed"] &= frame.timed
    for slot, entry in expected.items():
        entry["required"] &= all(entry["slot"] in prediction.frames for prediction in variants)
    seen = Counter()
    ignored = mismatched = late = loose = timed = 0
    first_expected_ns = min((frame.time_ns for entry in expected.values() for frame in entry["options"]), default=0.0)
    bands = {}
    for pair, time_ns, data, crc_ok in frames:
        body = data[:48]
        if len(data) == 50 and int.from_bytes(data[48:50], "big") != crc16(body):
            crc_ok = 0
        fields = unpack_primitive(body)
        slot = fields["slot"]
        entry = expected.get(slot)
        if entry is None:
            # Around a side reset a frame with a slot far from every prediction is a malformed one,
            # not a frame of the preamble
            if not in_ranges(slot, ranges) and not (side_resets and time_ns > first_expected_ns):
                ignored += 1
                continue
            report.fail("primitive", f"frame for slot 0x{slot:06x} at {time_ns:.0f} ns was not predicted")
            mismatched += 1
            continue
        seen[slot] += 1
        if seen[slot] > 1:
            report.fail("primitive", f"slot 0x{slot:06x} sent {seen[slot]} times")
            continue
        if not crc_ok:
            report.fail("primitive crc", f"slot 0x{slot:06x} at {time_ns:.0f} ns")
        if entry["loose"]:
            if pair != entry["options"][0].pair:
                report.fail("primitive pair", f"slot 0x{slot:06x} on pair {pair}, expected {entry['options'][0].pair}")
            loose += 1
            if side_resets and entry["loose"]:
                timed += check_reset_frame(report, entry, pair, time_ns, fields, settings)
            continue
        matching = [frame for frame in entry["options"] if frame.data == body
                    or (body[:47] == frame.data[:47] and body[47] in frame.flag_options)]
        if not matching:
            frame = entry["options"][0]
            want = unpack_primitive(frame.data)
            differing = [name for name in ("regions", "late_mask", "dead_mask", "flags") if want[name] != fields[name]]
            report.fail("primitive content", f"slot 0x{slot:06x}: " + "; ".join(
                f"{name} {fields[name]} expected {want[name]}" for name in differing))
            mismatched += 1
            continue
        if pair != matching[0].pair:
            report.fail("primitive pair", f"slot 0x{slot:06x} on pair {pair}, expected {matching[0].pair}")
        # The specification's band is one-sided: never before D, and less than a symbol plus a tick after it
        nearest = min(matching, key=lambda frame: abs(time_ns - frame.time_ns - settings.latency_band_ns / 2))
        offset = time_ns - nearest.time_ns
        key = (nearest.latency_ticks, side_of_lane(nearest.last_lane), side_of_pair(pair))
        bands.setdefault(key, []).append(offset)
        if not any(-0.01 <= time_ns - start < settings.latency_band_ns
                   for frame in matching for start in (frame.time_ns,) + frame.other_times):
            report.fail("primitive latency", f"slot 0x{slot:06x} at {time_ns:.3f} ns, expected {nearest.time_ns:.3f} ns "
                        f"(off by {offset:+.3f} ns)")
            late += 1
        since_watermark = time_ns - (nearest.time_ns - nearest.latency_ticks * TICK_NS)
        if since_watermark >= WATERMARK_TO_FRAME_NS:
            report.fail("primitive 3 us", f"slot 0x{slot:06x} leaves {since_watermark:.3f} ns after its last watermark")
    # The first frame after the clock returns tells of the resynchronization and the gap
    resume = variants[0].resume
    if resume is not None:
        on_ns, flags = resume
        later = [(time_ns, data) for _, time_ns, data, _ in frames if time_ns > on_ns]
        if not later:
            report.fail("primitive resume", "no frame after the system clock returned")
        else:
            time_ns, data = min(later, key=lambda item: item[0])
            got = unpack_primitive(data[:48])["flags"] & 0x0B
            if got != flags:
                report.fail("primitive resume", f"first frame after the return, slot 0x{unpack_primitive(data[:48])['slot']:06x} "
                            f"at {time_ns:.0f} ns, has flags 0x{got:02x}, expected 0x{flags:02x}")
    missing = [slot for slot, entry in expected.items() if entry["required"] and not seen[slot]]
    for slot in missing:
        report.fail("primitive missing", f"slot 0x{slot:06x}")
    report.info(f"primitives: {len(expected)} predicted from slot 0x{first_checked & 0xFFFFFF:06x}, "
                f"{len(frames)} captured, {ignored} from the preamble not compared, {len(missing)} missing, "
                f"{mismatched} mismatched, {late} outside the latency bound, {loose} around a reset checked for "
                f"slot and pair" + (f", {timed} of them also for flags and latency" if side_resets else " only"))
    for (latency, lane_side, pair_side), offsets in sorted(bands.items()):
        report.info(f"  latency {latency} ticks, last lane {lane_side}, pair {pair_side}: {len(offsets)} frames "
                    f"from D {min(offsets):+.3f} to D {max(offsets):+.3f} ns")


def check_reset_frame(report, entry, pair, time_ns, fields, settings):
    """Flags and latency of a frame whose masks a word80 side reset decides.

    Its flags carry nothing but the delayed bit. A frame with a latency reference
    starts inside the band, or later with the delayed flag, and never 3 us or more
    after its last watermark. Returns 1 when the latency was checked.
    """
    slot = fields["slot"]
    flags = fields["flags"]
    if flags & ~DELAYED_FLAG:
        report.fail("primitive flags", f"slot 0x{slot:06x} on pair {pair} has flags 0x{flags:02x} after a side reset, "
                    f"expected 0x00 or the delayed flag 0x{DELAYED_FLAG:02x}")
    if not entry["timed"]:
        return 0
    options = entry["options"]
    starts = [start for frame in options for start in (frame.time_ns,) + frame.other_times]
    nearest = min(options, key=lambda frame: abs(time_ns - frame.time_ns))
    offset = time_ns - nearest.time_ns
    if not any(-0.01 <= time_ns - start < settings.latency_band_ns for start in starts):
        if time_ns < min(starts) - 0.01:
            report.fail("primitive latency", f"slot 0x{slot:06x} at {time_ns:.3f} ns after a side reset, before its "
                        f"scheduled {nearest.time_ns:.3f} ns (off by {offset:+.3f} ns)")
        elif not flags & DELAYED_FLAG:
            report.fail("primitive latency", f"slot 0x{slot:06x} at {time_ns:.3f} ns after a side reset, expected "
                        f"{nearest.time_ns:.3f} ns or the delayed flag (off by {offset:+.3f} ns, flags 0x{flags:02x})")
    since_watermark = time_ns - max(frame.time_ns - frame.latency_ticks * TICK_NS for frame in options)
    if since_watermark >= WATERMARK_TO_FRAME_NS:
        report.fail("primitive 3 us", f"slot 0x{slot:06x} leaves {since_watermark:.3f} ns after its last watermark, "
                    f"after a side reset")
    return 1


def delayed_frames_read(variants, stimulus, settings, frames, op):
    """Range of PRIMITIVES_DELAYED that a read sees, from the delayed flags of the captured frames.

    None where a counter clear or a sys40 reset before the read leaves it to the model.
    """
    cleared = any(other.kind == "reg_write" and other.address == 0x00C and other.value & 2
                  and other.time_ns < op.time_ns for other in stimulus.host)
    if cleared or any(reset.domain == "sys40" and reset.sent_ns < op.time_ns for reset in variants[0].resets):
        return None
    starts = [time_ns for _, time_ns, data, _ in frames if unpack_primitive(data[:48])["flags"] & DELAYED_FLAG]
    low = sum(1 for time_ns in starts if time_ns < op.time_ns - COUNT_CROSSING_NS)
    high = sum(1 for time_ns in starts if time_ns < op.time_ns + settings.host_delay_ns + settings.settle_ns)
    return low, high


def check_registers(report, variants, stimulus, replies, frames=(), settings=None):
    predicted = variants[0].host_replies
    previous = {}
    compared = lost = 0
    house = {"operations": 0, "compared": 0, "refused": 0}
    # Replies are matched by the host's sequence number, so a lost request or reply shows as a gap
    by_sequence = {}
    for time_ns, words in replies:
        if len(words) != 4:
            report.fail("register", f"reply at {time_ns:.0f} ns has {len(words)} words, expected 4")
            continue
        if words[0] in by_sequence:
            report.fail("register", f"two replies with sequence number {words[0]}")
        by_sequence[words[0]] = (time_ns, words)
    for index, (op, read) in enumerate(predicted):
        name = f"{op.kind} 0x{op.address:03x} at {op.time_ns} ns"
        want_op = 1 if op.kind == "reg_read" else 2
        found = by_sequence.pop(read.sequence, None)
        if found is None:
            if read.reply == "kept":
                report.fail("register", f"{name}: no reply")
            lost += 1
            continue
        if read.reply == "lost":
            report.fail("register", f"{name}: answered, but it reached the board while the port could not take it")
            continue
        time_ns, words = found
        opcode, status, address = words[2] >> 24, (words[2] >> 16) & 0xFF, words[2] & 0xFFFF
        if opcode != want_op or address != op.address:
            report.fail("register", f"{name}: the reply is for op {opcode} at 0x{address:03x}")
            continue
        want_status = variants[0].host_replies[index][1].status
        if in_area(op.address):
            house["operations"] += 1
            house["refused"] += want_status == 3 and op.kind == "reg_write"
            house["compared"] += op.kind == "reg_read" and want_status == 0
        if words[1] != want_status or status != want_status:
            report.fail("register", f"{name}: status {words[1]}, operation status {status}, expected {want_status}")
            continue
        value = words[3]
        if op.kind == "reg_write":
            if value != op.value:
                report.fail("register", f"{name}: echoed 0x{value:08x}, wrote 0x{op.value:08x}")
            continue

        reads = [prediction.host_replies[index][1] for prediction in variants]
        if any(read.note == "no prediction" for read in reads):
            report.fail("register", f"{name}: the model has no prediction for this register")
            continue
        low = min(read.low for read in reads)
        high = max(read.high for read in reads)
        # Every frame captured with the delayed flag is counted
        counted = None
        if op.address == REG_PRIMITIVES_DELAYED and settings is not None:
            counted = delayed_frames_read(variants, stimulus, settings, frames, op)
        if counted is not None:
            low, high = counted
        value &= reads[0].mask
        if reads[0].delta:
            base = previous.get(op.address)
            previous[op.address] = (value, low, high)
            if base is None:
                report.info(f"  register {name}: first read of a difference counter, base value {value}", detail=True)
                continue
            base_value, base_low, base_high = base
            change = (value - base_value) & 0xFFFFFFFF
            if not low - base_high <= change <= high - base_low:
                report.fail("register", f"{name}: rose by {change}, expected {low - base_high}..{high - base_low}")
            compared += 1
            continue
        previous[op.address] = (value, low, high)
        compared += 1
        if reads[0].modular:
            inside = (value - low) & 0xFFFFFFFF <= high - low
        else:
            inside = low <= value <= high
        if not inside:
            span = f"{low}" if low == high else f"{low}..{high}"
            report.fail("register", f"{name}: read {value} (0x{value:08x}), expected {span}")
    if by_sequence:
        report.fail("register", f"{len(by_sequence)} replies without a request")
    report.info(f"registers: {len(predicted)} operations, {len(replies)} replies, {lost} without a reply, "
                f"{compared} values compared")

    if house["operations"]:
        report.info(f"  flash and I2C: {house['operations']} operations, {house['compared']} reads compared, "
                    f"{house['refused']} writes refused as predicted")


def check_lost_count(report, stimulus, replies):
    """TX_LOST_DATAGRAMS counts exactly the datagrams that a tx125 reset cut.

    A read counts at least the cuts shown by a sequence number before it and at
    most every cut of the run, since the next datagram shows a cut only later.
    After a counter clear only the upper bound is compared.
    """
    address = ADDRESS_OF["TX_LOST_DATAGRAMS"]
    clears = [op.time_ns for op in stimulus.host if op.kind == "reg_write" and op.address == 0x00C and op.value & 2]
    compared = 0
    for time_ns, words in replies:
        if len(words) != 4 or words[2] >> 24 != 1 or words[2] & 0xFFFF != address or words[1] != 0:
            continue
        seen = sum(1 for when in report.cuts if when < time_ns and not any(when < clear < time_ns for clear in clears))
        low = 0 if any(clear < time_ns for clear in clears) else seen
        high = len(report.cuts)
        compared += 1
        if not low <= words[3] <= high:
            report.fail("lost count", f"TX_LOST_DATAGRAMS read {words[3]} at {time_ns:.0f} ns, but "
                        f"{seen} datagrams before it and {high} in the run were cut by a tx125 reset")
    if compared:
        report.info(f"tx125 cuts: {len(report.cuts)} datagrams cut, {compared} reads of TX_LOST_DATAGRAMS compared")


def check_resets(report, variants, stimulus, settings, edges):
    """Every domain the host resets goes into reset in its window and leaves it, and no other does."""
    drains = [(time_ns, domain[len("drained_"):]) for time_ns, domain, level in edges
              if domain.startswith("drained_") and level == 1]
    edges = [edge for edge in edges if not edge[1].startswith("drained_")]
    resets = variants[0].resets
    expected = []
    for reset in resets:
        domains = {reset.domain}
        if reset.domain == "sram100":
            domains.add("core80")
        domains |= {f"word80_{side}" for side in reset.sides()}
        for domain in domains:
            end = reset.end_late if domain == reset.domain or domain.startswith("word80") else reset.end_late + 200.0
            expected.append((domain, reset.land_early, reset.land_late + 200.0, end + 200.0))
    # A lost system clock resets sys40 and both word80 sides, which leave reset once
    # PLL_SYS has locked again (about 2 and 4.5 us after the return in the testbench).
    # A word80 side also waits until the merger has drained its burst buffers, which
    # after a burst can take longer than the loss.
    loss = variants[0].loss
    if loss:
        for domain in ("sys40", "word80_left", "word80_right"):
            end = loss.on_ns + LOSS_RELOCK_NS
            drained = [time_ns for time_ns, side in drains if f"word80_{side}" == domain and time_ns > loss.off_ns]
            if drained:
                end = max(end, drained[0] + DRAIN_RELEASE_NS)
            expected.append((domain, loss.off_ns, loss.off_ns + LOSS_DETECT_NS, end))
    # board_reset_n puts every domain in reset, and each leaves it once its PLL has locked again
    for reset_ns, end_ns in variants[0].board_resets:
        for domain in DOMAINS:
            expected.append((domain, reset_ns, reset_ns + 200.0, end_ns + BOARD_RELOCK_NS))
    power_up = {}
    seen = 0
    for time_ns, domain, level in edges:
        if domain not in power_up:
            power_up[domain] = time_ns if level == 0 else None
            continue
        if level != 1:
            continue
        seen += 1
        match = [item for item in expected if item[0] == domain and item[1] <= time_ns <= item[2]]
        if not match:
            report.fail("reset", f"{domain} went into reset at {time_ns:.0f} ns, which no reset request explains")
            continue
        expected.remove(match[0])
        released = [when for when, other, low in edges if other == domain and low == 0 and when > time_ns]
        if not released or released[0] > match[0][3]:
            report.fail("reset", f"{domain} reset at {time_ns:.0f} ns is not released by {match[0][3]:.0f} ns")
    for domain, earliest, latest, _ in expected:
        report.fail("reset", f"{domain} was not reset between {earliest:.0f} and {latest:.0f} ns")
    report.info(f"resets: {len(resets)} requested, {1 if loss else 0} clock loss, {len(variants[0].board_resets)} board "
                f"resets, {seen} domain resets seen after power-up")


def check_busy(report, variants, stimulus, settings, changes, by_event):
    registers = Registers(stimulus.lanes, stimulus.host, settings)
    nominal = variants[0]
    arrivals = sorted(min(prediction.answers[index].arrival_ns for prediction in variants)
                      for index in range(len(nominal.answers)))
    earliest = [min(prediction.answers[index].earliest_ns for prediction in variants)
                for index in range(len(nominal.answers))]
    first_seen = []
    for answer in nominal.answers:
        received = by_event.get(answer.event)
        first_seen.append(received[0][0] if received else math.inf)
    dispatched_by = sorted(first_seen)

    # Answers leave in queue order, so those dispatched by a time are the leading run
    # whose earliest times have all passed, found on the running maximum
    leading = []
    for value in earliest:
        leading.append(max(value, leading[-1]) if leading else value)

    def lower(time_ns):
        return bisect.bisect_right(arrivals, time_ns) - bisect.bisect_right(leading, time_ns)

    def upper(time_ns):
        received = bisect.bisect_right(arrivals, time_ns + 1_000)
        return received - bisect.bisect_right(dispatched_by, time_ns)

    def busy_at(time_ns):
        value = 1 - changes[0][1] if changes else 0
        for when, level in changes:
            if when > time_ns:
                break
            value = level
        return value

    start = max(prediction.settle_ns for prediction in variants) + 20_000
    step = 1_000.0
    # Busy follows a core80 reset and the queue it empties, which the sampling below does not model
    quiet = [(reset.land_early, reset.end_late) for reset in nominal.resets if reset.core]
    # While sys40 is reset board time runs on the crystal in core80, which holds busy high
    # until sys40 has board time again
    holdover = [(reset.land_early, reset.end_late) for reset in nominal.resets if reset.domain == "sys40"]
    hold = settings.busy_hold_ns
    high_points = low_points = high_wrong = low_wrong = 0

    # Busy holds while admission waits for the store to start, and may fall anywhere in
    # the window the store starts in
    waits = [(wait.from_ns, min(other.store_waits[index].earliest_ns for other in variants),
              max(other.store_waits[index].latest_ns for other in variants))
             for index, wait in enumerate(nominal.store_waits)]
    for first, earliest, _ in waits:
        time_ns = first + step
        while time_ns < min(earliest - step, stimulus.end_ns - step):
            high_points += 1
            if not busy_at(time_ns):
                high_wrong += 1
                if high_wrong <= 5:
                    report.fail("busy", f"low at {time_ns:.0f} ns while admission waits for the store to start")
            time_ns += step

    free = [span for prediction in variants for span in prediction.busy_free]
    free += [(first, latest) for first, _, latest in waits]
    time_ns = start
    while time_ns < stimulus.end_ns - step:
        if any(first - settings.busy_hold_ns <= time_ns for first, _ in quiet):
            break
        if any(first - hold <= time_ns <= last + hold for first, last in holdover) \
                or any(first - hold <= time_ns <= last for first, last in free):
            time_ns += step
            continue
        threshold = registers.value(REG_BUSY_QUEUE_LEVEL, time_ns - hold)
        window = [time_ns - hold + offset * 250.0 for offset in range(int(hold / 250.0) + 1)]
        if registers.value(REG_BUSY_QUEUE_LEVEL, time_ns) == threshold:
            if all(lower(point) >= threshold for point in window):
                high_points += 1
                if not busy_at(time_ns):
                    high_wrong += 1
                    if high_wrong <= 5:
                        report.fail("busy", f"low at {time_ns:.0f} ns with at least {lower(time_ns)} requests queued")
            elif all(upper(point) + EXTRACTORS < threshold // 2 for point in window):
                low_points += 1
                if busy_at(time_ns):
                    low_wrong += 1
                    if low_wrong <= 5:
                        report.fail("busy", f"high at {time_ns:.0f} ns with at most {upper(time_ns)} requests queued")
        time_ns += step
    if high_wrong > 5 or low_wrong > 5:
        report.fail("busy", f"{high_wrong + low_wrong} wrong samples in all", 0)
    report.info(f"busy: {len(changes)} changes, {high_points} samples that must be high, "
                f"{low_points} that must be low, {high_wrong + low_wrong} wrong")


LED_STEP_NS = 500.0
LED_NAMES = ("board time set", "busy", "a lane dead", "a clock loss seen since the last clear")


def check_leds(report, variants, stimulus, settings, leds, changes):
    """Every lamp against its meaning in the interface, sampled wherever that is certain.

    led[0] follows the load of board time, led[1] the busy pair, led[2] the lanes that
    are dead for good (no link or left out of LANE_ENABLE), and led[3] the loss of the
    system clock until a counter clear has landed.
    """
    nominal = variants[0]
    margin = settings.close_margin_ns
    load_ns = max(prediction.load_ns for prediction in variants)
    settle_ns = max(prediction.settle_ns for prediction in variants)
    enabled = Registers(stimulus.lanes, stimulus.host, settings).value(0x100, settle_ns)
    dead = any(not stimulus.link(lane).enabled or not enabled >> lane & 1 for lane in range(stimulus.lanes))
    loss = nominal.loss
    clears = sorted([op.time_ns for op in stimulus.host if op.kind == "reg_write" and op.address == 0x00C
                     and op.value & 2] + [reset.sent_ns for reset in nominal.resets if reset.core])
    resets = [(reset.land_early - margin, max(reset.end_late, reset.up_late) + margin) for reset in nominal.resets]

    def level(series, time_ns):
        value = 0
        for when, item in series:
            if when > time_ns:
                break
            value = item
        return value

    def expected(bit, time_ns):
        if any(first <= time_ns <= last for first, last in resets):
            return None
        if bit == 0:
            if time_ns < nominal.load_ns - margin:
                return 0
            return 1 if time_ns > load_ns + margin else None
        if bit == 1:
            if any(abs(time_ns - when) < 200.0 for when, _ in changes):
                return None
            return level(changes, time_ns)
        if bit == 2:
            if time_ns < settle_ns + margin:
                return None
            if loss and loss.off_ns - margin <= time_ns <= loss.release_ns + 20_000.0:
                return None
            return int(dead)
        if loss is None or time_ns < loss.off_ns:
            seen = False
        elif time_ns < loss.off_ns + LOSS_DETECT_NS:
            return None
        else:
            seen = True
        for sent in clears:
            if loss is not None and sent > loss.off_ns and sent <= time_ns:
                if time_ns < sent + settings.host_delay_ns:
                    return None
                seen = False
        return int(seen)

    samples = wrong = 0
    time_ns = 20_000.0
    while time_ns < stimulus.end_ns - LED_STEP_NS:
        value = level(leds, time_ns)
        for bit in range(4):
            want = expected(bit, time_ns)
            if want is None:
                continue
            samples += 1
            if (value >> bit & 1) != want:
                wrong += 1
                if wrong <= 6:
                    report.fail("lamps", f"led[{bit}] ({LED_NAMES[bit]}) is {value >> bit & 1} at {time_ns:.0f} ns, "
                                f"expected {want}; the lamps read 0x{value:x}")
        time_ns += LED_STEP_NS
    if wrong > 6:
        report.fail("lamps", f"{wrong} wrong lamp samples in all", 0)
    if samples == 0:
        report.fail("lamps", "no lamp sample could be judged")
    report.info(f"lamps: {len(leds)} values, {samples} lamp samples judged, {wrong} wrong")


# Rates and levels of a run

METRICS_FIELDS = ("sram_cycles", "sram_demand", "sram_issued", "words_written", "words_read", "sram_busy_cycles",
                  "burst_peak", "burst_max_level", "subtree_max_level", "queue_level", "queue_peak", "free_pages",
                  "free_pages_low", "early_frees", "writer_stalls", "leaf_drops", "retention_now")


def read_metrics(path):
    samples = []
    for number, fields in _lines(path):
        if fields[0] != "metrics" or len(fields) != 2 + 2 * len(METRICS_FIELDS):
            raise CaptureError(f"{path.name} line {number}: expected 'metrics <time_ns>' and {len(METRICS_FIELDS)} pairs")
        names = fields[2::2]
        if tuple(names) != METRICS_FIELDS:
            raise CaptureError(f"{path.name} line {number}: fields {' '.join(names)}")
        try:
            values = [int(item) for item in fields[3::2]]
        except ValueError:
            raise CaptureError(f"{path.name} line {number}: a value is not an integer") from None
        samples.append((_time(fields[1], path, number), dict(zip(METRICS_FIELDS, values))))
    if not samples:
        raise CaptureError(f"{path.name} has no samples")
    return samples


def traffic_span(stimulus):
    """Pin times of the first and the last hit of the case."""
    times = [stimulus.symbol_start_ns(word.lane, word.index) for word in stimulus.words if word.kind == "hit"]
    if not times:
        return None
    return min(times), max(times)


def busy_fraction(changes, first_ns, last_ns):
    level = 1 - changes[0][1] if changes else 0
    high = 0.0
    mark = first_ns
    for when, value in changes:
        if when > first_ns:
            if level:
                high += min(when, last_ns) - mark
            mark = min(when, last_ns)
        level = value
        if when >= last_ns:
            break
    if level and mark < last_ns:
        high += last_ns - mark
    return high / (last_ns - first_ns)


def figures(report, stimulus, samples, datagrams, changes):
    """Rates over the traffic of the case and the highest levels of the whole run."""
    span = traffic_span(stimulus)
    if span is None:
        report.fail("figures", "the case has no hits to measure over")
        return None
    # A case shorter than two sample steps is measured from reset, when every count is 0,
    # to the first sample after its traffic
    inside = [(time_ns, values) for time_ns, values in samples if span[0] <= time_ns <= span[1]]
    if len(inside) < 2:
        after = [(time_ns, values) for time_ns, values in samples if time_ns >= span[1]]
        if not after:
            report.fail("figures", "no metrics sample after the traffic")
            return None
        inside = [(0.0, dict.fromkeys(METRICS_FIELDS, 0)), after[0]]
    (first_ns, first), (last_ns, last) = inside[0], inside[-1]
    final = samples[-1][1]
    seconds = (last_ns - first_ns) * 1e-9

    def change(name):
        return last[name] - first[name]

    if change("sram_demand") <= 0 or change("sram_cycles") <= 0:
        report.fail("figures", "no SRAM cycles or no SRAM demand inside the traffic")
        return None
    words = change("words_written") + change("words_read")
    payload = [(time_ns, 4 * len(words_of)) for time_ns, words_of in datagrams]
    inside_bytes = sum(size for time_ns, size in payload if first_ns <= time_ns < last_ns)
    peak = Counter()
    for time_ns, size in payload:
        peak[int(time_ns // 1_000_000)] += size
    result = {
        "lost": report.hits["lost"], "ghost": report.hits["ghost"], "misordered": report.hits["misordered"],
        "from_ms": first_ns / 1e6, "to_ms": last_ns / 1e6,
        "sram_rate": change("sram_issued") / seconds / 1e6,
        "sram_use": words / change("sram_cycles"),
        "sram_busy": change("sram_busy_cycles") / change("sram_cycles"),
        "sram_backlogged": change("sram_issued") / change("sram_demand"),
        "sram_use_peak": max(((b["words_written"] + b["words_read"] - a["words_written"] - a["words_read"])
                              / (b["sram_cycles"] - a["sram_cycles"])
                              for (_, a), (_, b) in zip([(0.0, dict.fromkeys(METRICS_FIELDS, 0))] + samples, samples)
                              if b["sram_cycles"] > a["sram_cycles"]),
                             default=0.0),
        "uplink": inside_bytes * 8 / seconds / 1e6,
        "uplink_peak": max(peak.values(), default=0) * 8 / 1e-3 / 1e6,
        "busy": busy_fraction(changes, span[0], span[1]),
        "burst_peak": final["burst_peak"], "burst_max_level": final["burst_max_level"],
        "subtree_max_level": final["subtree_max_level"], "queue_peak": final["queue_peak"],
        "free_pages_low": final["free_pages_low"], "early_frees": final["early_frees"],
        "writer_stalls": final["writer_stalls"], "leaf_drops": final["leaf_drops"],
        "retention_low_ms": min((values["retention_now"] for time_ns, values in samples if time_ns > 45e6),
                                default=None),
    }
    if result["retention_low_ms"] is not None:
        result["retention_low_ms"] *= 25e-6
    report.info(f"figures from {result['from_ms']:.2f} to {result['to_ms']:.2f} ms: SRAM {result['sram_rate']:.1f} M "
                f"accesses/s, useful words per cycle {result['sram_use']:.3f} (highest sample interval "
                f"{result['sram_use_peak']:.3f}), SRAM_BUSY_CYCLES per cycle {result['sram_busy']:.3f}, "
                f"accesses in {result['sram_backlogged']:.3f} of the cycles with a request waiting")
    report.info(f"  uplink {result['uplink']:.1f} Mb/s of UDP payload, highest 1 ms {result['uplink_peak']:.1f} Mb/s; "
                f"busy {result['busy']:.4f} of the time from the first hit to the last")
    retention = "" if result["retention_low_ms"] is None else \
        f", shortest retention after 45 ms {result['retention_low_ms']:.2f} ms"
    report.info(f"  burst buffer peak {result['burst_peak']} words (BURST_MAX_LEVEL {result['burst_max_level']}), "
                f"SUBTREE_MAX_LEVEL {result['subtree_max_level']}, queue peak {result['queue_peak']}, "
                f"fewest free pages {result['free_pages_low']}, {result['early_frees']} early frees, "
                f"{result['writer_stalls']} writer stall cycles, {result['leaf_drops']} leaf drops{retention}")
    return result


def summary_line(result):
    return (f"figures: {result['lost']} lost, {result['ghost']} ghost, {result['misordered']} misordered; "
            f"SRAM {result['sram_rate']:.1f} M/s, {result['sram_use']:.3f} words/cycle "
            f"({result['sram_use_peak']:.3f} at most), {result['sram_backlogged']:.3f} when backlogged; "
            f"uplink {result['uplink']:.1f} Mb/s; busy {result['busy']:.4f}; "
            f"burst buffer {result['burst_peak']} ({result['burst_max_level']}); subtree {result['subtree_max_level']}")


def run(stimulus_path, run_dir, settings, verbose=False, out=print, with_figures=False, side_resets=False,
        with_leds=False):
    report = Report(verbose)
    try:
        stimulus = load_stimulus(stimulus_path)
        variants = predict(stimulus, settings)
    except (StimulusError, OSError) as error:
        out(f"FAIL: cannot read the stimulus: {error}")
        return 1
    except Unsupported as error:
        out(f"FAIL: the model cannot predict this case: {error}")
        return 1
    run_dir = Path(run_dir)
    try:
        datagrams = read_words_file(run_dir / "events.txt")
        frames = read_primitives(run_dir / "primitives.txt")
        replies = read_words_file(run_dir / "registers.txt")
        changes = read_busy(run_dir / "busy.txt")
        edges = read_resets(run_dir / "resets.txt")
        samples = read_metrics(run_dir / "metrics.txt") if with_figures else None
        leds = read_leds(run_dir / "leds.txt") if with_leds else None
    except CaptureError as error:
        out(f"FAIL: {error}")
        return 1

    nominal = variants[0]
    report.info(f"case {Path(stimulus_path).name}: board time loaded at {nominal.load_ns:.0f} ns with offset "
                f"0x{nominal.offset & 0xFFFFFFFF:08x} (+-{settings.offset_spread} ticks), "
                f"{len(nominal.hits)} hits stored")
    by_event = check_events(report, variants, stimulus, datagrams)
    check_primitives(report, variants, stimulus, frames, settings, side_resets)
    check_registers(report, variants, stimulus, replies, frames, settings)
    check_lost_count(report, stimulus, replies)
    check_busy(report, variants, stimulus, settings, changes, by_event)
    check_resets(report, variants, stimulus, settings, edges)
    if with_leds:
        check_leds(report, variants, stimulus, settings, leds, changes)
    result = figures(report, stimulus, samples, datagrams, changes) if with_figures else None
    for line in report.lines:
        out(line)
    if result is not None:
        out(summary_line(result))
    if report.failures:
        out("FAIL: " + ", ".join(f"{count} {kind}" for kind, count in sorted(report.failures.items())))
        return 1
    out("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stimulus")
    parser.add_argument("run_dir")
    defaults = Settings()
    parser.add_argument("--align-ns", type=float, default=defaults.align_ns)
    parser.add_argument("--lane-pipe-ns", type=float, default=defaults.lane_pipe_ns)
    parser.add_argument("--offset-spread", type=int, default=defaults.offset_spread)
    parser.add_argument("--latency-band-ns", type=float, default=defaults.latency_band_ns)
    parser.add_argument("--answer-slack-ns", type=float, default=defaults.answer_slack_ns)
    parser.add_argument("--figures", action="store_true",
                        help="also report the rates and levels of the run from metrics.txt, which must then exist")
    parser.add_argument("--side-resets", action="store_true",
                        help="check the frames around a word80 side reset for their flags and latency, and require "
                             "every frame of the side's pairs that is not queued, due or completed during the reset")
    parser.add_argument("--leds", action="store_true",
                        help="also check the lamps of leds.txt against their meaning in the interface")
    parser.add_argument("-v", "--verbose", action="store_true")
    arguments = parser.parse_args()
    settings = Settings(align_ns=arguments.align_ns, lane_pipe_ns=arguments.lane_pipe_ns,
                        offset_spread=arguments.offset_spread,
                        latency_band_ns=arguments.latency_band_ns,
                        answer_slack_ns=arguments.answer_slack_ns)
    return run(arguments.stimulus, arguments.run_dir, settings, arguments.verbose, with_figures=arguments.figures,
               side_resets=arguments.side_resets, with_leds=arguments.leds)


if __name__ == "__main__":
    sys.exit(main())
