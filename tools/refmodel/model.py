"""Prediction of events, primitive frames, registers and busy from a stimulus."""

import bisect
import copy
import heapq
import math
from dataclasses import dataclass, field

from . import formats, housekeeping
from .clockloss import marker_window, plan_loss
from .line import SYMBOL_NS, comma_offsets, decode, encode
from .resets import plan_resets, release_window
from .stimulus import HostOp, Request

TICK_NS = 25.0
WRAP = 1 << 32
SLOT_TICKS = 256
SLOT_WRAP = 1 << 24

# Register addresses
REG_ID = 0x000
REG_CONTROL = 0x00C
REG_BOARD_TIME = 0x014
REG_LANES_ALIGNED = 0x020
REG_LANES_DEAD = 0x024
REG_SCRATCH = 0x028
REG_DOMAIN_RESET = 0x02C
REG_LANE_ENABLE = 0x100
REG_TOLERANCE = 0x104
REG_CAP = 0x108
MAX_CAP_TOLERANCE = 1792     # clip of CAP plus TOLERANCE, seven slots
REG_DEAD_TIMEOUT = 0x10C
REG_LATENCY = 0x110
REG_RETENTION = 0x114
REG_EXPIRY = 0x118
REG_POOL_CRITICAL_MARK = 0x124
REG_BUSY_QUEUE_LEVEL = 0x128
REG_REGION_MAP = (0x12C, 0x130, 0x134)
NETWORK_REGISTERS = (0x140, 0x144, 0x148, 0x14C)
REG_ECC_INJECT = 0x150
REG_QUEUE_LEVEL = 0x210
REG_CREDITS = 0x214
REG_REQUESTS_RECEIVED = 0x228
REG_REQUESTS_ADMITTED = 0x22C
REG_REQUESTS_EXPIRED = 0x230
REG_REQUESTS_INVALID = 0x234
REG_REQUESTS_DROPPED = 0x238
REG_EVENTS_SENT = 0x23C
REG_DATAGRAMS_SENT = 0x240
REG_LEAF_DROPS = 0x254
REG_PRIMITIVES_SENT = 0x260
REG_LANE_BASE = 0x400

LANE_HITS = 0
LANE_MARKERS = 1
LANE_CODE_ERR = 2
LANE_DISP_ERR = 3
LANE_TIME_ERR = 4
LANE_LATE_DROP = 5
LANE_OVERFLOW = 6
LANE_ALIGN_LOSS = 7
LANE_FRAME_ERR = 8
LANE_STATE = 15
# Counters that the link-up and the preamble can move, compared as differences until a clear
PREAMBLE_COUNTERS = (LANE_MARKERS, LANE_CODE_ERR, LANE_DISP_ERR, LANE_TIME_ERR, LANE_ALIGN_LOSS, LANE_FRAME_ERR)

RW_DEFAULTS = {
    REG_CONTROL: 1,
    REG_SCRATCH: 0,
    REG_TOLERANCE: 80,
    REG_CAP: 880,
    REG_DEAD_TIMEOUT: 4000,
    REG_LATENCY: 100,
    REG_RETENTION: 1_600_000,
    REG_EXPIRY: 1_800_000,
    0x11C: 512,
    0x120: 256,
    0x124: 128,
    REG_BUSY_QUEUE_LEVEL: 1024,
    0x138: 800_000,
    0x140: 0x0200,
    0x144: 0x00000010,
    0x148: 0xC0A8010A,
    0x14C: (5000 << 16) | 5001,
    REG_ECC_INJECT: 0,
    REG_DOMAIN_RESET: 0,
}
READ_ONLY = {
    0x000: "ID", 0x004: "VERSION", 0x008: "BUILD", 0x010: "STATUS", 0x014: "BOARD_TIME", 0x018: "EPOCH",
    0x01C: "CLOCK_LOSSES", 0x020: "LANES_ALIGNED", 0x024: "LANES_DEAD",
}
for _number, _name in enumerate((
        "FREE_PAGES", "RECLAIM_SLOT", "CLOSED_SLOT", "READABLE_SLOT", "QUEUE_LEVEL", "CREDITS",
        "WORDS_WRITTEN", "WORDS_READ", "SRAM_BUSY_CYCLES", "SRAM_CYCLES", "REQUESTS_RECEIVED",
        "REQUESTS_ADMITTED", "REQUESTS_EXPIRED", "REQUESTS_INVALID", "REQUESTS_DROPPED", "EVENTS_SENT",
        "DATAGRAMS_SENT", "EARLY_FREES", "WRITER_STALLS", "ECC_CORRECTED", "ECC_UNCORRECTABLE", "LEAF_DROPS",
        "RX_BAD_FRAMES", "REGISTER_REQUESTS", "PRIMITIVES_SENT", "RETENTION_NOW", "REQUEST_LINK_ERRORS",
        "BURST_MAX_LEVEL", "SUBTREE_MAX_LEVEL", "TX_LOST_DATAGRAMS", "EARLY_EXPIRIES", "SUMMARIES_DROPPED",
        "PRIMITIVES_DELAYED")):
    READ_ONLY[0x200 + 4 * _number] = _name
ADDRESS_OF = {name: address for address, name in READ_ONLY.items()}
LANE_COUNTERS = (0, 1, 2, 3, 4, 5, 6, 7, 8, 15)

# Operation status in a register reply
STATUS_DONE = 0
STATUS_NO_SUCH = 2
STATUS_READ_ONLY = 3

FRAME_SYMBOLS = 52
REQUEST_SYMBOLS = 11
MAX_WINDOW = 256
EXTRACTORS = 4
FRAGMENT_WORDS = 1536
POOL_PAGES = 8192
POOL_LOW_MARK = 512
# Slots held by the slot table and the slot information table
TABLE_SLOTS = 8192
POOL_CRITICAL_MARK = 128
POOL_SLACK_PAGES = 64   # pages our count from the store can miss: open pages, the write FIFO, partial pages
# Table clearing before the store starts
FIRST_CLEAR_NS = 102_400.0
CLEAR_NS = 12_800.0
SLOT_NS = 6_400.0
REQUEST_FIFO = 64


class Unsupported(Exception):
    """The case uses behaviour that the model does not predict."""


def is_setting(address):
    return address in RW_DEFAULTS or address == REG_LANE_ENABLE or address in REG_REGION_MAP


def accepted_write(op, lanes):
    return op.kind == "reg_write" and operation_status(op.kind, op.address, lanes) == STATUS_DONE


def operation_status(kind, address, lanes):
    """Status of one register operation: done, no such register, or read only. A flash or I2C
    register can also refuse a write while its transfer runs, which predict_registers adds."""
    if housekeeping.in_area(address):
        return STATUS_DONE if housekeeping.mapped(address) else STATUS_NO_SUCH
    if address % 4:
        return STATUS_NO_SUCH
    lane_offset = address - REG_LANE_BASE
    if 0 <= lane_offset < 0x40 * lanes:
        if lane_offset % 0x40 // 4 not in LANE_COUNTERS:
            return STATUS_NO_SUCH
        return STATUS_READ_ONLY if kind == "reg_write" else STATUS_DONE
    if address in READ_ONLY:
        return STATUS_READ_ONLY if kind == "reg_write" else STATUS_DONE
    if is_setting(address):
        return STATUS_DONE
    return STATUS_NO_SUCH


@dataclass
class Settings:
    """Timing assumptions about the testbench and the RTL pipeline."""
    align_ns: float = 50_000.0          # first link aligned this long after fe_start_ns (tap scan, measured)
    lane_pipe_ns: float = 100.0         # pin (end of a word) to the lane logic and its arrival stamp
    request_pipe_ns: float = 300.0      # pin (end of a request) to admission
    host_delay_ns: float = 3_000.0      # host datagram sent to its effect on the board
    offset_spread: int = 8              # ticks either side of the nominal board time offset
    latency_band_ns: float = SYMBOL_NS + TICK_NS  # a frame starts in [reference + D, reference + D + band)
    answer_slack_ns: float = 30_000.0   # extractor and builder time allowed on top of the uplink
    settle_ns: float = 2_000.0          # time for a counter or level to reach a register read
    busy_hold_ns: float = 3_000.0       # a level must hold this long before busy is judged
    board_id: int = 1                   # strap pins as the testbench drives them
    close_margin_ns: float = 3_000.0    # lane closure to the merger closing the slot and retiring its writes
    tracker_close_ns: float = 1_500.0   # lane closure to the tracker completing the slot (and opening S+8)
    reads_in_flight: int = 16           # SRAM reads an extractor may have issued when it finds the window's end
    reset_ns: float = 1_000.0           # a landed domain reset to its release (32 core80 cycles and the synchronizers)
    side_sequence_ns: float = 2_400.0   # shortest word80 side sequence: hold, edge-clock restart, buffer clear
    side_drain_ns: float = 30_000.0     # landed word80 side reset to its release, the merger's drain included
    realign_ns: float = 70_000.0        # released word80 side to its lanes and request receiver taking words
    rx_delay_ns: float = 3_000.0        # released rx125 to its input delays stepped (80 taps, 4 cycles each)
    frame_in_ns: float = 1_000.0        # longest host frame on the receive pair
    loss_realign_ns: float = 50_000.0   # system clock back to the first link aligned again (measured)
    loss_release_ns: float = 600.0      # end of the marker window to the lanes taking words again
    board_host_ns: float = 20_000.0     # board reset released to the host path taking frames again
    core_up_ns: float = 1_400.0         # power-up to core80 released (measured)
    store_open_ns: float = 1_000.0      # the store's start condition met to admission open and busy low


def signed32(value):
    value &= WRAP - 1
    return value - WRAP if value & (1 << 31) else value


def before(a, b):
    """Modular order of two 32-bit times (bit 31 of a - b)."""
    return bool(((a - b) & (WRAP - 1)) >> 31)


@dataclass(slots=True)
class KeptHit:
    lane: int
    sequence: int
    ticks: int          # unwrapped coarse time
    channel: int
    tot: int
    fine: int
    arrival_ns: float


@dataclass
class Closure:
    time_ns: float      # when the lane logic closed the slot
    reference_ns: float # pin time the latency counts from
    reason: str         # normal, cap or dead
    count: int
    tot_sum: int


@dataclass
class Frame:
    slot: int           # unwrapped slot number
    pair: int
    time_ns: float
    data: bytes         # 48 bytes before the CRC
    crc: int
    late_mask: int
    dead_mask: int
    complete_ns: float = 0.0
    latency_ticks: int = 0
    last_lane: int = 0      # lane whose watermark symbol is the latency reference
    loose: bool = False     # slot and pair only: a reset decides its content and timing
    optional: bool = False  # may be lost to a reset
    lost_in_reset: bool = False  # queued, due or completed while its word80 side is in reset
    by_watermark: bool = True    # the latency reference is a watermark symbol, not a rule's tick
    timed: bool = False     # loose, but its reference is a watermark of a lane that no reset touches
    flag_options: tuple = ()  # flag bytes the frame may carry instead of its own
    other_times: tuple = ()   # start times under another LATENCY that a core80 reset may leave in force
    delayed_ns: float = None  # start after the frame ahead of it on the pair, when that one is still out


