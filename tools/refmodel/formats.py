"""Bit formats of primitive frames, event words and event datagrams."""

from .line import crc16

EVENT_TYPE = 0xE1
MAX_EVENT_WORDS = 363
HEADER_WORDS = 5

FLAG_LAST = 0x80
FLAG_EXPIRED = 0x40
FLAG_INVALID = 0x20
FLAG_ABORTED = 0x10
FLAG_INCOMPLETE = 0x08
FLAG_ECC = 0x04
FLAG_GAP = 0x02

REGION_MAP_LANES = ((0, 10), (10, 20), (20, 26))


def default_region(lane):
    # The growth lanes join regions 3 and 7
    return {24: 3, 25: 7}.get(lane, lane // 3)


def default_region_word(index, lanes):
    first, last = REGION_MAP_LANES[index]
    word = 0
    for lane in range(first, min(last, lanes)):
        word |= default_region(lane) << (3 * (lane - first))
    return word


def region_of_lanes(words, lanes):
    regions = []
    for lane in range(lanes):
        index = next(number for number, (first, last) in enumerate(REGION_MAP_LANES) if first <= lane < last)
        first = REGION_MAP_LANES[index][0]
        regions.append((words[index] >> (3 * (lane - first))) & 7)
    return regions


def primitive_bytes(slot, counts, sums, late_mask, dead_mask, flags):
    """The 48 frame bytes that the CRC covers."""
    saturated = False
    packed = 0
    for count, total in zip(counts, sums):
        if count > 0xFFFF or total > 0xFFFFF:
            saturated = True
        packed = (packed << 16) | min(count, 0xFFFF)
        packed = (packed << 20) | min(total, 0xFFFFF)
    if saturated:
        flags |= 0x04
    return ((slot & 0xFFFFFF).to_bytes(3, "big") + packed.to_bytes(36, "big")
            + (late_mask & 0xFFFFFFFF).to_bytes(4, "big")
            + (dead_mask & 0xFFFFFFFF).to_bytes(4, "big") + bytes([flags & 0xFF]))


def unpack_primitive(data):
    slot = int.from_bytes(data[0:3], "big")
    packed = int.from_bytes(data[3:39], "big")
    regions = []
    for region in range(8):
        shift = (7 - region) * 36
        record = (packed >> shift) & ((1 << 36) - 1)
        regions.append((record >> 20, record & 0xFFFFF))
    return {
        "slot": slot,
        "regions": regions,
        "late_mask": int.from_bytes(data[39:43], "big"),
        "dead_mask": int.from_bytes(data[43:47], "big"),
        "flags": data[47],
    }


def event_word(lane, channel, tot, offset, fine):
    return ((lane & 0x1F) << 27) | ((channel & 0x3F) << 21) | ((tot & 0xFF) << 13) | ((offset & 0xFF) << 5) | (fine & 0x1F)


def header(fragment, flags, event, start, length, sequence, mask):
    return [
        (EVENT_TYPE << 24) | ((fragment & 0xFF) << 16) | ((flags & 0xFF) << 8),
        event & 0xFFFFFFFF,
        start & 0xFFFFFFFF,
        ((length & 0xFFFF) << 16) | (sequence & 0xFFFF),
        mask & 0xFFFFFFFF,
    ]


def split_event(event, start, length, hits, mask, flags=0):
    """Datagrams of one answer, sequence numbers left at zero."""
    if mask:
        flags |= FLAG_INCOMPLETE
    pieces = [hits[index:index + MAX_EVENT_WORDS] for index in range(0, len(hits), MAX_EVENT_WORDS)] or [[]]
    result = []
    for number, piece in enumerate(pieces):
        piece_flags = flags | (FLAG_LAST if number == len(pieces) - 1 else 0)
        result.append(header(number, piece_flags, event, start, length, 0, mask) + list(piece))
    return result


def datagrams(answer):
    if answer.status == "invalid":
        return split_event(answer.event, answer.start, answer.length, [], 0, FLAG_INVALID)
    if answer.status == "expired":
        return split_event(answer.event, answer.start, answer.length, [], 0, FLAG_EXPIRED)
    flags = FLAG_GAP if getattr(answer, "gap", False) else 0
    return split_event(answer.event, answer.start, answer.length, answer.hits, answer.incomplete_mask, flags)


def expired_datagrams(answer):
    return split_event(answer.event, answer.start, answer.length, [], 0, FLAG_EXPIRED)


__all__ = ["crc16", "primitive_bytes", "unpack_primitive", "event_word", "split_event", "datagrams"]