@dataclass
class Answer:
    order: int
    event: int
    start: int
    length: int
    status: str             # data, expired, invalid or uncertain
    arrival_ns: float
    ready_ns: float         # last slot complete, inf if never in the run
    hits: list              # event words
    fragments: list         # datagrams without their sequence number
    incomplete_mask: int = 0
    deadline_ns: float = math.inf
    earliest_ns: float = math.inf
    first_slot: int = 0
    alternates: list = field(default_factory=list)
    early: str = ""         # "sure" or "maybe" when the request can expire early
    expire_ns: float = math.inf
    maybe_lost: bool = False    # a reset may lose it without an answer or a count
    loose: bool = False         # covers a slot whose masks a reset decides, so its mask is not compared
    after_core: bool = False    # arrives after a core80 reset
    fifo_unsure: bool = False   # may find the request FIFO full, counted either way
    arrival_early_ns: float = None  # earliest arrival, for a request offered as a domain leaves reset
    gap: bool = False       # a covered slot was closed without tracker information
    held: bool = False          # may still be in an extractor or queued when a new epoch starts
    schedule_fragments: list = None  # datagrams the uplink bound counts, when not the fragments

    @property
    def required(self):
        return self.deadline_ns < math.inf


@dataclass
class RegisterRead:
    time_ns: int
    address: int
    low: int = None
    high: int = None
    delta: bool = False     # compare the change since the previous read of this address
    modular: bool = False   # a 32-bit time, compared across the wrap
    note: str = ""
    status: int = STATUS_DONE
    mask: int = 0xFFFFFFFF  # bits that the prediction covers
    sequence: int = 0       # the host's sequence number of the operation
    reply: str = "kept"     # kept, lost, or maybe when a reset can drop the request or its reply


@dataclass
class StoreWait:
    """Admission waiting for the store to start, which holds busy high."""
    from_ns: float          # busy is high for certain from here to earliest_ns
    earliest_ns: float      # the store starts, and busy may fall, in [earliest_ns, latest_ns]
    latest_ns: float


@dataclass
class Prediction:
    offset: int
    load_ns: float
    first_slot: int
    settle_ns: float
    first_checked_slot: int
    frames: dict = field(default_factory=dict)       # unwrapped slot -> Frame
    last_complete_slot: int = None
    checked_slots: list = field(default_factory=list)  # (first, last or None) ranges whose frames are compared
    resume: tuple = None            # (clock back ns, flags of the first frame after it)
    busy_free: list = field(default_factory=list)    # (from ns, to ns) where busy is not judged
    loss: object = None
    slot_info: dict = field(default_factory=dict)    # slot -> [(incomplete mask, gap)], every choice
    slot_ready: dict = field(default_factory=dict)   # slot -> when it is readable at the latest
    unknown_info: tuple = None      # slots whose information depends on when the lanes start again,
                                    # from, to and a known first slot among them
    old_store: list = field(default_factory=list)    # hits of the epoch before a new one
    answers: list = field(default_factory=list)
    host_replies: list = field(default_factory=list) # (host op, RegisterRead) per register operation
    lane_events: dict = field(default_factory=dict)  # (lane, counter) -> event times
    hits: list = field(default_factory=list)         # the store in merged order
    resets: list = field(default_factory=list)       # domain resets, see resets.py
    store_starts: list = field(default_factory=list) # (core80 reset, first slot of the new store)
    store_waits: list = field(default_factory=list)  # StoreWait after power-up, each core80 reset and a new epoch
    fifo_drops: list = field(default_factory=list)   # arrivals of the requests that find the request FIFO full
    fifo_unsure: list = field(default_factory=list)  # and of those that may find it full
    board_resets: list = field(default_factory=list) # (from ns, to ns) of board_reset_n low


# Flips and the received words

def received_words(stimulus):
    """Apply line flips and return, per lane, the words the receiver decodes.

    Returns {lane: [(word, value or None, arrival_pin_ns, last_symbol_ns)]} and
    {lane: [code error pin times]}. A word with a symbol that no longer decodes
    is dropped (value None), and every such symbol counts one code error.
    """
    streams = stimulus.streams()
    flips_by_link = {}
    for flip in stimulus.flips:
        if flip.link == "request":
            continue
        masks = flips_by_link.setdefault(flip.link, {})
        masks[flip.index] = masks.get(flip.index, 0) ^ flip.mask

    code_errors = {lane: [] for lane in range(stimulus.lanes)}
    spoiled = set()
    altered = {}
    for lane, masks in flips_by_link.items():
        if not stimulus.link(lane).enabled:
            continue
        stream = streams[lane]
        wanted = [index + step for index in masks for step in (-1, 0, 1) if index + step >= 0]
        disparity = stream.disparity_before(wanted)
        for index, mask in masks.items():
            symbol = stream.symbol_at(index)
            rd = disparity[index]
            code, rd_after = encode(symbol.byte, rd, symbol.control)
            received = decode(code ^ mask, rd)
            where = f"flip on lane {lane} symbol {index}"
            if received.rd_after != rd_after:
                raise Unsupported(f"{where} changes the running disparity")

            # Commas off the symbol grid
            if index > 0:
                around = []
                for other in (index - 1, index + 1):
                    near = stream.symbol_at(other)
                    around.append(encode(near.byte, disparity[other], near.control)[0])
                clean = comma_offsets([around[0], code, around[1]])
                dirty = comma_offsets([around[0], code ^ mask, around[1]])
                if set(dirty) - set(clean):
                    raise Unsupported(f"{where} makes a comma off the symbol grid")

            owner = symbol.owner
            if received.kind == "invalid":
                code_errors[lane].append(stimulus.symbol_start_ns(lane, index))
                if owner is not None:
                    if symbol.control:
                        raise Unsupported(f"{where} spoils a marker's control symbol")
                    spoiled.add(id(owner))
            elif received.kind == "data" and owner is not None and not symbol.control:
                byte_index = symbol.position - (1 if owner.kind == "marker" else 0)
                altered.setdefault(id(owner), {})[byte_index] = received.byte
            else:
                raise Unsupported(f"{where} decodes as {received.kind} 0x{received.byte:02x} "
                                  "and may disturb framing")

    words = {lane: [] for lane in range(stimulus.lanes)}
    for word in stimulus.words:
        if not stimulus.link(word.lane).enabled:
            continue
        value = word.value
        for byte_index, byte in altered.get(id(word), {}).items():
            shift = 24 - 8 * byte_index
            value = (value & ~(0xFF << shift)) | (byte << shift)
        if id(word) in spoiled:
            value = None
        last_symbol = stimulus.symbol_start_ns(word.lane, word.index + word.length - 1)
        words[word.lane].append((word, value, last_symbol + SYMBOL_NS, last_symbol))
    return words, code_errors


def broken_requests(stimulus, settings):
    """Requests broken by a code error on the request link, each with the time it is counted.

    A broken frame is dropped and counted once in REQUEST_LINK_ERRORS, at the
    latest when its last symbol has been received.
    """
    flips = [flip for flip in stimulus.flips if flip.link == "request"]
    if not flips:
        return {}
    stream = stimulus.streams()["request"]
    wanted = [flip.index + step for flip in flips for step in (-1, 0, 1) if flip.index + step >= 0]
    disparity = stream.disparity_before(wanted)
    broken = {}
    for flip in flips:
        symbol = stream.symbol_at(flip.index)
        code, rd_after = encode(symbol.byte, disparity[flip.index], symbol.control)
        received = decode(code ^ flip.mask, disparity[flip.index])
        where = f"flip on the request link symbol {flip.index}"
        if received.kind != "invalid" or received.rd_after != rd_after:
            raise Unsupported(f"{where} is not an invalid code that keeps the running disparity")
        around = [encode(stream.symbol_at(other).byte, disparity[other], stream.symbol_at(other).control)[0]
                  for other in (flip.index - 1, flip.index + 1)]
        if set(comma_offsets([around[0], code ^ flip.mask, around[1]])) - set(comma_offsets([around[0], code, around[1]])):
            raise Unsupported(f"{where} makes a comma off the symbol grid")
        owner = symbol.owner
        if owner is None or not isinstance(owner, Request):
            raise Unsupported(f"{where} lies between requests, where the count is not specified")
        last_symbol = stimulus.symbol_start_ns("request", owner.index + 10)
        broken[id(owner)] = last_symbol + SYMBOL_NS + settings.request_pipe_ns
    return broken


# Board time loading

def nominal_offset(stimulus, words, settings, up_ns=None):
    """Board time offset from the confirmed markers of the resync window.

    Returns (offset, load_ns). Board time is then floor(t / 25 ns) + offset.
    The links align align_ns after up_ns, the start of the front ends at power-up.
    """
    up_ns = stimulus.fe_start_ns if up_ns is None else max(up_ns, stimulus.fe_start_ns)
    found = marker_window(words, settings, up_ns + settings.align_ns)
    if found is None:
        raise Unsupported("no lane gives two consistent markers in the resync window")
    offset, load_ns, _ = found
    return offset & (WRAP - 1), load_ns


class Timebase:
    def __init__(self, offset, load_ns):
        self.offset = offset
        self.load_ns = load_ns
        self.load_tick = math.floor(load_ns / TICK_NS)

    def board(self, time_ns):
        """Unwrapped board time at a time in ns."""
        return math.floor(time_ns / TICK_NS) + self.offset

    def ns_of(self, board_ticks):
        """Start of the system tick at which board time reaches a value."""
        return (board_ticks - self.offset) * TICK_NS

    def unwrap(self, value, near_ns):
        reference = self.board(near_ns)
        return reference + signed32(value - reference)


# Settings over time

class Registers:
    """Settings in force over time. A write takes effect in the data path up to
    host_delay_ns after it is sent, and is seen by every later register operation."""

    def __init__(self, lanes, host, settings, core_resets=()):
        self.lanes = lanes
        self.changes = []
        self.writes = []
        self.sent = {}
        for op in host:
            if accepted_write(op, lanes):
                self.changes.append((op.time_ns + settings.host_delay_ns, op.address, op.value))
                self.writes.append((op.time_ns, op.address, op.value))
                self.sent[id(self.changes[-1])] = self.sent[id(self.writes[-1])] = op.time_ns
        self.changes.sort(key=lambda item: item[0])
        self.writes.sort(key=lambda item: item[0])
        # (sent, ended) of every core80 reset: settings return to their defaults
        self.core_resets = list(core_resets)

    def _forgotten(self, change, time_ns):
        sent = self.sent.get(id(change), change[0])
        return any(sent <= reset_sent and ended <= time_ns for reset_sent, ended in self.core_resets)

    def _in_force(self, address, changes, time_ns):
        if address == REG_LANE_ENABLE:
            result = (1 << self.lanes) - 1
        elif address in REG_REGION_MAP:
            # The reset value holds the growth lanes too, whatever the build
            result = formats.default_region_word(REG_REGION_MAP.index(address), 26)
        else:
            result = RW_DEFAULTS.get(address, 0)
        for change in changes:
            when, changed, value = change
            if when <= time_ns and changed == address and not self._forgotten(change, time_ns):
                result = value
        if address == REG_LATENCY:
            result = max(min(result, 116), 50)
        # CAP plus TOLERANCE stays within seven slots, and TOLERANCE alone too
        if address == REG_TOLERANCE:
            result = min(result, MAX_CAP_TOLERANCE)
        if address == REG_CAP:
            result = min(result, MAX_CAP_TOLERANCE - self._in_force(REG_TOLERANCE, changes, time_ns))
        if address == REG_RETENTION:
            result = min(result, 1_600_000)
        if address == REG_CONTROL:
            result &= ~2
        if address == REG_DOMAIN_RESET:
            result = 0
        return result

    def value(self, address, time_ns=math.inf):
        return self._in_force(address, self.changes, time_ns)

    def read_back(self, address, sent_ns):
        """Value a read sent at sent_ns returns: every write sent before it has run."""
        return self._in_force(address, self.writes, sent_ns - 1)

    def changed_after(self, address, time_ns):
        return any(changed == address and when > time_ns for when, changed, _ in self.changes)

    def region_map(self, time_ns):
        words = [self.value(address, time_ns) for address in REG_REGION_MAP]
        return formats.region_of_lanes(words, self.lanes)

    def region_map_between(self, earliest_ns, latest_ns, what):
        """Region map that an event somewhere in [earliest_ns, latest_ns] sees.

        A write counts as landed when its latest effect time is at or before
        earliest_ns, and as not landed when it was sent after latest_ns. A write
        in between that changes the map makes the outcome undecided.
        """
        landed = [self.value(address, earliest_ns) for address in REG_REGION_MAP]
        sent = [self._in_force(address, self.writes, latest_ns) for address in REG_REGION_MAP]
        if landed != sent:
            raise Unsupported(f"a region-map write may land on either side of {what}")
        return formats.region_of_lanes(landed, self.lanes)


# Lanes

class LaneState:
    def __init__(self, lane, timebase, registers, first_slot, aligned):
        self.lane = lane
        self.timebase = timebase
        self.registers = registers
        self.open_slot = first_slot
        self.floor = first_slot * SLOT_TICKS
        self.watermark = self.floor
        self.aligned = aligned
        self.dead = True
        self.moved_board = timebase.board(timebase.load_ns)
        self.counts = {}
        self.closures = {}
        self.kept = []
        self.time_errors = []
        self.late_drops = []
        self.markers = []
        self.first_marker_ns = None
        self.sequence = 0
        self.restarts = []

    def _close(self, time_ns, reference_ns, reason):
        count, tot_sum = self.counts.pop(self.open_slot, (0, 0))
        self.closures[self.open_slot] = Closure(time_ns, reference_ns, reason, count, tot_sum)
        self.open_slot += 1
        self.floor = self.open_slot * SLOT_TICKS

    def _forced_time(self):
        """Time of the next cap or dead closure, inf if none is due."""
        next_start = self.open_slot * SLOT_TICKS + SLOT_TICKS
        cap = self.registers.value(REG_CAP, self.timebase.ns_of(next_start))
        times = [self.timebase.ns_of(next_start + cap)]
        dead_from = self.timebase.load_ns if (self.dead or not self.aligned) else \
            self.timebase.ns_of(self.moved_board + self.registers.value(REG_DEAD_TIMEOUT))
        times.append(max(dead_from, self.timebase.ns_of(next_start)))
        return min(times), times[0] <= times[1]

    def advance(self, until_ns):
        while True:
            when, by_cap = self._forced_time()
            if when > until_ns:
                return
            if not by_cap:
                self.dead = True
            self._close(when, when, "cap" if by_cap else "dead")

    def restart(self, down_ns, up_ns):
        """The side is reset at down_ns and the lane takes words again at up_ns.

        The tracker counts the lane as absent (dead) meanwhile and up to the
        slot after the return, and whatever the lane had summed for its open
        slot is lost with the reset. It comes back dead at the slot board time
        is in, without a watermark, and its first accepted marker makes it live.
        """
        self.advance(down_ns)
        self.counts.clear()
        current = self.timebase.board(up_ns) // SLOT_TICKS
        while self.open_slot < current:
            end_ns = self.timebase.ns_of(self.open_slot * SLOT_TICKS + SLOT_TICKS)
            when = max(down_ns, end_ns)
            self.closures[self.open_slot] = Closure(when, when, "dead", 0, 0)
            self.open_slot += 1
        self.floor = self.open_slot * SLOT_TICKS
        self.watermark = max(self.watermark, self.floor)
        self.dead = True
        self.moved_board = self.timebase.board(up_ns)
        self.restarts.append((down_ns, up_ns))

    def _board32(self, time_ns):
        return self.timebase.board(time_ns) & (WRAP - 1)

    def word(self, word, value, arrival_ns, reference_ns):
        self.advance(arrival_ns)
        if value is None:
            return
        board = self._board32(arrival_ns)
        tolerance = self.registers.value(REG_TOLERANCE, arrival_ns)
        watermark = self.watermark & (WRAP - 1)
        if word.kind == "hit":
            coarse = value & 0x1FFF
            ticks = (watermark + ((coarse - watermark) & 0x1FFF)) & (WRAP - 1)
        else:
            ticks = value
        if before(ticks, watermark) or before((board + tolerance) & (WRAP - 1), ticks):
            self.time_errors.append(arrival_ns)
            return
        unwrapped = self.watermark + ((ticks - watermark) & (WRAP - 1))
        if word.kind == "hit" and unwrapped < self.floor:
            self.late_drops.append(arrival_ns)
            return
        if unwrapped != self.watermark:
            self.moved_board = self.timebase.board(arrival_ns)
        self.watermark = unwrapped
        if word.kind == "marker":
            self.markers.append(arrival_ns)
            if self.dead and self.first_marker_ns is None:
                self.first_marker_ns = arrival_ns
            self.dead = False
        else:
            slot = unwrapped // SLOT_TICKS
            count, tot_sum = self.counts.get(slot, (0, 0))
            tot = (value >> 18) & 0xFF
            self.counts[slot] = (count + 1, tot_sum + tot)
            self.kept.append(KeptHit(self.lane, self.sequence, unwrapped, value >> 26, tot,
                                     (value >> 13) & 0x1F, arrival_ns))
            self.sequence += 1
        while self.watermark >= self.open_slot * SLOT_TICKS + SLOT_TICKS:
            self._close(arrival_ns, reference_ns, "normal")


# Whole prediction for one board time offset

def mark_delayed(prediction, settings):
    """Frames due while the frame ahead of them on their pair is still going out.

    Such a frame starts right after the earlier frame's K29.7, at most two symbols
    late, carries the delayed flag and counts in PRIMITIVES_DELAYED.
    """
    length_ns = FRAME_SYMBOLS * SYMBOL_NS
    for pair in range(4):
        frames = sorted((frame for frame in prediction.frames.values() if frame.pair == pair),
                        key=lambda frame: frame.time_ns)
        free_ns = -math.inf
        for frame in frames:
            if frame.time_ns < free_ns - 2 * SYMBOL_NS:
                frame.delayed_ns = free_ns
                frame.data = frame.data[:47] + bytes([frame.data[47] | 0x10])
                frame.crc = formats.crc16(frame.data)
                frame.other_times += (free_ns, free_ns + SYMBOL_NS)
                free_ns += length_ns
            elif frame.time_ns < free_ns + settings.latency_band_ns:
                raise Unsupported(f"the frame of slot {frame.slot:#x} may or may not wait for the frame ahead of it")
            else:
                free_ns = frame.time_ns + length_ns



def side_lanes(lanes, side):
    return [lane for lane in range(lanes) if (lane < 12 or lane == 24) == (side == "left")]


def predict_once(stimulus, settings, offset, load_ns, words, code_errors, nominal=None, up_ns=0.0):
    resets = plan_resets(stimulus, settings, accepted_write)
    core_resets = [reset for reset in resets if reset.core]
    registers = Registers(stimulus.lanes, stimulus.host, settings,
                          [(reset.sent_ns, reset.end_late) for reset in core_resets])
    timebase = Timebase(offset, load_ns)
    for reset in resets:
        if reset.land_early < load_ns + 30_000:
            raise Unsupported(f"the {reset.domain} reset comes before the board has settled")
    for op in stimulus.host:
        if accepted_write(op, stimulus.lanes):
            if op.address == REG_ECC_INJECT and op.value & 8:
                raise Unsupported("armed ECC error injection is not modelled")
            if op.address == REG_EXPIRY and op.value > TABLE_SLOTS * SLOT_TICKS:
                raise Unsupported("an EXPIRY beyond the span of the slot tables is not modelled")
            if op.address in NETWORK_REGISTERS and op.value != RW_DEFAULTS[op.address]:
                raise Unsupported("the testbench host addresses the board at its default MAC, IP and ports")
    loss = plan_loss(stimulus, settings, words, registers, timebase, offset if nominal is None else nominal)
    if loss and resets:
        raise Unsupported("a clock loss and a domain reset in one case are not modelled")
    first_slot = timebase.board(load_ns) // SLOT_TICKS + 1
    after = Timebase(loss.offset, loss.release_ns) if loss else None

    lanes = {}
    resumed = {}
    discarded = 0
    for lane in range(stimulus.lanes):
        aligned = stimulus.link(lane).enabled
        lanes[lane] = LaneState(lane, timebase, registers, first_slot, aligned)
        if loss:
            resumed[lane] = LaneState(lane, after, registers, loss.first_slot, aligned)
        windows = [(reset.land_early, reset.up_late) for reset in resets
                   if any(lane in side_lanes(stimulus.lanes, side) for side in reset.sides())]
        for word, value, arrival_pin, last_symbol in words[lane]:
            arrival = arrival_pin + settings.lane_pipe_ns
            if arrival < load_ns:
                if word.kind == "hit":
                    raise Unsupported(f"lane {lane} sends a hit before board time is loaded")
                continue
            while windows and arrival > windows[0][1]:
                lanes[lane].restart(*windows.pop(0))
            if windows and arrival >= windows[0][0]:
                if word.kind == "hit" and value is not None:
                    raise Unsupported(f"lane {lane} sends a hit while its side may be in reset or realigning")
                continue
            fate = loss.hit_fate(arrival) if loss else "pre"
            if fate == "pre":
                lanes[lane].word(word, value, arrival, last_symbol)
            elif fate == "post":
                resumed[lane].word(word, value, arrival, last_symbol)
            elif word.kind == "hit" and fate == "unsure":
                raise Unsupported(f"lane {lane} sends a hit at {arrival:.0f} ns, at the edge of the clock loss")
            elif word.kind == "hit":
                discarded += 1
        for window in windows:
            if window[1] < stimulus.end_ns:
                lanes[lane].restart(*window)
        lanes[lane].advance(loss.off_ns if loss else stimulus.end_ns)
        if loss:
            resumed[lane].advance(stimulus.end_ns)

    enabled_mask = registers.value(REG_LANE_ENABLE, load_ns)
    if any(changed == REG_LANE_ENABLE and when > load_ns and registers.value(REG_LANE_ENABLE, when) != enabled_mask
           for when, changed, _ in registers.changes) or \
            any(registers.value(REG_LANE_ENABLE, reset.end_late) != enabled_mask for reset in core_resets):
        raise Unsupported("LANE_ENABLE changes after board time is loaded")
    enabled = [lane for lane in range(stimulus.lanes) if enabled_mask >> lane & 1]
    if not enabled:
        raise Unsupported("no lane is enabled")

    # Settling point
    def settled(states, start_ns):
        point = start_ns
        for lane in enabled:
            if stimulus.link(lane).enabled:
                first = states[lane].first_marker_ns
                if first is None:
                    raise Unsupported(f"lane {lane} never gets a marker accepted")
                point = max(point, first)
        return point

    settle_ns = settled(lanes, load_ns)
    first_checked_slot = timebase.board(settle_ns) // SLOT_TICKS + 2
    first_hits = [lanes[lane].kept[0].ticks for lane in enabled if lanes[lane].kept]
    if first_hits:
        # Start up to eight slots later, but never after the traffic, to leave room for
        # receivers that align later than align_ns.
        later = min(min(first_hits) // SLOT_TICKS - 1, first_checked_slot + 8)
        first_checked_slot = max(first_checked_slot, later)

    prediction = Prediction(offset, load_ns, first_slot, settle_ns, first_checked_slot)
    prediction.resets = resets
    prediction.loss = loss
    all_lanes = sum(1 << lane for lane in enabled)

    # Primitive frames of each stretch of board time, up to a slot that is not complete.
    # A slot is summed under the region map in force when the tracker opens it, which is
    # when the tracker starts (the load, or the decision after a loss) for the first eight
    # slots, and when it completes slot S - 8 for slot S.
    def add_frames(states, slot, tracker_first, start_window, until_ns):
        last = None
        while True:
            closures = [states[lane].closures.get(slot) for lane in enabled]
            if any(closure is None for closure in closures):
                return last
            reference, last_lane = max((closure.reference_ns, lane) for lane, closure in zip(enabled, closures))
            by_watermark = closures[enabled.index(last_lane)].reason == "normal"
            complete = max(closure.time_ns for closure in closures)
            if complete > until_ns:
                return last
            if slot - 8 >= tracker_first:
                opened = prediction.frames[slot - 8].complete_ns
                region_of = registers.region_map_between(opened, opened + settings.tracker_close_ns,
                                                         f"the completion of slot {slot - 8:#x}, which opens slot {slot:#x}")
            else:
                region_of = registers.region_map_between(*start_window, "the start of the tracker")
            counts = [0] * 8
            sums = [0] * 8
            late_mask = dead_mask = 0
            for lane, closure in zip(enabled, closures):
                counts[region_of[lane]] += closure.count
                sums[region_of[lane]] += closure.tot_sum
                if closure.reason == "cap":
                    late_mask |= 1 << lane
                elif closure.reason == "dead":
                    dead_mask |= 1 << lane
            latency = registers.value(REG_LATENCY, complete)
            data = formats.primitive_bytes(slot % SLOT_WRAP, counts, sums, late_mask, dead_mask, 0)
            prediction.frames[slot] = Frame(slot, slot % 4, reference + latency * TICK_NS, data,
                                            formats.crc16(data), late_mask, dead_mask, complete, latency, last_lane,
                                            by_watermark=by_watermark)
            # A core80 reset returns LATENCY to its default somewhere in its window, and the tracker
            # completes a slot up to tracker_close_ns after the model does
            others = set()
            for reset in core_resets:
                if reset.land_early - settings.tracker_close_ns <= complete <= reset.end_late + settings.settle_ns:
                    others |= {registers.value(REG_LATENCY, reset.land_early),
                               registers.value(REG_LATENCY, reset.end_late + 1)}
            others.discard(latency)
            prediction.frames[slot].other_times = tuple(reference + other * TICK_NS for other in sorted(others))
            prediction.slot_info[slot] = [(late_mask | dead_mask, False)]
            prediction.slot_ready[slot] = complete
            prediction.last_complete_slot = slot
            last = slot
            slot += 1

    if not loss:
        add_frames(lanes, first_slot, first_slot, (load_ns, load_ns), math.inf)
        prediction.checked_slots = [(first_checked_slot, None)]
    else:
        # A slot the tracker completed just before the loss may still have its information
        # lost with the tracker's reset. Slots after it are closed by core80 during the loss
        # or skipped, and get every enabled lane and the gap flag.
        sure = add_frames(lanes, first_slot, first_slot, (load_ns, load_ns), loss.off_ns - 2_000.0)
        either_from = (sure if sure is not None else first_slot - 1) + 1
        either = add_frames(lanes, either_from, first_slot, (load_ns, load_ns), loss.off_ns)
        last_before = either if either is not None else sure
        for slot in range(either_from, (last_before or 0) + 1):
            prediction.slot_info[slot].append((all_lanes, True))
        cap = registers.value(REG_CAP, loss.off_ns)
        gap_from = (last_before if last_before is not None else first_slot - 1) + 1
        # The decision, and with it the lanes' first slot, is known to a few microseconds
        gap_to = loss.first_slot - 2 if loss.outcome != "epoch" else timebase.board(loss.on_ns) // SLOT_TICKS
        for slot in range(gap_from, gap_to):
            prediction.slot_info[slot] = [(all_lanes, True)]
            closed_ns = max(timebase.ns_of((slot + 1) * SLOT_TICKS + cap), loss.off_ns + 5_000.0)
            if closed_ns > loss.on_ns:
                closed_ns = loss.release_ns + 5_000.0
            prediction.slot_ready[slot] = closed_ns + settings.close_margin_ns
        settle_after = settled(resumed, loss.release_ns)
        first_after = after.board(settle_after) // SLOT_TICKS + 2
        post_last = add_frames(resumed, loss.first_slot, loss.first_slot, (loss.decided_ns, loss.release_ns),
                               math.inf) or first_after
        unknown_from = gap_to if loss.outcome != "epoch" else loss.first_slot
        # With the lanes' start known and every lane live before the first slot ends, that
        # slot closes normally and carries the gap flag of the first slot after a resync
        known_first = None
        first_end_ns = after.ns_of((loss.first_slot + 1) * SLOT_TICKS)
        if loss.known_start and loss.first_slot in prediction.slot_info \
                and settle_after + loss.release_spread_ns < first_end_ns:
            known_first = loss.first_slot
            prediction.slot_info[known_first] = [(mask, True) for mask, _ in prediction.slot_info[known_first]]
        for slot in range(unknown_from, first_after):
            if slot != known_first:
                prediction.slot_info.pop(slot, None)
                prediction.slot_ready.pop(slot, None)
        prediction.unknown_info = (unknown_from, first_after, known_first)
        # After a new epoch the slot numbers start again below those of the old one
        # A frame still due or under way when the clock stops is never sent
        sent = [slot for slot in range(first_checked_slot, (sure or 0) + 1)
                if prediction.frames[slot].time_ns + FRAME_SYMBOLS * SYMBOL_NS < loss.off_ns - 1_000.0]
        prediction.checked_slots = [(first_checked_slot, max(sent, default=first_checked_slot - 1)),
                                    (first_after, post_last if loss.outcome == "epoch" else None)]
        prediction.resume = (loss.on_ns, 0x0B if loss.outcome == "epoch" else 0x03)
        prediction.busy_free = [(loss.off_ns - 1_000.0, loss.release_ns + 20_000.0)]

    mark_delayed(prediction, settings)

    # A word80 side reset leaves the slots around it to the tracker's absent rule, so their
    # content is not compared, and frames due on the side's own pairs before it is released
    # are lost with the pair FIFOs. A frame whose last watermark comes from a lane that the
    # reset does not touch still has a latency reference (timed). Only the frames queued,
    # due or completed while the side is in reset are lost for certain (lost_in_reset); the
    # wider optional set covers the cases written before that rule was checked.
    frame_ns = FRAME_SYMBOLS * SYMBOL_NS
    for reset in resets:
        if not reset.sides():
            continue
        first_loose = timebase.board(reset.land_early) // SLOT_TICKS - 4
        last_loose = timebase.board(reset.up_late) // SLOT_TICKS + 2
        pairs = [pair for pair in range(4) if ("left" if pair < 2 else "right") in reset.sides()]
        reset_lanes = {lane for side in reset.sides() for lane in side_lanes(stimulus.lanes, side)}
        for number, frame in prediction.frames.items():
            if first_loose <= number <= last_loose:
                frame.loose = True
                frame.timed = frame.by_watermark and frame.last_lane not in reset_lanes
                if frame.pair in pairs:
                    frame.optional = True
            if frame.pair in pairs and reset.land_early <= frame.time_ns <= reset.end_late + frame_ns:
                frame.optional = True
            if frame.pair in pairs and (reset.land_early - frame_ns <= frame.time_ns <= reset.end_late + frame_ns
                                        or reset.land_early <= frame.complete_ns
                                        <= reset.end_late + settings.tracker_close_ns):
                frame.lost_in_reset = True
            if reset.domain == "sys40":
                frame.lost_in_reset = frame.optional
        # After a sys40 reset the first frame sent carries the resync flag, and the gap flag
        # when slots were closed without a frame. It is a loose one unless none of those is sent.
        if reset.domain == "sys40":
            later = [number for number in prediction.frames if number > last_loose]
            if later:
                prediction.frames[min(later)].flag_options = (0x01, 0x03)

    # Store in merged order. A new epoch empties it, and so does a core80 reset, after
    # which it starts again at the first slot that begins after the release.
    kept = [hit for lane in enabled for hit in lanes[lane].kept]
    if loss and loss.outcome == "epoch":
        prediction.old_store = sorted(kept, key=lambda hit: (hit.ticks, hit.lane, hit.sequence))
        kept = []
    if loss:
        kept += [hit for lane in enabled for hit in resumed[lane].kept]
    store = sorted(kept, key=lambda hit: (hit.ticks, hit.lane, hit.sequence))
    prediction.hits = store
    prediction.store_starts = []
    for reset in core_resets:
        start_slot = timebase.board(reset.end_late) // SLOT_TICKS + 1
        if timebase.board(reset.land_early) // SLOT_TICKS + 1 != start_slot:
            raise Unsupported(f"the {reset.domain} reset may end on either side of a slot boundary")
        prediction.store_starts.append((reset, start_slot))

    # Admission waits for the tables to be cleared and for board time, and then for the epoch's
    # first hit or slot end, which reach the page writer only once the lanes have closed the
    # slot. Only the first initialisation after configuration walks all 8192 entries, and a
    # board reset clears the banks like a core80 reset.
    def closed(slot):
        return prediction.slot_ready.get(slot, math.inf) + settings.close_margin_ns

    ready = max(up_ns + settings.core_up_ns + (CLEAR_NS if up_ns else FIRST_CLEAR_NS), load_ns)
    waits = [StoreWait(up_ns + settings.core_up_ns, ready,
                       max(ready + SLOT_NS, closed(first_slot)) + settings.store_open_ns)]
    for reset, start_slot in prediction.store_starts:
        latest = max(reset.end_late + CLEAR_NS + SLOT_NS, closed(start_slot))
        waits.append(StoreWait(reset.land_late, reset.end_early + CLEAR_NS, latest + settings.store_open_ns))
    if loss and loss.outcome == "epoch":
        earliest = loss.decided_ns + CLEAR_NS
        waits.append(StoreWait(earliest, earliest, loss.release_ns + CLEAR_NS + SLOT_NS + settings.store_open_ns))
    prediction.store_waits = waits

    # Requests
    answers = predict_answers(stimulus, settings, timebase, registers, prediction, store)
    prediction.answers = answers

    # Counters
    for lane in range(stimulus.lanes):
        states = [lanes[lane]] + ([resumed[lane]] if loss else [])
        prediction.lane_events[(lane, LANE_HITS)] = [hit.arrival_ns for state in states for hit in state.kept]
        prediction.lane_events[(lane, LANE_TIME_ERR)] = [when for state in states for when in state.time_errors]
        prediction.lane_events[(lane, LANE_LATE_DROP)] = [when for state in states for when in state.late_drops]
        prediction.lane_events[(lane, LANE_CODE_ERR)] = [time + settings.lane_pipe_ns for time in code_errors[lane]]
        prediction.lane_events[(lane, LANE_MARKERS)] = [when for state in states for when in state.markers]
        for counter in (LANE_DISP_ERR, LANE_OVERFLOW, LANE_ALIGN_LOSS, LANE_FRAME_ERR):
            prediction.lane_events[(lane, counter)] = []
        # The lane's counters live in its word80 side and start from zero with it
        for _, up_ns in lanes[lane].restarts:
            for counter in (LANE_HITS, LANE_TIME_ERR, LANE_LATE_DROP, LANE_CODE_ERR, LANE_MARKERS):
                prediction.lane_events[(lane, counter)] = [
                    when for when in prediction.lane_events[(lane, counter)] if when > up_ns]
    prediction.host_replies = predict_registers(stimulus, settings, timebase, registers, prediction, enabled)
    return prediction


def _window_hits(store, start, length, keys=None):
    """Event words of the stored hits whose time lies in the window, in store order.

    The store is sorted by time, so each copy of the window at a multiple of 2^32
    ticks is found by bisection. keys are the stored times, if already listed.
    """
    if not store:
        return []
    keys = keys if keys is not None else [hit.ticks for hit in store]
    result = []
    first = (keys[0] - start) // WRAP - 1
    last = (keys[-1] - start) // WRAP + 1
    for turn in range(first, last + 1):
        low = start + turn * WRAP
        for hit in store[bisect.bisect_left(keys, low):bisect.bisect_left(keys, low + length)]:
            result.append(formats.event_word(hit.lane, hit.channel, hit.tot, hit.ticks - low, hit.fine))
    return result


def busy_falls(waits, time_ns):
    """Earliest and latest moment busy falls as the store starts, after time_ns."""
    for wait in waits:
        if wait.earliest_ns > time_ns:
            return wait.earliest_ns, wait.latest_ns
    return math.inf, math.inf


def request_arrivals(stimulus, settings, resets, waits):
    """Every request with its arrival at admission, the ones offered at a release included.

    A burst offered as busy falls goes out back to back, one request per 11 symbols.
    """
    arrivals = []
    broken = broken_requests(stimulus, settings)
    for request in stimulus.requests:
        if id(request) in broken:
            continue
        last_symbol = stimulus.symbol_start_ns("request", request.index + 10)
        arrivals.append((last_symbol + SYMBOL_NS + settings.request_pipe_ns, request))
    for release in stimulus.releases:
        if release.kind not in ("request", "requests"):
            continue
        if release.domain == "busy":
            earliest, latest = busy_falls(waits, release.time_ns)
        else:
            earliest, latest, _ = release_window(resets, release)
        if latest == math.inf:
            raise Unsupported(f"a request waits for a {release.domain} fall or reset that never comes")
        event, start, length = release.values[:3]
        count = release.values[3] if release.kind == "requests" else 1
        for number in range(count):
            request = Request(0, (event + number) & (WRAP - 1), (start + number * length) & (WRAP - 1), length & 0xFFFF)
            delay = (12 + REQUEST_SYMBOLS * number) * SYMBOL_NS + settings.request_pipe_ns
            request.earliest_arrival = earliest + delay
            arrivals.append((latest + delay, request))
    arrivals.sort(key=lambda item: item[0])
    return arrivals


def request_fifo(arrivals, waits, settings):
    """The requests that reach the queue, and the arrivals of those the full request FIFO refuses.

    While admission waits for the store the queue holds one request and the FIFO
    64 more, and the requests beyond them are dropped. The FIFO's level lags its
    reads by a few cycles, so the last three that may fit are either kept or
    dropped (fifo_unsure). A request that may meet a full FIFO when the store
    may already be starting raises Unsupported.
    """
    kept, dropped, unsure = [], [], []
    counted = {id(wait): 0 for wait in waits}
    for arrival, request in arrivals:
        early = getattr(request, "earliest_arrival", arrival)
        waiting = None
        for wait in waits:
            if wait.from_ns - settings.host_delay_ns <= arrival and early <= wait.latest_ns:
                waiting = wait
        if waiting is not None:
            ahead = counted[id(waiting)]
            counted[id(waiting)] += 1
            if ahead >= REQUEST_FIFO - 1 and arrival >= waiting.earliest_ns:
                raise Unsupported(f"request {request.event} arrives at {arrival:.0f} ns, when the request FIFO "
                                  "may be full and the store may be starting")
            if ahead > REQUEST_FIFO + 1:
                dropped.append(arrival)
                continue
            if ahead >= REQUEST_FIFO - 1:
                request = copy.copy(request)
                request.fifo_unsure = True
                unsure.append(arrival)
        kept.append((arrival, request))
    return kept, dropped, unsure


def early_pointer(keys, board, pages):
    """Most advanced slot the reclaimer can reach by freeing early at a board time.

    Below the low mark the reclaimer frees unpinned slots before the horizon
    until the pool is back above the mark. We count the pages of the hits
    stored by that board time, which overstates what the writer has filed then,
    so the pointer we give is never behind the board's.
    """
    oldest_kept = bisect.bisect_right(keys, board) - pages * SLOT_TICKS
    return keys[oldest_kept] // SLOT_TICKS if oldest_kept > 0 else None


def pages_from(keys, first_slot, board):
    """Pages that the hits from a slot up to a board time can fill, counted high."""
    hits = bisect.bisect_right(keys, board) - bisect.bisect_left(keys, first_slot * SLOT_TICKS)
    return hits // SLOT_TICKS + 1 + POOL_SLACK_PAGES


class StoredHits:
    """Hits of one store in merged order, with their times listed for bisection."""

    def __init__(self, hits):
        self.hits = hits
        self.keys = [hit.ticks for hit in hits]
        self._arrivals = None

    def from_slot(self, slot):
        part = StoredHits.__new__(StoredHits)
        first = bisect.bisect_left(self.keys, slot * SLOT_TICKS)
        part.hits, part.keys, part._arrivals = self.hits[first:], self.keys[first:], None
        return part

    @property
    def arrivals(self):
        # Sorted on first use only, because a run past the retention stores millions of hits
        if self._arrivals is None:
            self._arrivals = sorted(hit.arrival_ns for hit in self.hits)
        return self._arrivals


class Stores:
    """The store a request reads, by when it arrives.

    A core80 reset empties the store, which starts again at its first slot, and a
    new epoch empties it too, so a request queued before the decision reads the old one.
    """

    def __init__(self, prediction, store, core):
        self.current = StoredHits(store)
        self.later = self.current.from_slot(core[1]) if core else None
        self.old = StoredHits(prediction.old_store)
        loss = prediction.loss
        self.epoch_ns = loss.decided_ns if loss and loss.outcome == "epoch" else -math.inf

    def read_by(self, arrival, after_core):
        if after_core:
            return self.later
        return self.old if arrival < self.epoch_ns else self.current


def request_timebase(timebase, loss, arrival):
    """Board time as a request sees it, which a loss changes at its decision."""
    if loss and arrival >= loss.decided_ns:
        return Timebase(loss.offset, loss.release_ns)
    return timebase


def predict_answers(stimulus, settings, timebase, registers, prediction, store):
    """Answers in queue order, with the latest time each must have reached the host.

    An admitted request pins its slots until it is answered, which holds the
    reclaimer back. We first hold every pin to the end of the run, and then
    again until the latest answer time that this gives, which can only be later
    than the real release. Requests that only the second pass expires are the
    ones behind a pin that has since been released.
    """
    if len(prediction.store_starts) > 1 and (stimulus.requests or stimulus.releases):
        raise Unsupported("requests in a case with more than one core80 reset")
    core = prediction.store_starts[0] if prediction.store_starts else None
    arrivals = request_arrivals(stimulus, settings, prediction.resets, prediction.store_waits)
    arrivals, prediction.fifo_drops, prediction.fifo_unsure = request_fifo(arrivals, prediction.store_waits, settings)
    stores = Stores(prediction, store, core)
    answers = _answer_requests(stimulus, settings, timebase, registers, prediction, stores, arrivals, core, None)
    _schedule_with_resets(stimulus, settings, answers, core)
    held = _held_at_epoch(answers, prediction.loss)
    if held:
        _schedule_with_resets(stimulus, settings, answers, core)

    # Requests lost with the clock get no answer, so releases go by queue order
    releases = {answer.order: answer.deadline_ns for answer in answers}
    answers = _answer_requests(stimulus, settings, timebase, registers, prediction, stores, arrivals, core,
                               releases)
    _hold_answers(answers, held)
    _schedule_with_resets(stimulus, settings, answers, core)

    # Below the critical mark the queue expires the request whose first slot blocks
    # the reclaimer. A request can be that one only if the pages from its first
    # slot reach the mark while it waits, so we accept either answer from those.
    for answer in answers:
        if answer.status != "data":
            continue
        waits_until = min(answer.deadline_ns, stimulus.end_ns)
        kept = stores.read_by(answer.arrival_ns, answer.after_core)
        board = request_timebase(timebase, prediction.loss, answer.arrival_ns).board(waits_until)
        if pages_from(kept.keys, answer.first_slot, board) >= POOL_PAGES - POOL_CRITICAL_MARK:
            answer.status = "uncertain"
            expired = formats.expired_datagrams(answer)
            if expired not in answer.alternates:
                answer.alternates.append(expired)
    return answers


def _held_at_epoch(answers, loss):
    """Orders of the data answers that may not have left when a new epoch starts.

    Such a request may have finished with its datagrams waiting in the fragment
    buffer, be aborted in an extractor, or still be queued and answered as
    expired. An answer is surely gone only if its bound from a schedule that
    sends every datagram falls before the decision.
    """
    if not loss or loss.outcome != "epoch":
        return set()
    held = {answer.order for answer in answers if answer.arrival_ns < loss.decided_ns
            and answer.status in ("data", "uncertain") and answer.deadline_ns >= loss.decided_ns - 10_000.0}
    _hold_answers(answers, held)
    return held


def _hold_answers(answers, held):
    """Held answers go out as header-only datagrams, except for the words the fragment
    buffers hold at the epoch, which the first held answer carries for the bound."""
    first = True
    for answer in answers:
        if answer.order not in held:
            continue
        answer.held = True
        expired = formats.expired_datagrams(answer)
        if expired not in answer.alternates:
            answer.alternates.append(expired)
        answer.schedule_fragments = list(expired)
        if first:
            datagrams = FRAGMENT_WORDS // (formats.HEADER_WORDS + formats.MAX_EVENT_WORDS) + 1
            words = -(-FRAGMENT_WORDS // datagrams)
            answer.schedule_fragments += [[0] * words for _ in range(EXTRACTORS * datagrams)]
            first = False


def _schedule_with_resets(stimulus, settings, answers, core):
    schedule_answers(stimulus, settings, answers, core[0] if core else None)
    if core:
        for answer in answers:
            if not answer.after_core and answer.deadline_ns > core[0].land_early:
                answer.maybe_lost = True
    for answer in answers:
        if answer.maybe_lost:
            answer.deadline_ns = math.inf


def _answer_requests(stimulus, settings, timebase, registers, prediction, stores, arrivals, core, releases):
    answers = []
    frames = prediction.frames
    link_down = [(reset.land_early, reset.up_late + 12 * SYMBOL_NS + settings.request_pipe_ns)
                 for reset in prediction.resets if "right" in reset.sides()]
    below_low_mark = POOL_PAGES - POOL_LOW_MARK - POOL_SLACK_PAGES
    pins = []       # heap of (first slot, release time, arrival) of the answers that pin
    held_by_epoch = False

    for order, (arrival, request) in enumerate(arrivals):
        after_core = core is not None and arrival > core[0].end_late + settings.request_pipe_ns
        around_core = core is not None and not after_core and arrival >= core[0].land_early
        if arrival < prediction.settle_ns:
            raise Unsupported(f"request {request.event} arrives before every lane has settled")
        loss = prediction.loss
        if loss:
            # The request link runs on the word clock of the system PLL, so a request that
            # arrives while the clock is lost, or before the link has aligned again, is lost
            link_up = loss.on_ns + settings.loss_realign_ns
            if loss.off_ns + 2_000.0 <= arrival < link_up:
                continue
            if loss.off_ns - 2_000.0 <= arrival < link_up + 10_000.0:
                raise Unsupported(f"request {request.event} arrives at {arrival:.0f} ns, while the request "
                                  "link stops or aligns again")
        base = request_timebase(timebase, loss, arrival)
        kept = stores.read_by(arrival, after_core)
        if loss and loss.outcome == "epoch" and -3_000.0 < arrival - loss.decided_ns < 2_000.0:
            raise Unsupported(f"request {request.event} arrives as the new epoch is decided")
        board = base.board(arrival)
        start = base.unwrap(request.start, arrival)
        first_slot = start // SLOT_TICKS
        answer = Answer(order, request.event, request.start, request.length, "data", arrival, math.inf, [], [])
        answer.first_slot = first_slot
        answer.arrival_early_ns = getattr(request, "earliest_arrival", arrival)
        tolerance = registers.value(REG_TOLERANCE, arrival)
        choices = [(0, False)]
        if request.length == 0 or request.length > MAX_WINDOW or start + request.length > board + tolerance:
            answer.status = "invalid"
        else:
            last_slot = (start + request.length - 1) // SLOT_TICKS
            retention = registers.value(REG_RETENTION, arrival)
            expiry = registers.value(REG_EXPIRY, arrival)
            reclaim_high = reclaim_pointer(timebase, prediction, arrival + settings.settle_ns, retention)
            reclaim_low = reclaim_pointer(timebase, prediction, arrival - settings.settle_ns, retention)
            early = early_pointer(kept.keys, base.board(arrival + settings.settle_ns), below_low_mark)
            if early is not None:
                closed = prediction.first_slot - 1 if prediction.last_complete_slot is None \
                    else prediction.last_complete_slot
                reclaim_high = max(reclaim_high, min(early, closed + 1))
            # A new epoch frees the whole store and answers every earlier request
            if loss and loss.outcome == "epoch" and arrival >= loss.decided_ns:
                pins = [pin for pin in pins if pin[2] >= loss.decided_ns]
                heapq.heapify(pins)
            # Requests arrive in queue order, so a released pin is never needed again
            while pins and pins[0][1] <= arrival:
                heapq.heappop(pins)
            if pins:
                reclaim_low = min(reclaim_low, pins[0][0])
            if after_core:
                reclaim_low = max(reclaim_low, core[1])
                reclaim_high = max(reclaim_high, core[1])
            refused = loss and loss.outcome == "epoch" and loss.decided_ns <= arrival < loss.refuse_ns
            # With CONTROL bit 0 clear every request is answered as expired
            accepting = registers.value(REG_CONTROL, arrival) & 1
            if accepting != registers.read_back(REG_CONTROL, arrival) & 1:
                raise Unsupported(f"request {request.event} arrives while a CONTROL write may be taking effect")
            refused = refused or not accepting
            # The slot at the reclaim pointer has not been freed and is admitted
            if refused or first_slot < reclaim_low or board >= start + expiry + 80:
                answer.status = "expired"
            elif first_slot < reclaim_high or board >= start + expiry - 80:
                answer.status = "uncertain"
            if last_slot in prediction.slot_ready:
                answer.ready_ns = max(prediction.slot_ready[last_slot], arrival)
            # A new epoch answers every request still queued as expired
            if loss and loss.outcome == "epoch" and arrival < loss.decided_ns and answer.status == "data":
                if held_by_epoch or answer.ready_ns >= loss.decided_ns - 10_000.0:
                    held_by_epoch = True
                    answer.status = "expired"
                elif answer.ready_ns >= loss.decided_ns - 40_000.0:
                    raise Unsupported(f"request {request.event} may still be queued when the new epoch starts")
            if answer.status in ("data", "uncertain"):
                answer.hits = _window_hits(kept.hits, request.start, request.length, kept.keys)
                for slot in range(first_slot, last_slot + 1):
                    unknown = prediction.unknown_info
                    if unknown and unknown[0] <= slot < unknown[1] and slot != unknown[2]:
                        raise Unsupported(f"request {request.event} covers slot {slot:#x}, whose information "
                                          "depends on when the lanes start again")
                    options = prediction.slot_info.get(slot)
                    if options is None and slot in frames:
                        options = [(frames[slot].late_mask | frames[slot].dead_mask, False)]
                    if options:
                        choices = [(mask | extra, gap or gap_extra) for mask, gap in choices
                                   for extra, gap_extra in options]
                    if slot in frames:
                        answer.loose |= frames[slot].loose
                answer.incomplete_mask, answer.gap = choices[0]
                if answer.ready_ns < math.inf and answer.ready_ns >= timebase.ns_of(start + expiry):
                    answer.status = "uncertain"
                early_expiry(answer, settings, timebase, registers, prediction, kept)
        answer.fragments = formats.datagrams(answer)
        for mask, gap in choices[1:]:
            variant = copy.copy(answer)
            variant.incomplete_mask, variant.gap = mask, gap
            answer.alternates.append(formats.datagrams(variant))
        if answer.status == "uncertain" or around_core:
            answer.alternates.append(formats.expired_datagrams(answer))
        answer.after_core = after_core
        # A request that meets a core80 reset, or reaches the request receiver while its
        # side is reset or realigning, may be lost without an answer or a count
        answer.fifo_unsure = getattr(request, "fifo_unsure", False)
        answer.maybe_lost = around_core or any(down <= arrival <= up for down, up in link_down) or answer.fifo_unsure

        # An early expiry is admitted first and pins its slots until the queue expires it
        if answer.status in ("data", "uncertain") or answer.early:
            heapq.heappush(pins, (first_slot, math.inf if releases is None else releases[order], arrival))
        answers.append(answer)
    return answers


def pages_in_use(store, written, pointer, keys=None):
    """Pages held by the writer and the slots from the reclaim pointer on, for a count of written words.

    keys are the stored times, if already listed, and the store is then counted by bisection.
    """
    if keys is None:
        below = sum(1 for hit in store if hit.ticks // SLOT_TICKS < pointer)
    else:
        below = bisect.bisect_left(keys, pointer * SLOT_TICKS)
    return written // 256 - below // 256 + 1


def early_expiry(answer, settings, timebase, registers, prediction, kept):
    """Expiry of an admitted request whose first slot the reclaimer reaches below the critical mark.

    Once slot S-1 is closed and older than the retention, the reclaimer stands at S,
    pinned by the request. If the pool is then below POOL_CRITICAL_MARK and the request
    still waits for its last slot, the queue expires it early. Pins of other requests are
    not followed, so a case must not have two requests pending across such a moment.
    kept is the store the request reads.
    """
    if answer.status not in ("data", "uncertain"):
        return
    slot = answer.first_slot
    retention = registers.value(REG_RETENTION, answer.arrival_ns)
    mark = registers.value(REG_POOL_CRITICAL_MARK, answer.arrival_ns)
    before = prediction.frames.get(slot - 1)
    if before is None:
        return
    block_ns = max(timebase.ns_of(slot * SLOT_TICKS + retention), before.complete_ns)
    if block_ns >= answer.ready_ns + settings.settle_ns:
        return
    last_closed = max((number for number, frame in prediction.frames.items()
                       if frame.complete_ns <= block_ns - settings.close_margin_ns), default=-1)
    surely_written = bisect.bisect_left(kept.keys, (last_closed + 1) * SLOT_TICKS)
    possibly_written = bisect.bisect_right(kept.arrivals, block_ns + settings.settle_ns)
    critical_sure = POOL_PAGES - pages_in_use(None, surely_written, slot, kept.keys) < mark
    critical_maybe = POOL_PAGES - pages_in_use(None, possibly_written, slot, kept.keys) < mark
    if not critical_maybe:
        return
    answer.expire_ns = block_ns
    if critical_sure and answer.status == "data" and block_ns + settings.settle_ns < answer.ready_ns:
        answer.early = "sure"
        answer.status = "expired"
        answer.hits = []
    else:
        answer.early = "maybe"
        answer.status = "uncertain"


def reclaim_pointer(timebase, prediction, time_ns, retention):
    """Next slot the reclaimer tests, ignoring pins, at a moment.

    Pins only hold the pointer back, so this is the most advanced the pointer
    can be. A slot is freed once it is closed and wholly older than board time
    minus the retention. A new epoch starts the store again at its first slot,
    in the board time it loads.
    """
    loss = prediction.loss
    first = loss.first_slot if loss and loss.outcome == "epoch" and time_ns >= loss.decided_ns \
        else prediction.first_slot
    horizon = request_timebase(timebase, loss, time_ns).board(time_ns) - retention
    freeable = horizon // SLOT_TICKS - 1
    closed = prediction.last_complete_slot if prediction.last_complete_slot is not None else first - 1
    return max(first, min(freeable, closed) + 1)


def uplink_ns(fragment):
    return (len(fragment) * 4 + 66) * 8.0


def schedule_answers(stimulus, settings, answers, core_reset=None):
    """Latest time each answer must have fully arrived at the host, or inf.

    Answers are dispatched in queue order, so we push them through one
    virtual uplink in that order, each datagram no earlier than its credit.
    The three answers behind it may interleave with it, so their datagrams
    are added to its bound as well.
    """
    credits = []
    for op in stimulus.host:
        if op.kind == "credit":
            credits.extend([op.time_ns + settings.host_delay_ns] * op.value)
    credits.sort()
    later_credits = []
    if core_reset is not None:
        # Credits start from zero after a core80 reset
        later_credits = [when for when in credits if when > core_reset.sent_ns + settings.host_delay_ns]
        credits = [when for when in credits if when <= core_reset.sent_ns + settings.host_delay_ns]
        for release in stimulus.releases:
            if release.kind == "credit" and release.domain in ("core80", "sram100"):
                later_credits += [core_reset.end_late + settings.host_delay_ns] * release.values[0]
        later_credits.sort()
    link_free = 0.0
    used = 0
    earliest = 0.0
    finishes = []
    switched = False
    for answer in answers:
        if getattr(answer, "after_core", False) and not switched:
            switched = True
            credits, used = later_credits, 0
            link_free = earliest = core_reset.end_late
        if answer.maybe_lost:
            answer.earliest_ns = max(earliest, answer.arrival_ns)
            finishes.append(math.inf)
            continue
        ready = answer.ready_ns if answer.status in ("data", "uncertain") else answer.arrival_ns
        if answer.early:
            ready = min(ready, answer.expire_ns)
        earliest = max(earliest, answer.arrival_ns, ready)
        answer.earliest_ns = earliest
        finish = earliest
        for fragment in answer.fragments if answer.schedule_fragments is None else answer.schedule_fragments:
            if used >= len(credits):
                finish = math.inf
                break
            start = max(link_free, earliest, credits[used])
            used += 1
            link_free = start + uplink_ns(fragment)
            finish = link_free
        if finish == math.inf:
            link_free = math.inf
        finishes.append(finish)
    for index, answer in enumerate(answers):
        extra = sum(uplink_ns(fragment) for later in answers[index + 1:index + EXTRACTORS]
                    for fragment in (later.fragments if later.schedule_fragments is None else later.schedule_fragments))
        deadline = finishes[index] + extra + settings.answer_slack_ns
        answer.deadline_ns = deadline if deadline < stimulus.end_ns else math.inf


def register_operations(stimulus, settings, resets):
    """Register operations in the order the host sends them, with the reply each one gets.

    Operations offered at a release go out as the domain leaves reset. A frame
    that reaches the receive pair while rx125 is in reset or stepping its input
    delays is dropped, and the reply to a write that resets tx125, core80 or
    sram100 may be cut with the transmit side.
    """
    ordered = [(op.time_ns, 0, op) for op in stimulus.host if op.kind in ("reg_read", "reg_write")]
    for release in stimulus.releases:
        if release.kind in ("reg_read", "reg_write"):
            earliest, latest, reset = release_window(resets, release)
            if reset is None:
                raise Unsupported(f"a register operation waits for a {release.domain} reset that never comes")
            value = release.values[1] if release.kind == "reg_write" else 0
            op = HostOp(int(earliest) + 1, release.kind, release.values[0], value, release.line)
            op.latest_ns = latest
            ordered.append((reset.sent_ns, 1, op))
    ordered.sort(key=lambda item: (item[0], item[1]))
    result = []
    for sequence, (_, _, op) in enumerate(ordered, start=1):
        reply = "kept"
        for reset in resets:
            if reset.domain == "rx125":
                # Offered at the release, the frame always meets the delay stepping
                if hasattr(op, "latest_ns") and reset.end_early <= op.time_ns <= reset.end_late + 1:
                    reply = "lost"
                elif reset.land_early - settings.frame_in_ns <= op.time_ns <= reset.end_late + settings.rx_delay_ns:
                    reply = "maybe"
            if reset.domain in ("tx125", "core80", "sram100") and op.kind == "reg_write" and op.address == REG_DOMAIN_RESET \
                    and op.time_ns == reset.sent_ns:
                reply = "maybe"
        result.append((sequence, reply, op))
    return result


def predict_registers(stimulus, settings, timebase, registers, prediction, enabled):
    replies = []
    answers = prediction.answers
    lanes = stimulus.lanes
    resets = prediction.resets
    operations = register_operations(stimulus, settings, resets)
    register_ops = [op for _, _, op in operations]
    clears = [op.time_ns for op in register_ops
              if accepted_write(op, lanes) and op.address == REG_CONTROL and op.value & 2]
    control_clears = list(clears)
    # A core80 reset zeroes the counters kept in core80
    core_sent = [reset.sent_ns for reset in resets if reset.core]
    clears += core_sent
    margin = settings.close_margin_ns
    try:
        house = housekeeping.predict_house(register_ops, settings.host_delay_ns)
    except housekeeping.Unsupported as error:
        raise Unsupported(str(error)) from None
    completions = sorted((frame.complete_ns, slot) for slot, frame in prediction.frames.items())
    store_slots = {}
    for hit in prediction.hits:
        store_slots.setdefault(hit.ticks // SLOT_TICKS, []).append(hit)

    def last_clear(sent_ns):
        """Send time of the last clear before an operation, None if there is none."""
        earlier = [when for when in clears if when < sent_ns]
        return max(earlier) if earlier else None

    def last_closed(time_ns):
        slots = [slot for complete, slot in completions if complete <= time_ns]
        return max(slots) if slots else prediction.first_slot - 1

    def written_by(time_ns, surely):
        """Hits written to the SRAM by a time: surely when their slot has closed, possibly once they arrive."""
        if surely:
            closed = last_closed(time_ns - margin)
            return sum(len(hits) for slot, hits in store_slots.items() if slot <= closed)
        return sum(1 for hit in prediction.hits if hit.arrival_ns <= time_ns)

    for position, (sequence, reply, op) in enumerate(operations):
        address = op.address
        read = RegisterRead(op.time_ns, address)
        read.sequence = sequence
        read.reply = reply
        read.status = operation_status(op.kind, address, lanes)
        if position in house:
            answer = house[position]
            read.status = answer.status
            read.low = read.high = answer.low if op.kind == "reg_read" and answer.status == STATUS_DONE else 0
            read.mask = answer.mask
            read.note = answer.note
            replies.append((op, read))
            continue
        early = op.time_ns
        late = getattr(op, "latest_ns", op.time_ns) + settings.host_delay_ns + settings.settle_ns
        name = READ_ONLY.get(address)
        lane_offset = address - REG_LANE_BASE
        # Counters of the lanes, the primitive path and the request link live outside core80
        elsewhere = (0 <= lane_offset < 0x40 * stimulus.lanes
                     or name in ("PRIMITIVES_SENT", "SUMMARIES_DROPPED", "PRIMITIVES_DELAYED", "REQUEST_LINK_ERRORS"))
        earlier_clears = [when for when in (control_clears if elsewhere else clears) if when < op.time_ns]
        clear = max(earlier_clears) if earlier_clears else None
        clear_early = clear if clear is not None else -math.inf
        clear_late = clear + settings.host_delay_ns + (settings.reset_ns if clear in core_sent else 0) \
            if clear is not None else -math.inf
        if op.kind == "reg_write" or read.status != STATUS_DONE:
            read.low = read.high = 0
            replies.append((op, read))
            continue

        def counted_low(times, time_ns):
            return sum(1 for when in times if clear_late < when <= time_ns)

        def counted_high(times, time_ns):
            return sum(1 for when in times if clear_early < when <= time_ns)

        def span(times, delta=False):
            read.low = counted_low(times, early)
            read.high = counted_high(times, late)
            read.delta = delta and clear is None

        def exact(value, mask=0xFFFFFFFF):
            read.low = read.high = value & mask
            read.mask = mask

        def sent_between(per_answer, time_low, time_high):
            low = sum(per_answer(answer) for answer in answers
                      if answer.deadline_ns <= time_low and answer.earliest_ns > clear_late)
            high = sum(per_answer(answer) for answer in answers
                       if answer.earliest_ns <= time_high and answer.deadline_ns > clear_early)
            return low, high

        def reads_of(answer, most):
            if answer.status not in ("data", "uncertain"):
                return 0
            return len(answer.hits) + (14 + settings.reads_in_flight if most else 0)

        board_set = early > prediction.load_ns + margin
        board_unset = late < prediction.load_ns - margin
        queue_high = (sum(1 for answer in answers if answer.arrival_ns <= late)
                      - sum(1 for answer in answers if answer.deadline_ns <= early))
        if address == REG_ID:
            exact(0x50564451)
        elif name == "VERSION":
            exact(lanes, 0xFF)
        elif name == "BUILD":
            exact(0)
        elif name == "STATUS":
            # sys40 present and every PLL locked; bit 6 is left open before the load
            value = 0x39 | (settings.board_id & 3) << 8
            mask = 0x3FF
            if board_set:
                value |= 0x2
                if queue_high >= registers.value(REG_BUSY_QUEUE_LEVEL, early):
                    mask &= ~0x4
                # Refusing while CONTROL bit 0 is clear, left open while a write of it may land
                accepting = registers.value(REG_CONTROL, early) & 1
                if accepting != registers.read_back(REG_CONTROL, op.time_ns + 1) & 1:
                    mask &= ~0x40
                elif not accepting:
                    value |= 0x40
                loss = prediction.loss
                if loss and loss.outcome == "epoch" and late > loss.decided_ns - margin:
                    mask &= ~0x40
            elif board_unset:
                value |= 0x4
                mask &= ~0x40
            else:
                mask &= ~0x46
            exact(value, mask)
        elif name == "EPOCH":
            read.low = 0 if not board_set else 1
            read.high = 0 if board_unset else 1
            loss = prediction.loss
            if loss and loss.outcome == "epoch" and late > loss.decided_ns - margin:
                read.high = 2
                if early > loss.decided_ns + margin:
                    read.low = 2
        elif name == "CLOCK_LOSSES" and prediction.loss:
            # A counter like any other, so a clear after the loss zeroes it
            read.low = counted_low([prediction.loss.off_ns + margin], early)
            read.high = counted_high([prediction.loss.off_ns], late)
        elif name == "WRITER_STALLS":
            # The writer may wait while the page table clears itself at the start of the store
            span([], delta=True)
        elif name == "TX_LOST_DATAGRAMS":
            # A tx125 reset cuts at most the one datagram on the wire
            read.low = 0
            read.high = sum(1 for reset in resets if reset.domain == "tx125" and clear_early < reset.sent_ns < early)
        elif name == "SUMMARIES_DROPPED":
            # A lane that comes back from a reset of its side opens at the slot board time is
            # in, and the tracker ignores its summaries of slots before the return, so a word80
            # reset adds nothing. A sys40 reset zeroes the counter, loses the summaries waiting
            # in the collectors and counts those that arrive before board time is loaded again,
            # up to a slot in flight per lane.
            read.low = 0
            read.high = sum(8 * stimulus.lanes for reset in resets
                            if reset.domain == "sys40" and clear_early < reset.sent_ns < early)
        elif name == "PRIMITIVES_DELAYED":
            # Counted as the frame starts, and kept in sys40 through a reset that does not clear it
            starts = [frame.delayed_ns for frame in prediction.frames.values() if frame.delayed_ns is not None]
            read.low = counted_low([start + 1_000.0 for start in starts], early)
            read.high = counted_high(starts, late)
        elif name in ("CLOCK_LOSSES", "EARLY_FREES", "ECC_CORRECTED", "ECC_UNCORRECTABLE",
                      "RX_BAD_FRAMES"):
            exact(0)
        elif name == "EARLY_EXPIRIES":
            read.low = counted_low([answer.expire_ns for answer in answers if answer.early == "sure"], early)
            read.high = counted_high([answer.expire_ns for answer in answers if answer.early], late)
        elif is_setting(address):
            exact(registers.read_back(address, getattr(op, "latest_ns", op.time_ns) + 1))
        elif address == REG_BOARD_TIME:
            read.low = timebase.board(early) - 8
            read.high = timebase.board(late)
            read.modular = True
        elif address == REG_LANES_ALIGNED:
            mask = sum(1 << lane for lane in range(stimulus.lanes) if stimulus.link(lane).enabled)
            read.low = read.high = mask
        elif address == REG_LANES_DEAD:
            # A lane left out of LANE_ENABLE is dead, like an enabled lane without a link
            mask = sum(1 << lane for lane in range(stimulus.lanes) if lane not in enabled or not stimulus.link(lane).enabled)
            read.low = read.high = mask
        elif address == REG_REQUESTS_RECEIVED:
            span([answer.arrival_ns for answer in answers] + prediction.fifo_drops)
            read.low = counted_low([answer.arrival_ns for answer in answers
                                    if not answer.maybe_lost or answer.fifo_unsure] + prediction.fifo_drops, early)
        elif address in (REG_REQUESTS_ADMITTED, REG_REQUESTS_EXPIRED, REG_REQUESTS_INVALID):
            wanted = {REG_REQUESTS_ADMITTED: "data", REG_REQUESTS_EXPIRED: "expired", REG_REQUESTS_INVALID: "invalid"}[address]
            # An early expiry is admitted on arrival and expired when the reclaimer reaches it
            sure = [answer.arrival_ns for answer in answers if answer.status == wanted and not answer.early
                    and not answer.maybe_lost]
            maybe = [answer.arrival_ns for answer in answers if answer.status == "uncertain"] if wanted != "invalid" else []
            if wanted == "data":
                sure += [answer.arrival_ns for answer in answers if answer.early == "sure"]
            elif wanted == "expired":
                sure += [answer.expire_ns for answer in answers if answer.early == "sure"]
                maybe = [answer.expire_ns if answer.early else answer.arrival_ns for answer in answers
                         if answer.status == "uncertain"]
            maybe += [answer.arrival_ns for answer in answers if answer.fifo_unsure and answer.status == wanted]
            read.low = counted_low(sure, early)
            read.high = counted_high(sure + maybe, late)
        elif address == REG_REQUESTS_DROPPED:
            read.low = counted_low(prediction.fifo_drops, early)
            read.high = counted_high(prediction.fifo_drops + prediction.fifo_unsure, late)
        elif address == REG_LEAF_DROPS:
            # After a core80 reset the merger starts at the store's first slot, and the hits of
            # earlier slots that reach the burst buffers after the release are dropped at the leaves
            span([hit.arrival_ns for hit in prediction.hits for _, start_slot in prediction.store_starts
                  if hit.ticks // SLOT_TICKS < start_slot])
        elif address in (REG_EVENTS_SENT, REG_DATAGRAMS_SENT):
            per_answer = (lambda answer: 1) if address == REG_EVENTS_SENT else (lambda answer: len(answer.fragments))
            read.low, read.high = sent_between(per_answer, early, late)
            # Whether a datagram cut by a tx125 reset counts as sent is left open
            read.low -= sum(1 for reset in resets if reset.domain == "tx125" and clear_early < reset.sent_ns < early)
            read.low = max(0, read.low)
        elif address == REG_QUEUE_LEVEL:
            read.low = 0
            read.high = queue_high
        elif address == REG_CREDITS:
            # Credits start from zero after a core80 reset, not after a counter clear
            core_before = [when for when in core_sent if when < op.time_ns]
            core_clear = max(core_before) if core_before else -math.inf
            granted = [op for op in stimulus.host if op.kind == "credit" and op.time_ns > core_clear]
            for release in stimulus.releases:
                if release.kind == "credit" and release.time_ns == core_clear:
                    granted.append(HostOp(int(core_clear), "credit", value=release.values[0]))
            counted = [answer for answer in answers if answer.after_core or not core_before]
            sent_low = sum(len(answer.fragments) for answer in counted if answer.deadline_ns <= early)
            sent_high = sum(len(answer.fragments) for answer in counted if answer.earliest_ns <= late)
            sent_high += sum(1 for reset in resets if reset.domain == "tx125" and reset.sent_ns < early)
            read.low = max(0, min(65535, sum(op.value for op in granted if op.time_ns + settings.host_delay_ns <= early)) - sent_high)
            read.high = max(0, min(65535, sum(op.value for op in granted if op.time_ns <= late)) - sent_low)
        elif address == REG_PRIMITIVES_SENT:
            # A frame counts once its last symbol is out, and reaches core80 up to a microsecond later
            # Frames that a reset may lose count only in the upper bound
            ends = [frame.time_ns + FRAME_SYMBOLS * SYMBOL_NS for frame in prediction.frames.values()]
            span(ends, delta=True)
            read.low = counted_low([frame.time_ns + FRAME_SYMBOLS * SYMBOL_NS + 1_000.0
                                    for frame in prediction.frames.values() if not frame.optional], early)
        elif name == "REQUEST_LINK_ERRORS":
            # One count per broken frame, kept through a reset of the word80 right side
            span(list(broken_requests(stimulus, settings).values()), delta=True)
        elif name == "REGISTER_REQUESTS":
            # Counted as each request arrives, so a read counts itself but not the clear before it
            counted = [other_reply for _, other_reply, other in operations
                       if clear_early < other.time_ns <= op.time_ns and other_reply != "lost"]
            read.low = sum(1 for other_reply in counted if other_reply == "kept")
            read.high = len(counted)
        elif name in ("RECLAIM_SLOT", "RETENTION_NOW"):
            retention = registers.value(REG_RETENTION, early)
            lowest = reclaim_pointer(timebase, prediction, early - settings.settle_ns, retention)
            highest = reclaim_pointer(timebase, prediction, late, retention)
            loss = prediction.loss
            if loss and loss.outcome == "epoch" and late >= loss.decided_ns - margin \
                    and early - settings.settle_ns < prediction.store_waits[-1].latest_ns:
                # The pointer moves to the new store only once it has started
                read.note = "no prediction"
            elif name == "RECLAIM_SLOT":
                read.low, read.high = lowest & (SLOT_WRAP - 1), highest & (SLOT_WRAP - 1)
            else:
                read.low = request_timebase(timebase, loss, early).board(early) - 8 - highest * SLOT_TICKS
                read.high = request_timebase(timebase, loss, late).board(late) - lowest * SLOT_TICKS
                read.modular = True
        elif name == "CLOSED_SLOT":
            read.low = last_closed(early - margin) & (SLOT_WRAP - 1)
            read.high = last_closed(late + margin) & (SLOT_WRAP - 1)
        elif name == "READABLE_SLOT":
            read.low = last_closed(early - 2 * margin) & (SLOT_WRAP - 1)
            read.high = last_closed(late + margin) & (SLOT_WRAP - 1)
        elif name == "FREE_PAGES":
            # The writer owns every page it has filled and the one it writes next, and the
            # pages wholly before the reclaim pointer's slot are back in the pool
            retention = registers.value(REG_RETENTION, early)
            lowest = reclaim_pointer(timebase, prediction, early - settings.settle_ns, retention)
            highest = reclaim_pointer(timebase, prediction, late, retention)
            pages_low = pages_in_use(prediction.hits, written_by(early, True), highest)
            pages_high = pages_in_use(prediction.hits, written_by(late, False) + 255, lowest) + 1
            read.low, read.high = POOL_PAGES - pages_high, POOL_PAGES - pages_low
        elif name in ("WORDS_WRITTEN", "WORDS_READ", "SRAM_BUSY_CYCLES"):
            written = (max(0, written_by(early, True) - written_by(clear_late, False)),
                       written_by(late, False) - written_by(clear_early - margin, True))
            taken = sent_between(lambda answer: reads_of(answer, False), early, late)[0], \
                sent_between(lambda answer: reads_of(answer, True), early, late)[1]
            if name == "WORDS_WRITTEN":
                read.low, read.high = written
            elif name == "WORDS_READ":
                read.low, read.high = taken
            else:
                read.low, read.high = written[0] + taken[0], written[1] + taken[1]
            read.note = "bounds" if name != "WORDS_WRITTEN" else ""
        elif name == "SRAM_CYCLES":
            rate = 0.1 * (1.0 + abs(stimulus.xtal_ppm) * 1e-6)
            read.low = 0 if clear is None else max(0, math.floor((early - clear_late) * 0.1 * (1.0 - abs(stimulus.xtal_ppm) * 1e-6)) - 1)
            read.high = math.ceil((late - (clear_early if clear is not None else 0.0)) * rate) + 1
            read.note = "bounds"
        elif name == "BURST_MAX_LEVEL":
            read.low, read.high, read.note = 0, 1024, "bounds"
        elif name == "SUBTREE_MAX_LEVEL":
            read.low, read.high, read.note = 0, 8192, "bounds"
        elif 0 <= lane_offset < 0x40 * stimulus.lanes:
            lane, counter = divmod(lane_offset, 0x40)
            counter //= 4
            if counter == LANE_STATE:
                # Aligned and live after the preamble, bit 29 and the tap and watermark fields left open
                if early > prediction.settle_ns + margin and stimulus.link(lane).enabled and lane in enabled:
                    exact(0x80000000, 0xDF000000)
                else:
                    read.note = "no prediction"
            elif (lane, counter) not in prediction.lane_events:
                read.note = "no prediction"
            else:
                span(prediction.lane_events[(lane, counter)], delta=counter in PREAMBLE_COUNTERS)
        else:
            read.note = "no prediction"
        replies.append((op, read))
    return replies


def predict(stimulus, settings=None):
    """Predictions at the nominal board time offset and at either side of it."""
    settings = settings or Settings()
    if stimulus.board_resets:
        return predict_board_reset(stimulus, settings)
    return predict_run(stimulus, settings)


def predict_run(stimulus, settings, up_ns=None):
    words, code_errors = received_words(stimulus)
    offset, load_ns = nominal_offset(stimulus, words, settings, up_ns)
    variants = []
    shifts = [0] + [shift for shift in range(-settings.offset_spread, settings.offset_spread + 1) if shift]
    for shift in shifts:
        variant = predict_once(stimulus, settings, offset + shift, load_ns, words, code_errors, offset, up_ns or 0.0)
        # Only the nominal run keeps its store and counter events, which the checker needs
        # from no other run. A run past the retention would otherwise hold 17 stores.
        if shift:
            variant.hits = []
            variant.old_store = []
            variant.lane_events = {}
        variants.append(variant)
    return variants


def predict_board_reset(stimulus, settings):
    """A board reset after power-up, predicted as two power-ups.

    The board forgets everything with board_reset_n, so the run before the reset
    and the run after it are predicted apart, each from its own power-up, and
    joined. Frames that end within a microsecond of the reset are not compared,
    nor is busy from the reset until 20 us after the lanes have settled again.
    A case keeps host operations and requests clear of the reset, and grants
    no credit before it.
    """
    if len(stimulus.board_resets) > 1:
        raise Unsupported("more than one board reset in a case")
    reset_ns, length_ns = stimulus.board_resets[0]
    end_ns = reset_ns + length_ns
    if stimulus.releases or any(op.kind == "sys_clock" or op.kind == "credit" and op.time_ns < reset_ns
                                or accepted_write(op, stimulus.lanes) and op.address == REG_DOMAIN_RESET
                                for op in stimulus.host):
        raise Unsupported("a board reset with a clock loss, a domain reset or credits before it")
    quiet = (reset_ns - settings.host_delay_ns - settings.frame_in_ns, end_ns + settings.board_host_ns)
    if any(quiet[0] <= op.time_ns <= quiet[1] for op in stimulus.host):
        raise Unsupported("a host operation meets the board reset")
    if any(stimulus.symbol_start_ns("request", request.index) < quiet[1] for request in stimulus.requests):
        raise Unsupported("a request before the board reset")

    def ends_before(link, index, length, time_ns):
        return stimulus.symbol_start_ns(link, index + length) < time_ns

    before = copy.copy(stimulus)
    before.board_resets, before.end_ns, before.requests = [], reset_ns, []
    before.words = [word for word in stimulus.words if ends_before(word.lane, word.index, word.length, reset_ns - 1_000)]
    before.flips = [flip for flip in stimulus.flips if ends_before(flip.link, flip.index, 0, reset_ns - 1_000)]
    before.host = [op for op in stimulus.host if op.time_ns < reset_ns]
    after = copy.copy(stimulus)
    after.board_resets = []
    after.words = [word for word in stimulus.words if not ends_before(word.lane, word.index, 0, end_ns)]
    after.flips = [flip for flip in stimulus.flips if not ends_before(flip.link, flip.index, 0, end_ns)]
    after.host = [op for op in stimulus.host if op.time_ns > end_ns]

    joined = []
    # The links align as long after the release as they do after power-up (measured)
    for first, second in zip(predict_run(before, settings), predict_run(after, settings, end_ns)):
        sent = [slot for slot, frame in first.frames.items() if slot >= first.first_checked_slot
                and frame.time_ns + FRAME_SYMBOLS * SYMBOL_NS < reset_ns - 1_000.0]
        second.frames = {**{slot: first.frames[slot] for slot in sent}, **second.frames}
        second.checked_slots = [(first.first_checked_slot, max(sent, default=first.first_checked_slot - 1))] \
            + second.checked_slots
        # The host numbers its operations on across the reset
        for _, read in second.host_replies:
            read.sequence += len(first.host_replies)
        second.host_replies = first.host_replies + second.host_replies
        second.busy_free = first.busy_free + second.busy_free + [(reset_ns - 1_000.0, second.settle_ns + 20_000.0)]
        second.store_waits = first.store_waits + second.store_waits
        second.settle_ns = first.settle_ns
        second.board_resets = [(reset_ns, end_ns)]
        joined.append(second)
    return joined
