#!/usr/bin/env python3
"""Write named stimulus cases into tests/cases/."""

import argparse
import copy
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from refmodel import Settings, formats, predict              # noqa: E402
from refmodel import housekeeping as house                  # noqa: E402
from refmodel.model import REG_TOLERANCE, RW_DEFAULTS        # noqa: E402
from refmodel.line import SYMBOL_NS, decode, encode, comma_offsets  # noqa: E402
from refmodel.stimulus import Flip, HostOp, Release, Request, Stimulus, Word  # noqa: E402

TICK_NS = 25.0
WRAP = 1 << 32
FULL_RATE_SYMBOLS = 4
MARKER_GAP_SYMBOLS = 24
REQUEST_SYMBOLS = 11
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CI_LIMIT_NS = 300_000
HOST_MARGIN_NS = 10_000


class Case:
    """One stimulus under construction, in front-end time."""

    def __init__(self, name, seed, lanes=24, fe_base=None, end_ns=300_000):
        self.name = name
        self.seed = seed
        self.random = random.Random(f"{name}:{seed}")
        self.stimulus = Stimulus(lanes=lanes, end_ns=end_ns, fe_start_ns=1000)
        self.fe_base = fe_base if fe_base is not None else self.random.randrange(0x1000_0000, 0xC000_0000)
        self.skew = [0] * lanes
        self.hits = {lane: [] for lane in range(lanes)}
        self.notes = []
        self.full_length = False
        self.ci_limit_ns = CI_LIMIT_NS
        for lane in range(lanes):
            self.stimulus.link(lane).phase_ps = self.random.randrange(0, 3125)
        self.stimulus.link("request").phase_ps = self.random.randrange(0, 3125)
        self.request_cursor = 0
        self.host_cursor = 0
        self.fe_step_ns = None      # front-end time steps by fe_step_ticks from this instant on
        self.fe_step_ticks = 0
        self.lags = {}              # lane -> (from_ns, lag ticks, hold to ns, catch-up rate)
        self.skew_steps = {}        # lane -> [(instant, skew from then on)] in time order
        self.ci_limit_ns = CI_LIMIT_NS
        self.idle_spans = []        # (from ns, to ns) in which every lane sends idles only

    # Time conversions

    @property
    def lanes(self):
        return self.stimulus.lanes

    def fe_time(self, time_ns):
        step = self.fe_step_ticks if self.fe_step_ns is not None and time_ns >= self.fe_step_ns else 0
        return math.floor(time_ns / TICK_NS) + self.fe_base + step

    def segment(self, time_ns):
        return int(self.fe_step_ns is not None and time_ns >= self.fe_step_ns)

    def board(self, time_ns):
        """Board time the case expects, a few ticks behind front-end time."""
        return self.fe_time(time_ns) - 10

    def ns_of_board(self, board):
        return (board + 10 - self.fe_base) * TICK_NS

    def symbol_index(self, time_ns):
        return max(0, math.ceil((time_ns - self.stimulus.fe_start_ns) / SYMBOL_NS))

    def symbol_ns(self, index):
        return self.stimulus.fe_start_ns + index * SYMBOL_NS

    def local_time(self, lane, index):
        time_ns = self.symbol_ns(index)
        skew = self.skew[lane]
        for instant, later in self.skew_steps.get(lane, ()):
            if time_ns >= instant:
                skew = later
        return self.fe_time(time_ns) - skew - self.lag_ticks(lane, time_ns)

    def lag_ticks(self, lane, time_ns):
        """Extra delay of a front end that stops its clock, runs on behind and then catches up."""
        if lane not in self.lags:
            return 0
        from_ns, lag, hold_ns, rate = self.lags[lane]
        if time_ns < from_ns:
            return 0
        if time_ns < hold_ns:
            return min(self.fe_time(time_ns) - self.fe_time(from_ns), lag)
        return max(0, lag - (rate - 1) * (self.fe_time(time_ns) - self.fe_time(hold_ns)))

    # Traffic

    def set_skews(self, largest, zero_lanes=4):
        lanes = list(range(self.lanes))
        self.random.shuffle(lanes)
        for position, lane in enumerate(lanes):
            if position < zero_lanes:
                self.skew[lane] = 0
            elif position == zero_lanes:
                self.skew[lane] = largest
            else:
                self.skew[lane] = self.random.randrange(0, largest + 1)

    def add_hit(self, lane, ticks, channel=None, tot=None, fine=None, segment=0):
        channel = self.random.randrange(64) if channel is None else channel
        tot = self.random.randrange(1, 256) if tot is None else tot
        fine = self.random.randrange(32) if fine is None else fine
        self.hits[lane].append((segment, ticks, channel, tot, fine))

    def poisson_hits(self, lane, first_ns, last_ns, rate_per_us):
        """Hits of one lane at a mean rate, timed in board time."""
        time_ns = first_ns
        while True:
            time_ns += self.random.expovariate(rate_per_us) * 1000.0
            if time_ns >= last_ns:
                return
            self.add_hit(lane, self.board(time_ns), segment=self.segment(time_ns))

    def emit(self):
        """Turn every lane's hits into words, with markers whenever a lane is idle."""
        last_index = self.symbol_index(self.stimulus.end_ns)
        for lane in range(self.lanes):
            if not self.stimulus.link(lane).enabled:
                continue
            # A hit of the time before a step is due at once after it
            hits = sorted(self.hits[lane], key=lambda hit: (hit[0], hit[1]))
            link = self.stimulus.link(lane)
            position = 0
            pending = []
            index = self.random.randrange(0, MARKER_GAP_SYMBOLS)
            quiet_since = index - MARKER_GAP_SYMBOLS
            while index < last_index - 5:
                if (link.silent_from_ns - SYMBOL_NS * 6 <= self.symbol_ns(index) < link.silent_to_ns
                        or self.symbol_ns(index) < link.silent_until_ns
                        or any(first - SYMBOL_NS * 6 <= self.symbol_ns(index) < last for first, last in self.idle_spans)):
                    index += 1
                    quiet_since = index - MARKER_GAP_SYMBOLS
                    continue
                now = self.local_time(lane, index)
                segment = self.segment(self.symbol_ns(index))
                while position < len(hits) and (hits[position][0] < segment
                                                or (hits[position][0] == segment and hits[position][1] <= now)):
                    pending.append(hits[position])
                    position += 1
                if pending:
                    _, ticks, channel, tot, fine = pending.pop(0)
                    value = (channel << 26) | (tot << 18) | (fine << 13) | (ticks & 0x1FFF)
                    self.stimulus.words.append(Word(lane, index, "hit", value))
                    index += 4
                    quiet_since = index
                elif index - quiet_since >= MARKER_GAP_SYMBOLS:
                    self.stimulus.words.append(Word(lane, index, "marker", now & (WRAP - 1)))
                    index += 5
                    quiet_since = index
                else:
                    index += 1
            if pending or position < len(hits):
                raise SystemExit(f"{self.name}: lane {lane} cannot send all its hits before the end")

    # Requests and host traffic

    def request(self, time_ns, event, start, length):
        index = max(self.symbol_index(time_ns), self.request_cursor)
        self.stimulus.requests.append(Request(index, event & (WRAP - 1), start & (WRAP - 1), length))
        self.request_cursor = index + REQUEST_SYMBOLS
        return index

    def host(self, time_ns, kind, address=0, value=0):
        time_ns = max(int(time_ns), self.host_cursor)
        self.stimulus.host.append(HostOp(time_ns, kind, address, value))
        self.host_cursor = time_ns + 1000
        return time_ns

    def credit(self, time_ns, count):
        self.host(time_ns, "credit", value=count)

    def read_counters(self, time_ns, lanes=None, lane_counters=(0, 2, 4, 5)):
        lanes = range(self.lanes) if lanes is None else lanes
        for address in (0x000, 0x014, 0x020, 0x024, 0x210, 0x214, 0x228, 0x22C, 0x230, 0x234, 0x23C, 0x240, 0x254):
            self.host(time_ns, "reg_read", address)
        for lane in lanes:
            for counter in lane_counters:
                self.host(time_ns, "reg_read", 0x400 + 0x40 * lane + 4 * counter)

    def read_baseline(self, time_ns, lanes=None, lane_counters=(2, 4)):
        lanes = range(self.lanes) if lanes is None else lanes
        for lane in lanes:
            for counter in lane_counters:
                self.host(time_ns, "reg_read", 0x400 + 0x40 * lane + 4 * counter)

    # Line errors

    def _context(self, lane, index):
        streams = self.stimulus.streams()
        stream = streams[lane]
        disparity = stream.disparity_before([index - 1, index, index + 1])
        codes = []
        for position in (index - 1, index, index + 1):
            symbol = stream.symbol_at(position)
            codes.append(encode(symbol.byte, disparity[position], symbol.control)[0])
        symbol = stream.symbol_at(index)
        return symbol, disparity[index], codes

    def _clean(self, codes, mask):
        flipped = [codes[0], codes[1] ^ mask, codes[2]]
        return not set(comma_offsets(flipped)) - set(comma_offsets(codes))

    def invalid_flip(self, lane, index):
        """Two bits, one rising and one falling, that make an invalid code and leave the running
        disparity as it was. Pairs inside one sub-block are tried first, then pairs across the
        two, which K28.5 needs: inside its sub-blocks every such pair gives a valid code or a
        new running disparity."""
        symbol, rd, codes = self._context(lane, index)
        code, rd_after = encode(symbol.byte, rd, symbol.control)
        inside = []
        for low, high in ((0, 6), (6, 10)):
            ones = [bit for bit in range(low, high) if code >> bit & 1]
            zeros = [bit for bit in range(low, high) if not code >> bit & 1]
            inside += [(1 << one) | (1 << zero) for one in ones for zero in zeros]
        ones = [bit for bit in range(10) if code >> bit & 1]
        zeros = [bit for bit in range(10) if not code >> bit & 1]
        across = [(1 << one) | (1 << zero) for one in ones for zero in zeros if (one < 6) != (zero < 6)]
        for candidates in (inside, across):
            self.random.shuffle(candidates)
            for mask in candidates:
                received = decode(code ^ mask, rd)
                if received.kind == "invalid" and received.rd_after == rd_after and self._clean(codes, mask):
                    self.stimulus.flips.append(Flip(lane, index, mask))
                    return mask
        return None

    def data_flip(self, word, byte_position, bit):
        """Flip one data bit so that the symbol still decodes as valid data."""
        index = word.index + byte_position + (1 if word.kind == "marker" else 0)
        symbol, rd, codes = self._context(word.lane, index)
        old_code, old_rd = encode(symbol.byte, rd)
        new_code, new_rd = encode(symbol.byte ^ (1 << bit), rd)
        mask = old_code ^ new_code
        if new_rd != old_rd or not self._clean(codes, mask):
            return None
        self.stimulus.flips.append(Flip(word.lane, index, mask))
        return mask

    # Output

    def check_length(self):
        if self.stimulus.end_ns > self.ci_limit_ns and not self.full_length:
            raise SystemExit(f"{self.name}: {self.stimulus.end_ns} ns is over the CI limit and not marked full-length")
        last = max((op.time_ns for op in self.stimulus.host), default=0)
        if last > self.stimulus.end_ns - HOST_MARGIN_NS:
            raise SystemExit(f"{self.name}: host traffic at {last} ns leaves no time for its reply")

    def write(self, folder):
        self.check_length()
        self.stimulus.words.sort(key=lambda word: (word.lane, word.index))
        header = [f"{self.name}, seed {self.seed}, written by tools/gen_stimulus.py",
                  f"front-end time at system tick 0: 0x{self.fe_base:08x}",
                  "lane skews in ticks: " + " ".join(str(skew) for skew in self.skew)]
        if self.full_length:
            header.append("full-length: outside CI")
        header += self.notes
        path = Path(folder) / f"{self.name}.stim"
        self.stimulus.write(path, header)
        return path


TRAFFIC_START = 100_000
SETTINGS = Settings()


def model_of(case):
    """Run the model on the case as it stands, with words emitted."""
    return predict(case.stimulus, SETTINGS)[0]


def steady_case(name, seed, skew, end_ns, rate_per_us):
    """A case whose lanes all send Poisson hits from TRAFFIC_START to end_ns, with its prediction."""
    case = Case(name, seed)
    case.set_skews(skew)
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, end_ns, rate_per_us)
    case.emit()
    return case, model_of(case)


def scatter_requests(case, prediction, count, first_event, earliest_ns, latest_ns, lengths=(16, 256)):
    """Requests for windows around stored hits, arriving in a different order than their windows."""
    frames = prediction.frames
    hits = prediction.hits
    placed = []
    for number in range(count):
        hit = case.random.choice(hits)
        length = case.random.randrange(lengths[0], lengths[1] + 1)
        start = hit.ticks - case.random.randrange(0, length)
        time_ns = case.random.uniform(earliest_ns, latest_ns)
        last_slot = (start + length - 1) // 256
        if last_slot in frames and case.random.random() < 0.8:
            time_ns = max(time_ns, frames[last_slot].complete_ns + 1_000)
        placed.append((time_ns, start, length))
    placed.sort()
    for number, (time_ns, start, length) in enumerate(placed):
        case.request(time_ns, first_event + number, start, length)


def smoke(seed):
    case, prediction = steady_case("smoke", seed, 800, 200_000, 0.15)
    case.read_baseline(85_000, lanes=range(0, 24, 2), lane_counters=(4,))
    case.credit(95_000, 200)
    scatter_requests(case, prediction, 17, 1000, 130_000, 215_000)
    case.request(200_000, 2000, prediction.hits[0].ticks, 0)
    case.request(201_000, 2001, prediction.hits[0].ticks, 300)
    case.request(202_000, 2002, prediction.first_slot * 256 - 100_000, 64)
    case.read_counters(240_000, lanes=range(0, 24, 2), lane_counters=(0, 4))
    case.notes.append("17 data requests out of order, one of length 0, one of 300, one before the epoch")
    return case


def sustained(seed):
    case = Case("sustained", seed, end_ns=280_000)
    case.set_skews(400)
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, 160_000, 40.0 / case.lanes)
    case.emit()
    prediction = model_of(case)
    case.credit(90_000, 400)
    event = 1
    board_ns = TRAFFIC_START + 10_000
    while board_ns < 150_000:
        start = case.board(board_ns) - 40
        case.request(board_ns + 1_000, event, start, 80)
        event += 1
        board_ns += 10_000
    case.read_counters(235_000, lanes=range(0, 24, 3), lane_counters=(0,))
    case.notes.append("40 Mhit/s over all lanes for 60 us, 100 kHz triggers of 2 us windows")
    return case


def burst(seed):
    case = Case("burst", seed, end_ns=300_000)
    case.set_skews(800)
    first = TRAFFIC_START + 20_000
    for lane in range(case.lanes):
        ticks = case.board(first)
        for _ in range(80):
            case.add_hit(lane, ticks)
            ticks += 5
    case.emit()
    prediction = model_of(case)
    case.credit(90_000, 400)
    start = case.board(first)
    for number, (offset, length) in enumerate(((0, 200), (150, 100), (300, 100))):
        case.request(first + 60_000 + number * 2_000, 10 + number, start + offset, length)
    case.read_counters(250_000, lanes=range(0, 24, 4), lane_counters=(0,))
    case.notes.append("every lane at full link rate for 10 us, 80 hits each")
    return case


def credits_stall(seed):
    case, prediction = steady_case("credits_stall", seed, 400, 170_000, 0.4)
    scatter_requests(case, prediction, 24, 500, 130_000, 175_000, lengths=(64, 256))
    case.credit(190_000, 4)
    case.credit(200_000, 6)
    case.credit(215_000, 200)
    case.read_counters(255_000, lanes=(), lane_counters=())
    case.notes.append("no credits until 190 us, then 4, 6 and 200")
    return case


def code_errors(seed):
    case = Case("code_errors", seed)
    case.set_skews(400)
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, 200_000, 0.15)
    case.emit()
    chosen = case.random.sample(range(case.lanes), 6)
    on_idle = on_hit = 0
    for lane in chosen:
        words = [word for word in case.stimulus.words if word.lane == lane]
        hits = [word for word in words if word.kind == "hit" and 110_000 < case.symbol_ns(word.index) < 190_000]
        used = {word.index + offset for word in words for offset in range(-1, word.length + 1)}
        idle = [index for index in range(case.symbol_index(110_000), case.symbol_index(190_000)) if index not in used]
        if hits and case.invalid_flip(lane, case.random.choice(hits).index + case.random.randrange(4)):
            on_hit += 1
        if case.invalid_flip(lane, case.random.choice(idle)):
            on_idle += 1
    prediction = model_of(case)
    case.read_baseline(85_000, lanes=chosen)
    case.credit(95_000, 200)
    scatter_requests(case, prediction, 10, 3000, 140_000, 215_000)
    case.read_counters(245_000, lanes=chosen)
    lanes_text = " ".join(str(lane) for lane in sorted(chosen))
    case.notes.append(f"invalid codes on {on_hit} hit symbols and {on_idle} idle symbols, lanes {lanes_text}")
    return case


def finding_1_stale_end(seed):
    case = Case("finding_1_stale_end", seed)
    case.set_skews(400)
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, 130_000, 0.3)
    # Hits at the end of the slots the windows end in
    end_slots = []
    quiet_slot = case.board(140_000) // 256 + 1
    for step in range(5):
        slot = quiet_slot + 3 * step
        end_slots.append(slot)
        for lane in case.random.sample(range(case.lanes), 6):
            case.add_hit(lane, slot * 256 + 255 - case.random.randrange(3))
    case.emit()
    prediction = model_of(case)
    case.credit(90_000, 200)
    event = 100
    for slot in end_slots:
        ready = prediction.frames[slot].complete_ns
        end = (slot + 1) * 256
        for length in (1, 37, 256):
            case.request(ready + 1_500, event, end - length, length)
            event += 1
    case.read_counters(250_000, lanes=(), lane_counters=())
    case.notes.append("windows end on a slot boundary in the newest readable slot, requested just after it closes")
    return case


def finding_2_wrap(seed, full_length=False):
    below_ns = 1_000_000 if full_length else 170_000
    end_ns = below_ns + 200_000 if full_length else 300_000
    name = "finding_2_wrap_full" if full_length else "finding_2_wrap"
    case = Case(name, seed, fe_base=0, end_ns=end_ns)
    case.full_length = full_length
    case.fe_base = (WRAP - math.floor(below_ns / TICK_NS)) & (WRAP - 1)
    case.set_skews(400)
    wrap_ns = below_ns
    for lane in range(case.lanes):
        case.poisson_hits(lane, wrap_ns - 60_000, wrap_ns + 60_000, 0.2)
    case.emit()
    case.credit(90_000, 200)
    wrap_board = WRAP
    windows = [(wrap_board - 128, 256), (wrap_board - 256, 256), (wrap_board, 200), (wrap_board - 3, 6),
               (wrap_board - 1000, 256), (wrap_board + 600, 256)]
    case.random.shuffle(windows)
    for number, (start, length) in enumerate(windows):
        case.request(wrap_ns + 40_000 + number * 3_000, 7000 + number, start, length)
    case.request(wrap_ns + 45_000, 7100, wrap_board - 2_000_000, 64)
    case.read_counters(end_ns - 45_000, lanes=range(0, 24, 4), lane_counters=(0,))
    case.notes.append(f"board time passes 2^32 about {below_ns // 1000} us into the run")
    return case


def finding_3_full_window(seed, full_length=False):
    name = "finding_3_full_window_full" if full_length else "finding_3_full_window"
    case = Case(name, seed, end_ns=450_000 if full_length else 300_000)
    case.full_length = full_length
    case.skew = [0] * case.lanes
    slot = case.board(TRAFFIC_START) // 256 + 1
    start = slot * 256
    cutoff = start + 256 + (780 if full_length else 600)
    for lane in range(case.lanes):
        ticks = start
        while ticks < start + 256:
            case.add_hit(lane, ticks, tot=255)
            ticks += 5
        sent_ns = case.ns_of_board(start + 256)
        while case.board(sent_ns) < cutoff:
            case.add_hit(lane, start + 255, tot=255)
            sent_ns += FULL_RATE_SYMBOLS * SYMBOL_NS
    case.emit()
    prediction = model_of(case)
    case.credit(70_000, 100)
    ready = prediction.frames[slot].complete_ns
    case.request(ready + 2_000, 300, start, 256)
    case.request(ready + 4_000, 301, start + 20, 64)
    case.read_counters(case.stimulus.end_ns - 40_000, lanes=range(0, 24, 6), lane_counters=(0, 5))
    total = sum(1 for hit in prediction.hits if start <= hit.ticks < start + 256)
    case.notes.append(f"slot 0x{slot & 0xFFFFFF:06x} holds {total} hits of ToT 255, every lane sending at full rate "
                      f"until {(cutoff - start - 256) * 25 / 1000:.1f} us after the slot ends")
    return case


def finding_8_corrupt_time(seed):
    case = Case("finding_8_corrupt_time", seed)
    case.set_skews(400)
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, 200_000, 0.15)
    case.emit()
    lanes = list(range(case.lanes))
    case.random.shuffle(lanes)
    done_hit = done_marker = None
    for lane in lanes:
        words = [word for word in case.stimulus.words if word.lane == lane
                 and 140_000 < case.symbol_ns(word.index) < 170_000]
        if done_hit is None:
            for word in (word for word in words if word.kind == "hit"):
                for bit in (3, 4, 2):
                    if case.data_flip(word, 2, bit) is not None:
                        done_hit = (lane, word, 8 + bit)
                        break
                if done_hit:
                    break
        elif done_marker is None:
            for word in (word for word in words if word.kind == "marker"):
                for byte_position, bit in ((0, 7), (0, 6), (0, 5), (1, 4), (1, 0)):
                    if case.data_flip(word, byte_position, bit) is not None:
                        done_marker = (lane, word, 24 - 8 * byte_position + bit)
                        break
                if done_marker:
                    break
    if done_hit is None or done_marker is None:
        raise SystemExit("finding_8_corrupt_time: no usable symbol for the corruption")
    prediction = model_of(case)
    for lane in (done_hit[0], done_marker[0]):
        errors = [when for when in prediction.lane_events[(lane, 4)] if when > prediction.settle_ns]
        if not errors:
            raise SystemExit(f"finding_8_corrupt_time: the corruption on lane {lane} gives no time error")
    case.read_baseline(85_000, lanes=(done_hit[0], done_marker[0]))
    case.credit(90_000, 200)
    lane, word, bit = done_hit
    hit_ticks = next(hit for hit in prediction.hits if hit.lane == lane and hit.arrival_ns > case.symbol_ns(word.index)).ticks
    case.request(200_000, 800, hit_ticks - 128, 256)
    scatter_requests(case, prediction, 8, 810, 180_000, 220_000)
    case.read_counters(250_000, lanes=(done_hit[0], done_marker[0]))
    case.notes.append(f"lane {done_hit[0]}: hit at symbol {word.index} has coarse bit {bit} flipped on the line")
    case.notes.append(f"lane {done_marker[0]}: marker at symbol {done_marker[1].index} has bit {done_marker[2]} flipped")
    return case


def finding_9_request_peak(seed, full_length=False):
    name = "finding_9_request_peak_full" if full_length else "finding_9_request_peak"
    count = 1100 if full_length else 90
    level = 1024 if full_length else 32
    end_ns = 1_700_000 if full_length else 300_000
    case = Case(name, seed, end_ns=end_ns)
    case.full_length = full_length
    case.set_skews(400)
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, end_ns - 40_000, 0.1)
    case.emit()
    if not full_length:
        case.host(60_000, "reg_write", 0x128, level)
        case.host(61_500, "reg_read", 0x128)
    first_ns = 130_000
    last_ns = case.symbol_ns(case.symbol_index(first_ns) + (count - 1) * REQUEST_SYMBOLS)
    for number in range(count):
        index = case.symbol_index(first_ns) + number * REQUEST_SYMBOLS
        time_ns = case.symbol_ns(index)
        if full_length:
            # Every window ends after the last request, so none can leave the queue before busy is due.
            start = case.board(last_ns) + 400 + (number % 50) * 8
        else:
            start = case.board(time_ns) - 64
        case.request(time_ns, 5000 + number, start, 64)
    grant_ns = last_ns + 20_000
    case.credit(grant_ns, count + 50)
    case.read_counters(end_ns - 30_000, lanes=(), lane_counters=())
    case.notes.append(f"{count} requests back to back on the request link from 130 us, busy level {level}, "
                      f"credits withheld until {grant_ns / 1000:.0f} us")
    return case


def slot_info_span(seed, full_length=False):
    """Requests for old windows held back by withheld credits past 4096 slots (26.2 ms).

    Only a few lanes carry traffic, and the rest are disabled on the link and in
    LANE_ENABLE, because the run length is set by slots, not hits, and an idle
    link costs the testbench as much as a busy one.
    """
    name = "slot_info_span_full" if full_length else "slot_info_span"
    grant_ns = 30_300_000 if full_length else 26_600_000
    end_ns = grant_ns + 150_000
    case = Case(name, seed, end_ns=end_ns)
    case.full_length = full_length
    case.ci_limit_ns = 26_800_000
    case.set_skews(400)
    chosen = case.random.sample(range(case.lanes), (5 if full_length else 3) + 1)
    live, dead = chosen[:-1], chosen[-1]
    late = live[0]
    case.skew[late] = 1000
    for lane in range(case.lanes):
        if lane not in live:
            case.stimulus.link(lane).enabled = False
    enable = sum(1 << lane for lane in chosen)
    case.host(20_000, "reg_write", 0x100, enable)
    case.host(20_000, "reg_read", 0x100)

    # Traffic for the old windows, a trickle through the stall, and traffic for recent windows.
    # The late lane sends markers only, because its hits reach the lane within a tick of the
    # cap closing their slot, and there the model cannot tell filed from dropped.
    old_end_ns = 250_000
    for lane in live[1:]:
        case.poisson_hits(lane, TRAFFIC_START, old_end_ns, 0.3)
        case.poisson_hits(lane, old_end_ns, grant_ns - 200_000, 0.002)
        case.poisson_hits(lane, grant_ns - 200_000, grant_ns - 40_000, 0.3)
    case.emit()
    prediction = model_of(case)

    placed = []
    old_hits = [hit for hit in prediction.hits if hit.ticks < case.board(old_end_ns - 10_000)]
    recent_hits = [hit for hit in prediction.hits if hit.ticks >= case.board(grant_ns - 200_000)]
    for number in range(48):
        hit = case.random.choice(old_hits)
        length = case.random.randrange(16, 257)
        start = hit.ticks - case.random.randrange(0, length)
        if number < 40:
            time_ns = case.random.uniform(300_000, 1_000_000)
        else:
            time_ns = case.ns_of_board(start) + case.random.uniform(19_000_000, 19_800_000)
        placed.append((time_ns, start, length))
    for _ in range(4):
        hit = case.random.choice(recent_hits)
        length = case.random.randrange(16, 257)
        placed.append((grant_ns - case.random.uniform(10_000, 30_000), hit.ticks - case.random.randrange(0, length), length))
    placed.sort()
    for number, (time_ns, start, length) in enumerate(placed):
        case.request(time_ns, 9000 + number, start, length)

    case.credit(grant_ns, 400)
    case.read_counters(end_ns - 40_000, lanes=(), lane_counters=())
    oldest_slots = (case.board(grant_ns) - min(start for _, start, _ in placed)) // 256
    case.notes.append(f"hits on lanes {' '.join(str(lane) for lane in sorted(live[1:]))}, lane {late} late in every "
                      f"slot with markers only, lane {dead} enabled but silent, the other lanes disabled")
    case.notes.append(f"48 requests for windows before {old_end_ns // 1000} us, 8 of them 19 ms late, and 4 for "
                      f"recent windows; no credits until {grant_ns / 1e6:.1f} ms, {oldest_slots} slots after the oldest window")
    return case


def late_lane(seed):
    case = Case("late_lane", seed)
    case.set_skews(400)
    late = case.random.randrange(case.lanes)
    case.skew[late] = 1000
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, 200_000, 0.2)
    case.emit()
    prediction = model_of(case)
    case.read_baseline(85_000, lanes=(late,))
    case.credit(90_000, 200)
    scatter_requests(case, prediction, 10, 4000, 150_000, 225_000)
    case.read_counters(250_000, lanes=(late,))
    case.notes.append(f"lane {late} runs 25 us behind, beyond the skew bound, so the cap closes its slots")
    return case


def dead_lane(seed):
    case = Case("dead_lane", seed)
    case.set_skews(400)
    dead = case.random.randrange(case.lanes)
    case.stimulus.link(dead).enabled = False
    for lane in range(case.lanes):
        if lane != dead:
            case.poisson_hits(lane, TRAFFIC_START, 200_000, 0.2)
    case.emit()
    prediction = model_of(case)
    case.credit(90_000, 200)
    scatter_requests(case, prediction, 10, 4500, 150_000, 225_000)
    case.read_counters(250_000, lanes=(dead,), lane_counters=(0,))
    case.notes.append(f"lane {dead} sends nothing but stays enabled, so it is dead in every slot")
    return case


def latency_limits(seed):
    case, prediction = steady_case("latency_limits", seed, 800, 280_000, 0.15)
    write_and_read(case, 20_000, 0x110, 10)
    write_and_read(case, quiet_moment(case, prediction, 170_000), 0x110, 200)
    case.notes.append("LATENCY below the floor from the start, then above the clip from about 170 us")
    return case


def quiet_moment(case, prediction, earliest_ns, before_ns=800, after_ns=4_200):
    """A send time at which no slot completes from before_ns ahead of it to after_ns after it."""
    completions = [frame.complete_ns for frame in prediction.frames.values()]
    time_ns = max(int(earliest_ns), case.host_cursor)
    while any(time_ns - before_ns <= done <= time_ns + after_ns for done in completions):
        time_ns += 100
    return time_ns


def write_and_read(case, time_ns, address, *values):
    for value in values:
        case.host(time_ns, "reg_write", address, value)
        case.host(time_ns, "reg_read", address)


def fill(case, waiting, until_ns):
    """Send waiting operations in order while each one still fits before until_ns."""
    while waiting and case.host_cursor + 1000 <= until_ns:
        kind, address, value = waiting.pop(0)
        case.host(case.host_cursor, kind, address, value)


EARLY_RETENTION = 830      # ticks, the reclaimer reaches the slot after it is written and before the next closes
EARLY_SLOT_NS = 216_000    # start of the slot whose request expires early, about
EARLY_BURST = 2.5          # hits per us and lane around that slot, so that it fills two pages


def register_access(seed):
    case = Case("register_access", seed)
    case.set_skews(400)
    early_start = (case.board(EARLY_SLOT_NS) // 256 + 1) * 256
    early_ns = case.ns_of_board(early_start)
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, 234_000, 0.15)
        case.poisson_hits(lane, early_ns - 2_000, early_ns + 9_000, EARLY_BURST)
    case.emit()
    prediction = model_of(case)
    region_maps = (0x12C, 0x130, 0x134)

    # Identity and plain settings, before board time is loaded
    for address in (0x000, 0x004, 0x008, 0x00C, 0x010, 0x018, 0x028, 0x02C, 0x248):
        case.host(20_000, "reg_read", address)
    write_and_read(case, 20_000, 0x028, 0x5CA7C0DE, 0xFFFFFFFF, 0)
    write_and_read(case, 20_000, 0x02C, 0)
    write_and_read(case, 20_000, 0x150, 0x6, 0)

    # Lanes 12 to 23 are disabled and enabled again before any lane aligns
    write_and_read(case, 20_000, 0x100, 0x000FFF, (1 << case.lanes) - 1)

    # The testbench host addresses the board at its defaults, so those are written back unchanged
    for address, value in ((0x140, 0x0200), (0x144, 0x10), (0x148, 0xC0A8010A), (0x14C, (5000 << 16) | 5001)):
        write_and_read(case, 20_000, address, value)

    # Refused and unmapped operations
    case.host(20_000, "reg_write", 0x000, 0x12345678)
    case.host(20_000, "reg_read", 0x000)
    case.host(20_000, "reg_write", 0x200, 1)
    case.host(20_000, "reg_write", 0x400, 1)
    for address in (0x030, 0x029, 0x13C, 0x284, 0x424, 0x400 + 0x40 * case.lanes, 0x1000):
        case.host(20_000, "reg_read", address)
    case.host(20_000, "reg_write", 0x030, 7)

    # Store, refusal and busy settings that this short run never reaches
    write_and_read(case, 20_000, 0x114, 2_000_000, 1_000_000, 0xFFFFFFFF, 1_600_000)
    write_and_read(case, 20_000, 0x118, 900_000, 1_800_000)
    write_and_read(case, 20_000, 0x138, 400_000, 800_000)
    write_and_read(case, 20_000, 0x11C, 1000, 512)
    write_and_read(case, 20_000, 0x120, 600, 256)
    write_and_read(case, 20_000, 0x124, 300, 128)
    write_and_read(case, 20_000, 0x128, 2000, 1024)
    case.credit(case.host_cursor, 200)

    # Lane checks widened while hits flow and put back before the first request, then the
    # status words and the counters ahead of the clear, all sent between the timed writes
    waiting = []
    for address, wide, normal in ((0x104, 120, 80), (0x108, 1000, 880), (0x10C, 6000, 4000)):
        waiting += [("reg_write", address, wide), ("reg_read", address, 0)]
        waiting += [("reg_write", address, normal), ("reg_read", address, 0)]
    tolerance_ops = len(waiting)
    for address in (0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x00C, 0x100):
        waiting.append(("reg_read", address, 0))
    counters = (0x228, 0x22C, 0x23C, 0x240, 0x218, 0x248, 0x260, 0x25C, 0x400, 0x404, 0x400 + 0x40 * 13)
    waiting += [("reg_read", address, 0) for address in counters]
    before_clear = len(waiting) - tolerance_ops

    # Latency and region map, each written where no slot completes around the change. For a
    # region-map write that includes the tracker's completion, which can follow the last lane
    # by up to tracker_close_ns and decides which slot first uses the new map.
    case.host_cursor = max(case.host_cursor, TRAFFIC_START)
    timed = [(0x110, value) for value in (60, 200, 10, 0x10032, 100)]
    for index, address in enumerate(region_maps):
        first, last = formats.REGION_MAP_LANES[index]
        changed = formats.default_region_word(index, 26)
        for lane in range(first, min(last, case.lanes)):
            shift = 3 * (lane - first)
            changed = (changed & ~(7 << shift)) | ((7 - formats.default_region(lane)) << shift)
        timed.append((address, changed))
    timed += [(address, formats.default_region_word(index, 26)) for index, address in enumerate(region_maps)]
    restored_ns = None
    for address, value in timed:
        if address in region_maps:
            moment = quiet_moment(case, prediction, case.host_cursor, before_ns=Settings().tracker_close_ns + 100,
                                  after_ns=Settings().host_delay_ns + 100)
        else:
            moment = quiet_moment(case, prediction, case.host_cursor)
        fill(case, waiting, moment)
        if restored_ns is None and len(waiting) <= before_clear:
            restored_ns = case.host_cursor
        write_and_read(case, moment, address, value)
    fill(case, waiting, math.inf)
    if restored_ns is None:
        raise SystemExit("register_access: the lane checks are not restored before the counters are read")

    # Counters cleared in mid-traffic
    first_request = restored_ns + 5_000
    # Every counter of the board reads 0 right after the clear and counts on, while the
    # levels and pointers (FREE_PAGES, CLOSED_SLOT, QUEUE_LEVEL) keep their values
    write_and_read(case, case.host_cursor, 0x00C, 3)
    levels = (0x200, 0x208, 0x210)
    others = tuple(address for address in range(0x21C, 0x284, 4) if address not in counters + (0x25C, 0x264))
    for address in counters + levels + others:
        case.host(case.host_cursor, "reg_read", address)
    if case.host_cursor > 205_000:
        raise SystemExit(f"register_access: the clear is read back at {case.host_cursor} ns, after the traffic")
    # Windows come from the traffic before the early-expiry burst, so that every answer is
    # out before the retention is shortened
    earlier = copy.copy(prediction)
    earlier.hits = [hit for hit in prediction.hits if hit.arrival_ns < 150_000]
    scatter_requests(case, earlier, 10, 6000, first_request, 165_000)

    # Early expiry. Once every answer is out, a short retention lets the reclaimer reach
    # the slot of a request that still waits for its last slot, and with the critical
    # mark above the pages in use the queue expires it early.
    answers = model_of(case).answers
    settled = max(answer.deadline_ns for answer in answers) + 1_000
    if settled > early_ns - 8_000:
        raise SystemExit(f"register_access: the last answer is due at {settled} ns, too late for the early expiry")
    write_and_read(case, settled, 0x124, 8191)
    write_and_read(case, case.host_cursor, 0x114, EARLY_RETENTION)
    filled = sum(1 for hit in model_of(case).hits if early_start <= hit.ticks < early_start + 256)
    if filled < 300:
        raise SystemExit(f"register_access: the early-expiry slot holds {filled} hits, too few for two pages")
    case.request(case.ns_of_board(early_start + 300) - 700, 6100, early_start + 240, 60)
    early = [answer for answer in model_of(case).answers if answer.event == 6100]
    if early[0].early != "sure":
        raise SystemExit(f"register_access: the model does not see a sure early expiry ({early[0].status})")
    for address in (0x22C, 0x230, 0x278, 0x204):
        case.host(early_ns + 16_000, "reg_read", address)

    # Every counter and status register once the traffic has stopped
    for address in range(0x200, 0x284, 4):
        case.host(max(case.host_cursor, 240_000), "reg_read", address)
    for counter in (0, 1, 2, 3, 4, 5, 6, 7, 8, 15):
        case.host(case.host_cursor, "reg_read", 0x400 + 4 * counter)
    for counter in (0, 15):
        case.host(case.host_cursor, "reg_read", 0x400 + 0x40 * (case.lanes - 1) + 4 * counter)
    case.notes.append("every register read, every setting written and read back, counters cleared in mid-traffic")
    return case


def housekeeping(seed):
    case, prediction = steady_case("housekeeping", seed, 400, 200_000, 0.15)
    delay = SETTINGS.host_delay_ns

    def flash_done(sent, frame_bytes, busy_ns=None):
        """Latest end of a flash transfer, with its status reads when busy_ns is given."""
        end = sent + delay + 8 * frame_bytes * house.SPI_BIT_NS + house.SPI_FRAME_SLACK_NS
        if busy_ns is not None:
            end += busy_ns + 2 * house.POLL_NS + house.SPI_FRAME_SLACK_NS
        return math.ceil(end)

    def i2c_done(sent, ticks, bus_bytes, stretch=0.0):
        tick = house.I2C_TICK_NS[True]
        return math.ceil(sent + delay + ticks * tick + bus_bytes * 9 * house.I2C_BIT_SLACK_NS + stretch + 500.0)

    def at(time_ns, kind, address, value=0):
        return case.host(time_ns, kind, address, value)

    # The window is filled between the timed steps
    page = [case.random.getrandbits(32) for _ in range(64)]
    waiting = []

    def step(time_ns, kind, address, value=0):
        fill(case, waiting, time_ns)
        return at(time_ns, kind, address, value)

    case.credit(19_000, 200)

    # Identify, and probe an address where no device answers
    step(20_000, "reg_write", house.FLASH_ADDRESS, 0x012300)
    sent = step(0, "reg_write", house.FLASH_CONTROL, 0x8003009F)
    identified = flash_done(sent, 4)
    sent = step(0, "reg_write", house.I2C_CONTROL, 0x80007021)
    probed = i2c_done(sent, 2 + 45 + 8, 1)
    step(identified, "reg_read", house.FLASH_DATA)
    waiting = [("reg_write", house.FLASH_DATA + 4 * index, word) for index, word in enumerate(page)]

    # Erase the sector, with a busy read and a refused write while it runs
    sent = step(0, "reg_write", house.FLASH_CONTROL, 0x80000006)
    sent = step(flash_done(sent, 1), "reg_write", house.FLASH_CONTROL, 0x8A000020)
    erased = flash_done(sent, 4, house.FLASH_SECTOR_NS)
    step(0, "reg_read", house.FLASH_CONTROL)
    step(0, "reg_write", house.FLASH_CONTROL, 0x80000006)

    # Write device register 2 while the window fills
    step(probed, "reg_read", house.I2C_CONTROL)
    step(0, "reg_write", house.I2C_DATA, 0x02123400)
    sent = step(0, "reg_write", house.I2C_CONTROL, 0x80007348)
    written = i2c_done(sent, 2 + 4 * 45 + 8, 4)
    step(erased, "reg_read", house.FLASH_CONTROL)
    fill(case, waiting, math.inf)

    # Program the page, then read it back while the device register is read back
    sent = step(0, "reg_write", house.FLASH_CONTROL, 0x80000006)
    sent = step(flash_done(sent, 1), "reg_write", house.FLASH_CONTROL, 0x8F000002)
    programmed = flash_done(sent, 260, house.FLASH_PAGE_NS)
    step(0, "reg_read", house.FLASH_CONTROL)
    step(written, "reg_read", house.I2C_CONTROL)
    sent = step(0, "reg_write", house.I2C_CONTROL, 0x800072C8)
    read_back = i2c_done(sent, 2 + 3 * 45 + 8, 3, house.DEVICE_STRETCH_NS)
    sent = step(programmed, "reg_write", house.FLASH_CONTROL, 0x83000003)
    step(0, "reg_read", house.FLASH_CONTROL)
    case.host_cursor = max(case.host_cursor, flash_done(sent, 260))
    device_read = False
    for index in range(64):
        if not device_read and case.host_cursor >= read_back:
            at(0, "reg_read", house.I2C_DATA)
            at(0, "reg_read", house.I2C_CONTROL)
            device_read = True
        at(0, "reg_read", house.FLASH_DATA + 4 * index)
    if not device_read:
        raise SystemExit("housekeeping: the device register is not read back before the end")

    # Requests in the same traffic
    scatter_requests(case, prediction, 10, 9000, 140_000, 215_000)
    case.notes.append("flash identified, sector 0x012000 erased, page 0x012300 programmed and read back; "
                      "I2C register 2 of the device at 0x48 written and read back, no answer from 0x21")
    return case


DOMAIN_BITS = {"sys40": 0, "word80_left": 1, "word80_right": 2, "core80": 3, "sram100": 4, "tx125": 5, "rx125": 6}
RESET_NS = 170_000
SIDE_RESET_NS = 122_000    # a word80 side needs about 85 us to drain, restart and realign
RESET_READS = (0x000, 0x00C, 0x014, 0x020, 0x024, 0x028, 0x100, 0x110, 0x210, 0x214, 0x228, 0x22C, 0x230,
               0x23C, 0x240, 0x254, 0x25C, 0x274, 0x27C)


def mid_slot(case, time_ns, offset_ticks=100):
    """A send time whose write lands about offset_ticks into a slot."""
    slot = case.board(time_ns) // 256 + 1
    return int(case.ns_of_board(slot * 256 + offset_ticks) - SETTINGS.host_delay_ns / 2)


def domain_reset(domain, seed, name=None, counters=()):
    """One domain reset in mid-traffic, with a transfer offered as the domain leaves reset.

    counters names the counters kept outside core80 that are read before and after the
    reset, which must not go back at a reset that does not clear them.
    """
    case = Case(name or f"reset_{domain}", seed)
    case.set_skews(400)
    reset_ns = mid_slot(case, SIDE_RESET_NS if domain.startswith("word80") or domain == "sys40" else RESET_NS)
    # A reset side's lanes send only markers from just before the reset until well after they realign
    quiet = [lane for lane in range(case.lanes)
             if domain == "sys40" or (domain == "word80_left") == (lane < 12) and domain.startswith("word80")]
    back_ns = reset_ns + SETTINGS.host_delay_ns + SETTINGS.side_drain_ns + SETTINGS.realign_ns + 10_000
    for lane in range(case.lanes):
        if lane in quiet:
            case.poisson_hits(lane, TRAFFIC_START, reset_ns - 14_000, 0.3)
            case.poisson_hits(lane, back_ns, 255_000, 0.3)
        else:
            case.poisson_hits(lane, TRAFFIC_START, 255_000, 0.15)
    uplink_busy = domain == "tx125"
    if uplink_busy:
        # Enough hits in a few windows that full datagrams keep the uplink busy across the reset
        burst_ns = RESET_NS - 30_000
        for lane in range(case.lanes):
            case.poisson_hits(lane, burst_ns, burst_ns + 12_800, 4.0)
    case.emit()
    prediction = model_of(case)
    case.credit(95_000, 400)
    case.host(min(120_000, reset_ns - 15_000), "reg_write", 0x028, 0x5CA7C0DE)
    case.host(case.host_cursor, "reg_write", 0x110, 90)
    if uplink_busy:
        start = case.board(burst_ns)
        for number in range(4):
            case.request(RESET_NS - 12_000 + number * 500, 500 + number, start + 256 * number, 256)
    else:
        earlier = copy.copy(prediction)
        earlier.hits = [hit for hit in prediction.hits if hit.arrival_ns < reset_ns - 12_000]
        scatter_requests(case, earlier, 8, 400, TRAFFIC_START + 8_000, reset_ns - 4_000)
    for number, counter in enumerate(counters):
        case.host(reset_ns - 6_000 if number == 0 else case.host_cursor, "reg_read", COUNTER_ADDRESS[counter])
    case.host(reset_ns, "reg_write", 0x02C, 1 << DOMAIN_BITS[domain])
    for after_ns in (reset_ns + 4_000, reset_ns + 10_000) if counters else ():
        for counter in counters:
            case.host(max(case.host_cursor, after_ns), "reg_read", COUNTER_ADDRESS[counter])
    release = lambda kind, *values: case.stimulus.releases.append(Release(reset_ns, domain, kind, values))
    if domain in ("core80", "sram100"):
        release("credit", 400)
        release("reg_read", 0x028)
        release("request", 900, case.board(reset_ns) & (WRAP - 1), 64)
    elif domain == "rx125":
        release("reg_read", 0x028)
    elif domain == "word80_right":
        release("request", 900, case.board(reset_ns) & (WRAP - 1), 64)
    case.host_cursor = reset_ns + 20_000
    later = copy.copy(prediction)
    settled_ns = back_ns + 5_000 if quiet else reset_ns + 20_000
    later.hits = [hit for hit in prediction.hits if hit.arrival_ns > settled_ns]
    scatter_requests(case, later, 8, 600, settled_ns + 10_000, 250_000)
    if counters:
        for after_ns in (back_ns + 5_000,):
            for counter in counters:
                case.host(max(case.host_cursor, after_ns), "reg_read", COUNTER_ADDRESS[counter])
    for address in RESET_READS:
        case.host(max(case.host_cursor, 262_000), "reg_read", address)
    for lane in (0, 12):
        for counter in (0, 6, 7, 15):
            case.host(case.host_cursor, "reg_read", 0x400 + 0x40 * lane + 4 * counter)
    case.notes.append(f"DOMAIN_RESET of {domain} written at {reset_ns / 1000:.1f} us in mid-traffic")
    if counters:
        case.notes.append("read before the reset, in it and after it: " + ", ".join(counters))
    return case


# Primitive latency and completion around side resets and lagging lanes

def side_lanes_of(case, side):
    return [lane for lane in range(case.lanes) if (lane < 12 or lane == 24) == (side == "left")]


def side_reset_traffic(case, side, reset_ns, back_ns, largest_skew=120):
    """The reset side runs ahead of the other, so a lane of the other side is always the last
    to close a slot, and it sends markers only from before the reset until it is back."""
    reset_lanes = side_lanes_of(case, side)
    others = [lane for lane in range(case.lanes) if lane not in reset_lanes]
    for lane in reset_lanes:
        case.skew[lane] = case.random.randrange(0, 9)
    for lane in others:
        case.skew[lane] = case.random.randrange(40, largest_skew + 1)
    case.skew[case.random.choice(others)] = largest_skew
    for lane in range(case.lanes):
        if lane in reset_lanes:
            case.poisson_hits(lane, TRAFFIC_START, reset_ns - 14_000, 0.3)
            case.poisson_hits(lane, back_ns, case.stimulus.end_ns - 45_000, 0.3)
        else:
            case.poisson_hits(lane, TRAFFIC_START, case.stimulus.end_ns - 45_000, 0.15)


def word80_reset_latency(seed):
    case = Case("word80_reset_latency", seed, end_ns=370_000)
    case.ci_limit_ns = 370_000
    # About 28 slots into the epoch, and far enough into its slot that the reset side has closed
    # the slot before. The side is back in the model's view about 105 us after the write.
    reset_ns = mid_slot(case, 250_000, offset_ticks=160)
    back_ns = reset_ns + SETTINGS.host_delay_ns + SETTINGS.side_drain_ns + SETTINGS.realign_ns + 10_000
    side_reset_traffic(case, "left", reset_ns, back_ns)
    case.emit()
    prediction = model_of(case)
    case.credit(95_000, 400)
    earlier = copy.copy(prediction)
    earlier.hits = [hit for hit in prediction.hits if hit.arrival_ns < reset_ns - 12_000]
    scatter_requests(case, earlier, 6, 400, TRAFFIC_START + 8_000, reset_ns - 4_000)
    case.host(reset_ns, "reg_write", 0x02C, 1 << DOMAIN_BITS["word80_left"])
    case.host_cursor = reset_ns + 10_000
    later = copy.copy(prediction)
    later.hits = [hit for hit in prediction.hits if hit.arrival_ns > reset_ns + 5_000]
    scatter_requests(case, later, 8, 600, reset_ns + 15_000, case.stimulus.end_ns - 50_000)
    for address in (0x014, 0x020, 0x024, 0x110, 0x22C, 0x23C, 0x260, 0x280):
        case.host(max(case.host_cursor, case.stimulus.end_ns - 30_000), "reg_read", address)
    case.notes.append(f"DOMAIN_RESET of word80_left written at {reset_ns / 1000:.1f} us, about 28 slots after board "
                      "time is set. The left lanes lead the right ones and send markers only around the reset.")
    return case


HANDOVER_SPAN = (120_000, 200_000)


def word80_handover(side, seed, reset_times):
    """Side resets whose release meets the forwarder in the middle of a frame for the side's pairs.

    The traffic is laid out for resets in HANDOVER_SPAN, and the writes are moved inside it
    without changing a word, so each release can be aimed at a frame with the testbench's
    +prim_debug trace of the hand-over.
    """
    case = Case(f"word80_handover_{side}", seed, end_ns=HANDOVER_SPAN[-1] + 120_000)
    case.ci_limit_ns = case.stimulus.end_ns
    domain = f"word80_{side}"
    back_ns = HANDOVER_SPAN[-1] + SETTINGS.host_delay_ns + SETTINGS.side_drain_ns + SETTINGS.realign_ns + 10_000
    side_reset_traffic(case, side, HANDOVER_SPAN[0], back_ns)
    case.emit()
    prediction = model_of(case)
    case.credit(95_000, 400)
    earlier = copy.copy(prediction)
    earlier.hits = [hit for hit in prediction.hits if hit.arrival_ns < reset_times[0] - 12_000]
    scatter_requests(case, earlier, 6, 400, TRAFFIC_START + 8_000, HANDOVER_SPAN[0] - 4_000)
    for reset_ns in reset_times:
        case.host(reset_ns, "reg_write", 0x02C, 1 << DOMAIN_BITS[domain])
    case.host_cursor = HANDOVER_SPAN[-1] + 10_000
    for address in (0x014, 0x020, 0x024, 0x110, 0x22C, 0x23C, 0x260, 0x280):
        case.host(max(case.host_cursor, case.stimulus.end_ns - 30_000), "reg_read", address)
    case.notes.append(f"DOMAIN_RESET of {domain} written at " + ", ".join(f"{time / 1000:.3f}" for time in reset_times)
                      + " us, each placed so that a pair's hand-over leaves reset inside a frame")
    return case


# Each release lands after the named words of a frame were refused: on the right, pair 2 after
# its due word and pair 3 after five words, on the left pair 0 after three and pair 1 after two
HANDOVER_RIGHT = [124_400, 181_775]
HANDOVER_LEFT = [123_150, 180_800]

LAG_TICKS = 2200           # more than seven slots, beyond the clip of CAP
RAISED_CAP = 2400          # written above the clip, 1792 - TOLERANCE, which the board keeps to


def cap_lagging_lane(seed):
    case = Case("cap_lagging_lane", seed)
    case.set_skews(400)
    slow = case.random.randrange(case.lanes)
    case.skew[slow] = 0
    lag_ns = TRAFFIC_START + 5_000
    hold_ns = lag_ns + 90_000
    case.lags[slow] = (lag_ns, LAG_TICKS, hold_ns, 3)
    caught_ns = hold_ns + LAG_TICKS * TICK_NS / 2
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, 255_000, 0.15)
    case.host(20_000, "reg_write", 0x108, RAISED_CAP)
    case.host(case.host_cursor, "reg_read", 0x108)
    case.emit()
    prediction = model_of(case)
    case.credit(95_000, 400)
    scatter_requests(case, prediction, 12, 700, 150_000, caught_ns + 30_000)
    start = case.board(caught_ns + 4_000)
    case.request(caught_ns + 40_000, 800, start, 186)
    for address in (0x108, 0x22C, 0x23C, 0x260, 0x27C, 0x280):
        case.host(max(case.host_cursor, 275_000), "reg_read", address)
    case.notes.append(f"CAP written to {RAISED_CAP} ticks. Lane {slow} stops its time at {lag_ns / 1000:.0f} us until "
                      f"it is {LAG_TICKS} ticks behind, runs on at that lag until {hold_ns / 1000:.0f} us and then at "
                      f"three times the rate until it has caught up at {caught_ns / 1000:.1f} us.")
    case.notes.append("A request for a window after the catch-up is sent 40 us after it.")
    return case


# Store starts and pool leaks. The page table clears its tables for 102.4 us after
# configuration and for 12.8 us after a core80 reset, and admission waits for it.

CORE80_UP_NS = 1_400        # core80 leaves its power-up reset (measured)
CORE80_BACK_NS = 1_300      # DOMAIN_RESET write sent to core80 released (measured)
FIRST_CLEAR_NS = 102_400
CORE_CLEAR_NS = 12_800
REG_FREE_PAGES = 0x200
REG_WORDS_WRITTEN = 0x218
REG_POOL_BUSY_MARK = 0x120
STORE_READS = (0x200, 0x204, 0x208, 0x20C, 0x210, 0x214, 0x218, 0x228, 0x22C, 0x230, 0x234, 0x23C, 0x240)


def arrival_for(case, start, length, margin_ticks=10):
    """Send time at which a window ending at start + length has just become valid."""
    return case.ns_of_board(start + length - 80 + margin_ticks)


def core_reset_traffic(case, load_ns, around_ns, last_ns):
    """Hits on every lane around a core80 reset that lands early in a slot and ends before
    the next one begins, with that slot and the reset's send time."""
    core_slot = case.board(around_ns) // 256 + 1
    reset_ns = int(case.ns_of_board(core_slot * 256)) - 4_600
    case.stimulus.words = []
    for lane in range(case.lanes):
        case.poisson_hits(lane, load_ns + 3_000, reset_ns - 3_000, 0.5)
        case.poisson_hits(lane, reset_ns + 5_000, last_ns, 0.5)
    case.emit()
    return core_slot, reset_ns


def store_start(seed):
    case = Case("store_start", seed)
    for lane in range(case.lanes):
        case.skew[lane] = case.random.randrange(20, 81)
    case.emit()
    prediction = model_of(case)
    load_ns, settle_ns, first = prediction.load_ns, prediction.settle_ns, prediction.first_slot
    clear_end_ns = CORE80_UP_NS + FIRST_CLEAR_NS

    core_slot, reset_ns = core_reset_traffic(case, load_ns, 175_000, 250_000)

    # At power-up: one request held by the first clearing, one for the epoch's first slot
    clearing = arrival_for(case, (first + 1) * 256 + 0x10, 32)
    if not settle_ns + 1_000 < clearing < clear_end_ns - 6_000:
        raise SystemExit(f"store_start: the request at {clearing:.0f} ns misses the first clearing")
    case.request(clearing, 10, (first + 1) * 256 + 0x10, 32)
    case.request(clear_end_ns + 15_000, 11, first * 256 + 0x2F, 77)
    case.credit(60_000, 200)

    # After the core80 reset: the same two for the store's new first slot
    case.host(reset_ns, "reg_write", 0x02C, 1 << DOMAIN_BITS["core80"])
    case.stimulus.releases.append(Release(reset_ns, "core80", "credit", (200,)))
    clearing = arrival_for(case, (core_slot + 1) * 256, 24)
    if not reset_ns + 6_000 < clearing < reset_ns + CORE80_BACK_NS + CORE_CLEAR_NS - 3_000:
        raise SystemExit(f"store_start: the request at {clearing:.0f} ns misses the clearing after the reset")
    case.request(clearing, 20, (core_slot + 1) * 256, 24)
    case.request(reset_ns + 35_000, 21, core_slot * 256 + 0x2F, 77)
    case.host_cursor = reset_ns + 60_000
    for address in (0x210, 0x214, 0x228, 0x22C, 0x230, 0x234, 0x23C, 0x240):
        case.host(case.host_cursor, "reg_read", address)
    model_of(case)
    case.notes.append(f"board time loaded at {load_ns / 1000:.1f} us, first slot 0x{first & 0xFFFFFF:06x}; "
                      f"DOMAIN_RESET of core80 written at {reset_ns / 1000:.1f} us, store again from slot "
                      f"0x{core_slot & 0xFFFFFF:06x}")
    case.notes.append("each time one request arrives while the page table clears and one asks for the store's "
                      "first slot after it has started")
    return case


BURST_REQUESTS = 40
BURST_READS = (0x210, 0x228, 0x22C, 0x230, 0x234, 0x238, 0x23C)


def request_burst(seed, name="request_burst", first_slot=False):
    """first_slot asks, after the reset, for the first slot that begins after the release, where
    the clock and reset plan starts the store, and otherwise for the slot after it."""
    case = Case("request_burst", seed, end_ns=290_000)
    case.name = name
    for lane in range(case.lanes):
        case.skew[lane] = case.random.randrange(20, 81)
    case.emit()
    prediction = model_of(case)
    load_ns, first = prediction.load_ns, prediction.first_slot

    core_slot, reset_ns = core_reset_traffic(case, load_ns, 192_000, 270_000)

    # A burst at the link's rate as busy falls at power-up, for the epoch's first slots
    burst = lambda time_ns, event, start, length: case.stimulus.releases.append(
        Release(time_ns, "busy", "requests", (event, start & (WRAP - 1), length, BURST_REQUESTS)))
    burst(0, 100, first * 256 + 128, 12)
    case.credit(60_000, 200)
    case.host_cursor = 165_000
    for address in BURST_READS:
        case.host(case.host_cursor, "reg_read", address)

    # Again as busy falls after the core80 reset. Core80 gets board time back with the time
    # bridge's refresh, up to a slot after the release, and the store can start a slot late.
    case.host(reset_ns, "reg_write", 0x02C, 1 << DOMAIN_BITS["core80"])
    case.stimulus.releases.append(Release(reset_ns, "core80", "credit", (200,)))
    burst(reset_ns, 200, core_slot * 256 + (16 if first_slot else 260), 6)
    case.host_cursor = 270_000
    for address in BURST_READS:
        case.host(case.host_cursor, "reg_read", address)

    prediction = model_of(case)
    power_up, after_reset = prediction.store_waits
    if prediction.slot_ready[(first * 256 + 128 + 12 * BURST_REQUESTS - 1) // 256] > power_up.earliest_ns - 1_000:
        raise SystemExit(f"{name}: the first burst's windows are not complete before the store starts")
    answers = prediction.answers
    if len(answers) != 2 * BURST_REQUESTS or any(answer.status != "data" or not answer.required for answer in answers):
        raise SystemExit(f"{name}: not every request of the bursts is sure to get a data answer")
    # Valid however early busy falls, at every board time offset the model tries
    tolerance = RW_DEFAULTS[REG_TOLERANCE] - SETTINGS.offset_spread
    if any(answer.start % WRAP + answer.length > math.floor(answer.arrival_early_ns / TICK_NS) + prediction.offset + tolerance
           for answer in answers):
        raise SystemExit(f"{name}: a window may be beyond board time plus the tolerance when it arrives")
    case.notes.append(f"board time loaded at {load_ns / 1000:.1f} us, first slot 0x{first & 0xFFFFFF:06x}; "
                      f"DOMAIN_RESET of core80 written at {reset_ns / 1000:.1f} us, store again from slot "
                      f"0x{core_slot & 0xFFFFFF:06x}")
    case.notes.append(f"{BURST_REQUESTS} requests back to back as busy falls, from "
                      f"{power_up.earliest_ns / 1000:.1f} to {power_up.latest_ns / 1000:.1f} us and from "
                      f"{after_reset.earliest_ns / 1000:.1f} to {after_reset.latest_ns / 1000:.1f} us, "
                      "each for a short window of the store's first slots")
    if first_slot:
        case.notes.append("after the reset the windows are in the first slot that begins after the release")
    return case


FE_LATE_NS = 300_000
FE_IDLE_NS = 60_000


def late_front_ends(seed):
    end_ns = FE_LATE_NS + 230_000
    case = Case("late_front_ends", seed, end_ns=end_ns)
    case.ci_limit_ns = end_ns
    case.stimulus.fe_start_ns = FE_LATE_NS
    case.set_skews(400)
    # Idles until every link has aligned (Settings.align_ns), so that the board and the
    # model both start the marker window at the first marker
    case.idle_spans.append((FE_LATE_NS, FE_LATE_NS + FE_IDLE_NS))
    traffic_ns = FE_LATE_NS + 100_000
    for lane in range(case.lanes):
        case.poisson_hits(lane, traffic_ns, end_ns - 60_000, 0.2)
    case.emit()
    prediction = model_of(case)
    case.credit(FE_LATE_NS + 60_000, 200)
    for address in (REG_FREE_PAGES, REG_WORDS_WRITTEN, 0x014):
        case.host(prediction.settle_ns + 4_000, "reg_read", address)
    scatter_requests(case, prediction, 10, 700, traffic_ns + 20_000, end_ns - 45_000)
    for address in STORE_READS:
        case.host(end_ns - 30_000, "reg_read", address)
    case.notes.append(f"every lane held still for {FE_LATE_NS // 1000} us, then idles for {FE_IDLE_NS // 1000} us, then markers; "
                      f"board time loaded at {prediction.load_ns / 1000:.1f} us")
    return case


BOARD_RESET_NS = 125_000


def board_reset_pool(seed):
    end_ns = 340_000
    case = Case("board_reset_pool", seed, end_ns=end_ns)
    case.ci_limit_ns = end_ns
    case.set_skews(400)
    case.stimulus.board_resets.append((BOARD_RESET_NS, 1_000))
    case.idle_spans.append((BOARD_RESET_NS, BOARD_RESET_NS + 21_000))
    case.emit()
    prediction = model_of(case)
    load_ns = prediction.load_ns
    traffic_ns = load_ns + 25_000
    case.stimulus.words = []
    for lane in range(case.lanes):
        case.poisson_hits(lane, traffic_ns, end_ns - 45_000, 0.2)
    case.emit()
    prediction = model_of(case)
    for address in (REG_FREE_PAGES, REG_WORDS_WRITTEN):
        case.host(CORE80_UP_NS + FIRST_CLEAR_NS + 3_000, "reg_read", address)
    case.host(BOARD_RESET_NS + 30_000, "reg_write", REG_POOL_BUSY_MARK, 6000)
    case.host(case.host_cursor, "reg_read", REG_POOL_BUSY_MARK)
    for address in (REG_FREE_PAGES, REG_WORDS_WRITTEN, 0x014):
        case.host(load_ns + 8_000, "reg_read", address)
    case.credit(load_ns + 12_000, 200)
    scatter_requests(case, prediction, 6, 800, traffic_ns + 20_000, end_ns - 50_000)
    for address in STORE_READS:
        case.host(max(case.host_cursor, end_ns - 35_000), "reg_read", address)
    model_of(case)
    case.notes.append(f"board_reset_n low for 1 us at {BOARD_RESET_NS // 1000} us after markers only, idles for 20 us "
                      f"after it, board time loaded again at {load_ns / 1000:.1f} us; POOL_BUSY_MARK 6000")
    return case


def reset_tx125_burst(seed):
    case, prediction = steady_case("reset_tx125_burst", seed, 400, 250_000, 0.1)
    stale = prediction.first_slot * 256 - 100_000

    # Forty answers wait for credits, then stream out and meet a tx125 reset
    for number in range(40):
        case.request(115_000, 100 + number, stale + 16 * number, 16)
    grant_ns = 140_000
    case.credit(grant_ns, 400)
    case.host(grant_ns + 3_000, "reg_write", 0x02C, 1 << DOMAIN_BITS["tx125"])

    # Ten more with credits in hand, the reset landing as the last one arrives
    last = None
    for number in range(10):
        last = case.request(180_000, 200 + number, stale + 16 * number, 16)
    case.host(case.symbol_ns(last) - 1_500, "reg_write", 0x02C, 1 << DOMAIN_BITS["tx125"])
    for number in range(6):
        case.request(215_000 + 2_000 * number, 300 + number, stale + 16 * number, 16)
    for address in (0x274, 0x240, 0x23C, 0x214, 0x228, 0x230, 0x210):
        case.host(max(case.host_cursor, 260_000), "reg_read", address)
    case.notes.append("40 expired answers held for credits until 140 us, DOMAIN_RESET of tx125 written 3 us after "
                      "the grant; 10 more with credits in hand and a second reset as the last arrives; 6 after")
    return case


COUNTER_ADDRESS = {"PRIMITIVES_SENT": 0x260, "REQUEST_LINK_ERRORS": 0x268, "PRIMITIVES_DELAYED": 0x280,
                   "REQUESTS_EXPIRED": 0x230, "STATUS": 0x010, "CONTROL": 0x00C}


def broken_request(case, time_ns, event, start, length=64):
    """A request frame with one data symbol sent as an invalid code."""
    index = case.request(time_ns, event, start, length)
    for position in case.random.sample(range(1, REQUEST_SYMBOLS), REQUEST_SYMBOLS - 1):
        if case.invalid_flip("request", index + position) is not None:
            return index + position
    raise SystemExit(f"{case.name}: no invalid code fits request {event}")


def word80_right_counters(seed):
    case = domain_reset("word80_right", seed, "reset_word80_right_counters",
                        ("PRIMITIVES_SENT", "REQUEST_LINK_ERRORS"))
    reset_ns = next(op.time_ns for op in case.stimulus.host if op.address == 0x02C)
    # The broken frame goes in between the reads before the reset, ahead of the other requests
    case.request_cursor = 0
    case.host_cursor = 0
    case.host(reset_ns - 30_000, "reg_read", COUNTER_ADDRESS["REQUEST_LINK_ERRORS"])
    symbol = broken_request(case, reset_ns - 25_000, 950, case.board(reset_ns - 40_000))
    case.stimulus.requests.sort(key=lambda request: request.index)
    indices = [request.index for request in case.stimulus.requests]
    if any(later - earlier < REQUEST_SYMBOLS for earlier, later in zip(indices, indices[1:])):
        raise SystemExit(f"{case.name}: the broken request overlaps another")
    case.notes.append(f"request 950 broken by an invalid code at request-link symbol {symbol}, 25 us before the reset")
    return case


def request_link_errors(seed):
    case, prediction = steady_case("request_link_errors", seed, 400, 230_000, 0.15)
    case.credit(95_000, 200)
    address = COUNTER_ADDRESS["REQUEST_LINK_ERRORS"]
    case.host(110_000, "reg_read", address)
    earlier = copy.copy(prediction)
    earlier.hits = [hit for hit in prediction.hits if hit.arrival_ns < 110_000]
    scatter_requests(case, earlier, 4, 700, 115_000, 125_000)
    symbols = []
    for number, time_ns in enumerate((135_000, 165_000)):
        symbols.append(broken_request(case, time_ns, 750 + number, case.board(time_ns - 20_000)))
        case.host(time_ns + 10_000, "reg_read", address)
    later = copy.copy(prediction)
    later.hits = [hit for hit in prediction.hits if 140_000 < hit.arrival_ns < 190_000]
    scatter_requests(case, later, 4, 760, 200_000, 215_000)
    case.read_counters(250_000, lanes=(), lane_counters=())
    case.host(case.host_cursor, "reg_read", address)
    case.notes.append("requests 750 and 751 each broken by one invalid code, at request-link symbols "
                      + " and ".join(str(symbol) for symbol in symbols))
    return case


def refusing_requests(seed):
    case, prediction = steady_case("refusing_requests", seed, 400, 230_000, 0.15)
    case.credit(95_000, 200)
    status, control = COUNTER_ADDRESS["STATUS"], COUNTER_ADDRESS["CONTROL"]
    case.host(105_000, "reg_read", status)
    earlier = copy.copy(prediction)
    earlier.hits = [hit for hit in prediction.hits if hit.arrival_ns < 110_000]
    scatter_requests(case, earlier, 4, 800, 112_000, 122_000)

    # Refusing from 140 us: STATUS is read once the write has landed, and requests are answered as expired
    case.host(140_000, "reg_write", control, 0)
    case.host(145_000, "reg_read", status)
    case.host(case.host_cursor, "reg_read", control)
    middle = copy.copy(prediction)
    middle.hits = [hit for hit in prediction.hits if 110_000 < hit.arrival_ns < 140_000]
    scatter_requests(case, middle, 4, 820, 150_000, 175_000)
    case.host(180_000, "reg_read", status)

    # Accepting again
    case.host(185_000, "reg_write", control, 1)
    case.host(190_000, "reg_read", status)
    later = copy.copy(prediction)
    later.hits = [hit for hit in prediction.hits if 150_000 < hit.arrival_ns < 195_000]
    scatter_requests(case, later, 4, 840, 200_000, 220_000)
    case.read_counters(250_000, lanes=(), lane_counters=())
    case.host(case.host_cursor, "reg_read", status)
    case.notes.append("CONTROL bit 0 cleared from 140 to 185 us, STATUS read before, during and after, "
                      "four requests in each part")
    return case


DELAYED_LAG_NS = 90_000
DELAYED_JUMP_NS = 140_000
DELAYED_RESET_NS = 165_000
DELAYED_END_NS = 340_000


def reset_sys40_delayed(seed):
    """Frames sent with the delayed flag, then a reset of sys40 alone.

    With CAP above the lane's lag, one lane whose front end falls 37.5 us behind
    keeps five or six slots open. Its front end then jumps 40 ticks ahead of board
    time, which closes them all in one tick, so slots S and S + 4 fall due together
    on one pair.
    """
    case = Case("reset_sys40_delayed", seed, end_ns=DELAYED_END_NS)
    case.ci_limit_ns = DELAYED_END_NS
    case.set_skews(100)
    late = case.random.randrange(case.lanes)
    case.skew_steps[late] = [(DELAYED_LAG_NS, 1500), (DELAYED_JUMP_NS, -40)]
    case.host(20_000, "reg_write", 0x108, 2000)
    case.host(case.host_cursor, "reg_write", 0x110, 50)
    reset_ns = mid_slot(case, DELAYED_RESET_NS)
    back_ns = reset_ns + SETTINGS.host_delay_ns + SETTINGS.side_drain_ns + SETTINGS.realign_ns + 10_000
    for lane in range(case.lanes):
        if lane != late:
            case.poisson_hits(lane, TRAFFIC_START, reset_ns - 14_000, 0.15)
            case.poisson_hits(lane, back_ns, DELAYED_END_NS - 40_000, 0.15)
    case.emit()
    address = COUNTER_ADDRESS["PRIMITIVES_DELAYED"]
    case.host(DELAYED_JUMP_NS - 10_000, "reg_read", address)
    case.host(reset_ns - 6_000, "reg_read", address)
    case.host(reset_ns, "reg_write", 0x02C, 1 << DOMAIN_BITS["sys40"])
    for after_ns in (reset_ns + 4_000, reset_ns + 10_000, back_ns + 5_000, DELAYED_END_NS - 30_000):
        case.host(after_ns, "reg_read", address)
    for address in (0x108, 0x110, 0x260, 0x27C):
        case.host(case.host_cursor, "reg_read", address)
    delayed = [frame for frame in model_of(case).frames.values() if frame.delayed_ns is not None]
    if not delayed:
        raise SystemExit(f"{case.name}: no frame is delayed")
    case.notes.append(f"CAP 2000 and LATENCY 50; lane {late} 1500 ticks late from {DELAYED_LAG_NS // 1000} "
                      f"to {DELAYED_JUMP_NS // 1000} us, then 40 ticks ahead, so {len(delayed)} frames are delayed; DOMAIN_RESET of sys40 "
                      f"written at {reset_ns / 1000:.1f} us; no requests")
    return case


OVERFLOW_RESETS = ("core80", "sram100", "core80", "sram100", "core80")


def reset_overflow(seed):
    """Core80 and sram100 resets while every lane sends hits, with no burst buffer near full."""
    case = Case("reset_core80_overflow", seed)
    case.set_skews(400)
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, 200_000, 2.5)
    case.emit()
    moments = []
    time_ns = 120_000
    for domain in OVERFLOW_RESETS:
        moment = mid_slot(case, time_ns)
        case.host(moment, "reg_write", 0x02C, 1 << DOMAIN_BITS[domain])
        moments.append(moment)
        time_ns = moment + 12_000
    case.host_cursor = 215_000
    for lane in range(case.lanes):
        case.host(case.host_cursor, "reg_read", 0x400 + 0x40 * lane + 4 * 6)
    for lane in range(case.lanes):
        case.host(case.host_cursor, "reg_read", 0x400 + 0x40 * lane)
    case.host(case.host_cursor, "reg_read", 0x254)
    case.notes.append("every lane at 2.5 Mhit/s from 100 to 200 us, DOMAIN_RESET of "
                      + ", ".join(f"{domain} at {moment / 1000:.1f} us" for domain, moment in zip(OVERFLOW_RESETS, moments))
                      + "; no requests")
    return case


LAMP_LOSS_OFF_NS = 160_000
LAMP_LOSS_NS = 20_000


def lamps(seed):
    case = Case("lamps", seed)
    case.set_skews(400)
    dead = case.random.randrange(case.lanes)
    case.stimulus.link(dead).enabled = False
    for lane in range(case.lanes):
        if lane != dead:
            case.poisson_hits(lane, TRAFFIC_START, LAMP_LOSS_OFF_NS - 1_500 - 25 * case.skew[lane], 0.15)
    case.emit()
    prediction = model_of(case)

    # Busy from ten requests while credits are withheld, four of them with the extractors
    case.host(100_000, "reg_write", 0x128, 2)
    case.host(case.host_cursor, "reg_read", 0x128)
    earlier = copy.copy(prediction)
    earlier.hits = [hit for hit in prediction.hits if hit.arrival_ns < 112_000]
    scatter_requests(case, earlier, 10, 850, 118_000, 124_000)
    case.credit(140_000, 100)

    # The system clock stops, then counters are cleared
    case.host(LAMP_LOSS_OFF_NS, "sys_clock", value=0)
    case.host(LAMP_LOSS_OFF_NS + LAMP_LOSS_NS, "sys_clock", value=1)
    case.host_cursor = 0
    case.host(255_000, "reg_read", 0x01C)
    case.host(case.host_cursor, "reg_write", 0x00C, 3)
    case.host(case.host_cursor, "reg_read", 0x01C)
    case.notes.append(f"lane {dead} without a link, busy from ten requests without credits at about 120 us, "
                      f"the system clock stopped for {LAMP_LOSS_NS // 1000} us at {LAMP_LOSS_OFF_NS // 1000} us, "
                      "counters cleared at 255 us")
    return case


# Full-length load cases. They are too large to commit, so make long writes them
# into the build folder from this generator at the default seed.

LONG_START_NS = 200_000
LANE_RATE_PER_US = 8.0


def burst_windows(first_ns, period_ns, count, length_ns=100_000):
    return [(first_ns + number * period_ns, first_ns + number * period_ns + length_ns) for number in range(count)]


def full_rate_hits(case, lane, first_ns, last_ns):
    ticks = case.board(first_ns)
    last = case.board(last_ns)
    while ticks < last:
        case.add_hit(lane, ticks)
        ticks += 5


def background_hits(case, lane, first_ns, last_ns, rate_per_us, bursts=()):
    """Poisson hits of one lane, left out inside the bursts, where the link is full."""
    edges = [first_ns]
    for burst_start, burst_end in bursts:
        edges += [burst_start, burst_end]
    edges.append(last_ns)
    for low, high in zip(edges[0::2], edges[1::2]):
        if high > low:
            case.poisson_hits(lane, low, high, rate_per_us)


def trigger_requests(case, first_ns, last_ns, first_event, latest_ns, longest_ns=20_000_000):
    """Requests for 2 us windows at 100 kHz, most of them a few us late and a quarter up to 20 ms late.

    Every sixteenth trigger asks for a second, overlapping window. Returns
    (arrival, event, start, length) in arrival order, so the windows arrive out of order.
    """
    placed = []
    event = first_event
    trigger_ns = first_ns
    while trigger_ns < last_ns:
        start = case.board(trigger_ns) - 40
        if case.random.random() < 0.25:
            delay_ns = case.random.uniform(100_000, longest_ns)
        else:
            delay_ns = case.random.uniform(5_000, 100_000)
        arrival_ns = min(trigger_ns + delay_ns, latest_ns - case.random.uniform(0, 20_000))
        placed.append((max(arrival_ns, trigger_ns + 5_000), event, start, 80))
        event += 1
        if event % 16 == 0:
            placed.append((placed[-1][0] + 1_000, event, start + 40, 120))
            event += 1
        trigger_ns += 10_000 + case.random.uniform(-500, 500)
    return sorted(placed)


def stale_requests(case, first_ns, count, first_event, ages_ns):
    """Requests for windows older than the retention or the expiry, which are answered as expired."""
    placed = []
    for number in range(count):
        time_ns = first_ns + number * 20_000
        age_ns = ages_ns[number % len(ages_ns)]
        placed.append((time_ns, first_event + number, case.board(time_ns - age_ns), 80))
    return placed


def send_requests(case, placed):
    for arrival_ns, event, start, length in sorted(placed):
        case.request(arrival_ns, event, start, length)
    return len(placed)


def read_final_counters(case):
    case.read_counters(case.stimulus.end_ns - 150_000, lanes=range(case.lanes), lane_counters=(0, 5, 6))


def long_case(name, seed, traffic_ns, end_margin_ns=350_000):
    case = Case(name, seed, end_ns=LONG_START_NS + traffic_ns + end_margin_ns)
    case.full_length = True
    case.set_skews(800)
    return case


def sustained_full(seed):
    traffic_ns = 55_300_000
    case = long_case("sustained_full", seed, traffic_ns)
    last_ns = LONG_START_NS + traffic_ns
    for lane in range(case.lanes):
        case.poisson_hits(lane, LONG_START_NS, last_ns, 40.0 / case.lanes)
    case.emit()
    case.credit(90_000, 65_000)
    count = send_requests(case, trigger_requests(case, LONG_START_NS + 50_000, last_ns - 40_000, 1, last_ns + 100_000)
                          + stale_requests(case, 50_000_000, 20, 900_000, (42_000_000, 46_000_000)))
    read_final_counters(case)
    case.notes.append(f"40 Mhit/s over all lanes for {traffic_ns / 1e6:.1f} ms, {count} requests for 2 us windows "
                      "at 100 kHz up to 20 ms late, 20 requests for windows older than the retention or the expiry")
    return case


def bursts_full(seed):
    bursts = burst_windows(LONG_START_NS + 200_000, 1_100_000, 11)
    traffic_ns = bursts[-1][1] + 400_000 - LONG_START_NS
    case = long_case("bursts_full", seed, traffic_ns)
    last_ns = LONG_START_NS + traffic_ns
    steady = case.random.randrange(case.lanes)
    for lane in range(case.lanes):
        if lane == steady:
            full_rate_hits(case, lane, LONG_START_NS, last_ns)
            continue
        for burst_start, burst_end in bursts:
            full_rate_hits(case, lane, burst_start, burst_end)
    case.emit()
    case.credit(90_000, 65_000)
    count = send_requests(case, trigger_requests(case, LONG_START_NS + 50_000, last_ns - 40_000, 1, last_ns + 100_000,
                                                 longest_ns=5_000_000))
    read_final_counters(case)
    case.notes.append(f"{len(bursts)} bursts of 100 us at full link rate on every lane, 1.1 ms apart, lane {steady} "
                      f"at a steady 8 Mhit/s, {count} requests for 2 us windows at 100 kHz")
    return case


def burst_load(name, seed, traffic_ns):
    case = long_case(name, seed, traffic_ns)
    last_ns = LONG_START_NS + traffic_ns
    bursts = [window for window in burst_windows(LONG_START_NS + 500_000, 1_100_000, traffic_ns // 1_100_000)
              if window[1] < last_ns]
    for lane in range(case.lanes):
        background_hits(case, lane, LONG_START_NS, last_ns, 40.0 / case.lanes, bursts)
        for burst_start, burst_end in bursts:
            full_rate_hits(case, lane, burst_start, burst_end)
    case.emit()
    return case, bursts, last_ns


def finding_4_burst_retention(seed):
    traffic_ns = 46_000_000
    case, bursts, last_ns = burst_load("finding_4_burst_retention", seed, traffic_ns)
    case.credit(90_000, 65_000)
    count = send_requests(case, trigger_requests(case, LONG_START_NS + 50_000, last_ns - 40_000, 1, last_ns + 100_000)
                          + stale_requests(case, 44_000_000, 20, 900_000, (43_000_000,)))
    read_final_counters(case)
    case.notes.append(f"40 Mhit/s with {len(bursts)} bursts of 100 us at full link rate every 1.1 ms, "
                      f"{traffic_ns / 1e6:.0f} ms, retention 40 ms, {count} requests at 100 kHz")
    return case


def case_16_host_stall(seed):
    traffic_ns = 50_000_000
    grant_ns = 46_500_000
    resume_ns = 47_500_000
    case, bursts, last_ns = burst_load("case_16_host_stall", seed, traffic_ns)

    # The trigger processor stops once busy is up at 1024 queued requests, a few
    # requests late, and starts again after the host has drained the queue.
    stalled = send_requests(case, trigger_requests(case, LONG_START_NS + 50_000, grant_ns, 1, grant_ns,
                                                   longest_ns=100_000)[:1030])
    resumed = send_requests(case, trigger_requests(case, resume_ns, last_ns - 40_000, 100_000, last_ns + 100_000,
                                                   longest_ns=1_000_000))
    case.credit(grant_ns, 65_000)
    read_final_counters(case)
    case.notes.append(f"40 Mhit/s with {len(bursts)} bursts every 1.1 ms, no credits until {grant_ns / 1e6:.1f} ms, "
                      f"{stalled} requests until busy, {resumed} more from {resume_ns / 1e6:.1f} ms")
    return case


# Clock loss. The system clock stops at LOSS_OFF_NS for LOSS_NS. The links align
# again about 55 us after it returns, and the markers of the next 25 us decide the
# outcome, so hits stay away from both edges and resume at LOSS_RESUME_NS.
LOSS_OFF_NS = 160_000
LOSS_NS = 20_000
LOSS_RESUME_NS = 310_000
LOSS_END_NS = 470_000
FORWARD_BURST_MARKERS_NS = 310_000
FORWARD_BURST_END_NS = 580_000


def clock_loss_case(name, seed, step_ticks=0, skews=400, off_ns=LOSS_OFF_NS, loss_ns=LOSS_NS, end_ns=LOSS_END_NS):
    case = Case(name, seed, end_ns=end_ns)
    case.ci_limit_ns = end_ns
    if skews:
        case.set_skews(skews)
    case.host(off_ns, "sys_clock", value=0)
    case.host(off_ns + loss_ns, "sys_clock", value=1)
    case.host_cursor = 0
    if step_ticks:
        case.fe_step_ns = off_ns + loss_ns // 2
        case.fe_step_ticks = step_ticks
    return case


def loss_traffic(case, rate_per_us=0.15, before=True, during=True):
    """Hits up to the loss, hits while the board cannot take them, and hits after the return."""
    on_ns = LOSS_OFF_NS + LOSS_NS
    for lane in range(case.lanes):
        if before:
            case.poisson_hits(lane, TRAFFIC_START, LOSS_OFF_NS - 1_500 - 25 * case.skew[lane], rate_per_us)
        if during:
            case.poisson_hits(lane, LOSS_OFF_NS + 2_000, on_ns + 40_000, rate_per_us)
        case.poisson_hits(lane, LOSS_RESUME_NS, LOSS_END_NS - 70_000, rate_per_us)


def loss_windows(case, prediction, count, slots, earliest_ns, latest_ns, lengths=(16, 256)):
    """Windows around stored hits of the given slots, each asked once it is readable."""
    hits = [hit for hit in prediction.hits + prediction.old_store if hit.ticks // 256 in slots]
    placed = []
    for _ in range(count):
        if not hits:
            break
        hit = case.random.choice(hits)
        length = case.random.randrange(lengths[0], lengths[1] + 1)
        start = hit.ticks - case.random.randrange(0, length)
        covered = range(start // 256, (start + length - 1) // 256 + 1)
        if any(slot not in prediction.slot_ready for slot in covered):
            continue
        ready = max(prediction.slot_ready[slot] for slot in covered)
        if ready + 2_000 > latest_ns:
            continue
        placed.append((case.random.uniform(max(earliest_ns, ready + 2_000), latest_ns), start, length))
    return placed


def loss_requests(case, placed, first_event):
    placed.sort()
    for number, (time_ns, start, length) in enumerate(placed):
        case.request(time_ns, first_event + number, start, length)


def loss_reads(case):
    for address in (0x018, 0x01C, 0x228, 0x230, 0x234, 0x254):
        case.host(case.stimulus.end_ns - 30_000, "reg_read", address)
    model_of(case)


def slots_of(prediction, kind):
    """Slots before the loss whose frames are compared, slots closed without tracker
    information, and slots after the return whose information is known."""
    loss = prediction.loss
    first, last = prediction.checked_slots[0]
    before = {slot for slot in range(first, last + 1) if slot in prediction.frames}
    gaps = {slot for slot, options in prediction.slot_info.items() if options and all(gap for _, gap in options)}
    after = {slot for slot, frame in prediction.frames.items()
             if slot >= prediction.unknown_info[1] and frame.complete_ns > loss.release_ns}
    return {"before": before, "gap": gaps, "after": after}[kind]


def clock_loss_short(seed):
    case = clock_loss_case("clock_loss_short", seed)
    loss_traffic(case)
    case.emit()
    prediction = model_of(case)
    if prediction.loss.outcome != "continue":
        raise SystemExit(f"clock_loss_short: the model decides {prediction.loss.outcome}")
    case.credit(90_000, 300)
    on_ns = LOSS_OFF_NS + LOSS_NS
    placed = loss_windows(case, prediction, 6, slots_of(prediction, "before"), 110_000, LOSS_OFF_NS - 4_000)
    placed += loss_windows(case, prediction, 4, slots_of(prediction, "before"), LOSS_OFF_NS + 3_000, on_ns)
    gap_slots = sorted(slots_of(prediction, "gap"))
    for number, slot in enumerate(gap_slots[:4]):
        placed.append((LOSS_RESUME_NS + 5_000 + 1_000 * number, slot * 256 + 100, 200))
    placed += loss_windows(case, prediction, 8, slots_of(prediction, "after"), LOSS_RESUME_NS, LOSS_END_NS - 45_000)
    loss_requests(case, placed, 100)
    loss_reads(case)
    case.notes.append(f"system clock stopped for {LOSS_NS // 1000} us at {LOSS_OFF_NS // 1000} us in mid-traffic, "
                      "front-end time runs on")
    return case


def clock_loss_forward(seed, step=40_000, name="clock_loss_forward"):
    case = clock_loss_case(name, seed, step_ticks=step)
    loss_traffic(case)
    case.emit()
    prediction = model_of(case)
    if prediction.loss.outcome != "forward":
        raise SystemExit(f"{name}: the model decides {prediction.loss.outcome}")
    case.credit(90_000, 300)
    placed = loss_windows(case, prediction, 6, slots_of(prediction, "before"), 110_000, LOSS_OFF_NS - 4_000)
    gap_slots = sorted(slots_of(prediction, "gap"))
    skipped = [slot for slot in gap_slots if slot > gap_slots[0] + 10]
    for number, slot in enumerate((gap_slots[0], gap_slots[1], skipped[len(skipped) // 2], skipped[-2])):
        placed.append((LOSS_RESUME_NS + 5_000 + 1_000 * number, slot * 256 + 60, 256))
    placed += loss_windows(case, prediction, 8, slots_of(prediction, "after"), LOSS_RESUME_NS, LOSS_END_NS - 45_000)
    loss_requests(case, placed, 200)
    loss_reads(case)
    case.notes.append(f"system clock stopped for {LOSS_NS // 1000} us at {LOSS_OFF_NS // 1000} us, "
                      f"front-end time {step} ticks ahead when it returns")
    return case


def clock_loss_epoch(seed):
    step = -1_200_000
    case = clock_loss_case("clock_loss_epoch", seed, step_ticks=step)
    loss_traffic(case)
    case.emit()
    prediction = model_of(case)
    loss = prediction.loss
    if loss.outcome != "epoch":
        raise SystemExit(f"clock_loss_epoch: the model decides {loss.outcome}")
    case.credit(90_000, 300)
    on_ns = LOSS_OFF_NS + LOSS_NS
    placed = loss_windows(case, prediction, 6, slots_of(prediction, "before"), 110_000, LOSS_OFF_NS - 4_000)
    placed += loss_windows(case, prediction, 3, slots_of(prediction, "before"), LOSS_OFF_NS + 3_000, on_ns)
    # A window that no slot closes before the epoch waits at the head of the queue and is
    # answered as expired by the epoch change
    waiting = math.floor((on_ns + 10_000) / TICK_NS) + case.fe_base - 10
    placed.append((on_ns + 65_000, waiting, 64))
    # After the epoch: a window of the new time, refused, and one of the old time, which
    # now lies far ahead of board time
    new_board = case.board(LOSS_RESUME_NS + 20_000)
    placed.append((LOSS_RESUME_NS + 40_000, new_board - 200, 100))
    placed.append((LOSS_RESUME_NS + 41_000, case.board(120_000), 100))
    loss_requests(case, placed, 300)
    loss_reads(case)
    case.notes.append(f"system clock stopped for {LOSS_NS // 1000} us at {LOSS_OFF_NS // 1000} us, "
                      f"front ends restarted their time {-step} ticks back, so a new epoch starts")
    return case


# The run ends before the new epoch's slot numbers reach those of power-up, 320 us after
# the decision, because the model keys slots by number.
EPOCH_ABORT_REQUESTS = 60
EPOCH_ABORT_REFUSE = 4_000
EPOCH_ABORT_END_NS = 570_000


def clock_loss_epoch_abort(seed):
    """Extractors that wait for buffer room when a new epoch aborts their requests.

    With no credit every extractor takes requests until its fragment buffer is
    full and then waits with one more, which the epoch change aborts. The
    requests after the refusal time must all be answered with their hits.
    """
    step = -20_000
    case = clock_loss_case("clock_loss_epoch_abort", seed, step_ticks=step, skews=0, end_ns=EPOCH_ABORT_END_NS)
    case.skew = [case.random.randrange(20, 221) for _ in range(case.lanes)]
    case.host(90_000, "reg_write", 0x138, EPOCH_ABORT_REFUSE)

    # A hit every 40 ticks on every lane for 2000 ticks, then again after the refusal
    first = case.board(TRAFFIC_START)
    for lane in range(case.lanes):
        for number in range(50):
            case.add_hit(lane, first + 40 * number)
        case.poisson_hits(lane, LOSS_RESUME_NS, case.stimulus.end_ns - 70_000, 0.15)
    case.emit()

    # Requests back to back, all ending before the loss. Each window starts after the
    # last hit of its first slot, so that whichever request an extractor holds when the
    # epoch aborts it, the read would start at that slot's end address and first ask
    # for the next link of its last page.
    sent_ns = LOSS_OFF_NS - 3_000 - EPOCH_ABORT_REQUESTS * REQUEST_SYMBOLS * SYMBOL_NS
    for number in range(EPOCH_ABORT_REQUESTS):
        start = case.board(sent_ns) - case.random.randrange(596, 1_701)
        slot_end = start // 256 * 256 + 255
        last_hit = min(slot_end - (slot_end - first) % 40, first + 40 * 49)
        if last_hit >= start:
            start = min(last_hit + 1 + case.random.randrange(40), slot_end)
        case.request(sent_ns, 0xE9A0_0000 + number, start, 256)
    prediction = model_of(case)
    loss = prediction.loss
    if loss.outcome != "epoch":
        raise SystemExit(f"clock_loss_epoch_abort: the model decides {loss.outcome}")

    # Credits once the epoch has aborted the waiting requests
    credit_ns = loss.decided_ns + 5_000
    case.credit(credit_ns, 500)
    placed = loss_windows(case, prediction, 20, slots_of(prediction, "after"), loss.refuse_ns + 5_000,
                          loss.refuse_ns + 100_000)[:8]
    loss_requests(case, placed, 0xE9A1_0000)
    for address in (0x018, 0x01C):
        case.host(case.stimulus.end_ns - 30_000, "reg_read", address)
    unanswered = [hex(answer.event) for answer in model_of(case).answers if not answer.required]
    if unanswered:
        raise SystemExit(f"clock_loss_epoch_abort: events {unanswered} are not answered before the end")
    case.notes.append(f"no credit until {credit_ns / 1000:.0f} us, {EPOCH_ABORT_REQUESTS} requests "
                      f"back to back from {sent_ns / 1000:.1f} us, the system clock stopped for {LOSS_NS // 1000} us "
                      f"at {LOSS_OFF_NS // 1000} us with front-end time {-step} ticks back, REFUSE_TIME "
                      f"{EPOCH_ABORT_REFUSE}, {len(placed)} requests after the refusal")
    return case


def clock_loss_burst(seed):
    case = clock_loss_case("clock_loss_burst", seed, skews=0)
    case.skew = [0] * case.lanes
    late = case.random.sample(range(case.lanes), 2)
    for lane in late:
        case.skew[lane] = 800
    burst_end = LOSS_OFF_NS - 1_500 - 800 * 25
    burst_start = burst_end - 30_000
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START, burst_start - 3_000, 0.15)
        ticks = case.board(burst_start)
        while ticks < case.board(burst_end):
            case.add_hit(lane, ticks)
            ticks += 5
        case.poisson_hits(lane, LOSS_RESUME_NS, LOSS_END_NS - 70_000, 0.15)
    case.emit()
    prediction = model_of(case)
    if prediction.loss.outcome != "continue":
        raise SystemExit(f"clock_loss_burst: the model decides {prediction.loss.outcome}")
    case.credit(90_000, 400)
    burst_slots = set(range(case.board(burst_start) // 256, case.board(burst_end) // 256 + 1))
    placed = []
    for number, offset in enumerate((0, 300, 600, 900, 1100)):
        start = case.board(burst_start) + offset
        placed.append((LOSS_RESUME_NS + 10_000 + 2_000 * number, start, 80))
    end = case.board(burst_end)
    placed.append((LOSS_RESUME_NS + 22_000, end - 100, 120))
    placed += loss_windows(case, prediction, 6, slots_of(prediction, "after"), LOSS_RESUME_NS, LOSS_END_NS - 45_000)
    loss_requests(case, placed, 400)
    loss_reads(case)
    lanes_text = " and ".join(str(lane) for lane in sorted(late))
    case.notes.append(f"every lane at full link rate for 30 us, lanes {lanes_text} 20 us late, so the "
                      f"buffers hold the burst when the system clock stops {(LOSS_OFF_NS - burst_end) / 1000:.1f} us "
                      f"after its last hit ({len(burst_slots)} slots)")
    return case


def forward_burst_traffic(seed, off_ns, loss_ns, step):
    """Every lane at full link rate for 100 us from TRAFFIC_START, then idles through the loss."""
    case = clock_loss_case("clock_loss_forward_burst", seed, step_ticks=step, skews=0, off_ns=off_ns,
                           loss_ns=loss_ns, end_ns=FORWARD_BURST_END_NS)
    case.skew = [case.random.randrange(20, 121) for _ in range(case.lanes)]
    nearest, latest = case.random.sample(range(case.lanes), 2)
    case.skew[nearest], case.skew[latest] = 20, 120

    # The full buffers drain for about 40 us before the word80 sides are released, so
    # the links align later than the model's figure. We send idles until well after
    # that, so that the first marker starts the decision window on the board and in
    # the model alike.
    case.idle_spans.append((off_ns, FORWARD_BURST_MARKERS_NS))
    first = case.board(TRAFFIC_START)
    for lane in range(case.lanes):
        for number in range(800):
            case.add_hit(lane, first + 5 * number)
        case.poisson_hits(lane, FORWARD_BURST_MARKERS_NS + 45_000, case.stimulus.end_ns - 70_000, 0.15)
    case.emit()
    last_sent = max(case.symbol_ns(word.index + 4) for word in case.stimulus.words
                    if word.kind == "hit" and case.symbol_ns(word.index) < off_ns)
    return case, first, last_sent


def clock_loss_forward_burst(seed):
    loss_ns = 5_000
    step = 5_000

    # The hits do not depend on the loss, so a first pass finds when the last one has left
    _, _, last_sent = forward_burst_traffic(seed, TRAFFIC_START + 120_000, loss_ns, step)
    off_ns = math.ceil((last_sent + 1_500) / 100) * 100
    case, first, sent = forward_burst_traffic(seed, off_ns, loss_ns, step)
    if sent != last_sent:
        raise SystemExit("clock_loss_forward_burst: the burst moves with the loss")
    prediction = model_of(case)
    loss = prediction.loss
    if loss.outcome != "forward":
        raise SystemExit(f"clock_loss_forward_burst: the model decides {loss.outcome}")
    case.credit(90_000, 400)

    # Burst windows once the step is decided, some in its last 600 ticks. They are kept
    # short because a tick of the burst holds about five hits and every answer must
    # reach the host before the end.
    last = first + 5 * 799
    burst_slots = set(range(first // 256, last // 256 + 1))
    tail_slots = set(range((last - 600) // 256, last // 256 + 1))
    asked_ns = loss.decided_ns + 3_000
    placed = loss_windows(case, prediction, 18, burst_slots, asked_ns, asked_ns + 40_000, lengths=(16, 48))
    placed += loss_windows(case, prediction, 6, tail_slots, asked_ns, asked_ns + 40_000, lengths=(16, 128))
    placed += loss_windows(case, prediction, 4, slots_of(prediction, "after"), FORWARD_BURST_MARKERS_NS + 45_000,
                           case.stimulus.end_ns - 45_000)
    loss_requests(case, placed, 600)
    loss_reads(case)
    unanswered = [answer.event for answer in model_of(case).answers if not answer.required]
    if unanswered:
        raise SystemExit(f"clock_loss_forward_burst: events {unanswered} are not answered before the end")
    case.notes.append(f"every lane at full link rate for 100 us, the system clock stopped for {loss_ns // 1000} us "
                      f"{(off_ns - last_sent) / 1000:.1f} us after the last hit, front-end time {step} ticks ahead "
                      f"when it returns, {len(placed)} windows")
    return case


def clock_loss_late_first(seed):
    case = clock_loss_case("clock_loss_late_first", seed, skews=0)
    case.skew = [0] * case.lanes
    late = case.random.randrange(case.lanes)
    case.skew[late] = 800
    on_ns = LOSS_OFF_NS + LOSS_NS
    for lane in range(case.lanes):
        if lane != late:
            # The others come up 8 us after the late lane, at power-up and after the loss
            link = case.stimulus.link(lane)
            link.silent_from_ns, link.silent_to_ns = LOSS_OFF_NS - 500, on_ns + 8_000
            link.silent_until_ns = case.stimulus.fe_start_ns + 8_000
    loss_traffic(case)
    case.emit()
    prediction = model_of(case)
    if prediction.loss.outcome != "continue":
        raise SystemExit(f"clock_loss_late_first: the model decides {prediction.loss.outcome}")
    case.credit(90_000, 300)
    placed = loss_windows(case, prediction, 6, slots_of(prediction, "before"), 110_000, LOSS_OFF_NS - 4_000)
    placed += loss_windows(case, prediction, 8, slots_of(prediction, "after"), LOSS_RESUME_NS, LOSS_END_NS - 45_000)
    loss_requests(case, placed, 500)
    loss_reads(case)
    case.notes.append(f"lane {late} runs 20 us late and aligns first, 8 us before the others, at power-up "
                      "and after a 20 us loss of the system clock")
    return case


# Board time decided in a slot's last ticks. The front ends send idles until
# SLOT_END_UP_NS at power-up and until SLOT_END_BACK_NS after the clock returns, so
# that each decision window opens with a marker and the decision falls at a known
# instant. The front-end base time and step then place each decision in its slot.
SLOT_END_UP_NS = 60_000
SLOT_END_BACK_NS = 245_000
SLOT_END_REFUSE_TICKS = 4_000


def slot_end_traffic(case, first_hits):
    """Markers only around both decisions, one hit per lane in each given first slot."""
    case.skew = [case.random.randrange(0, 33) for _ in range(case.lanes)]
    case.skew[case.random.randrange(case.lanes)] = 0
    case.idle_spans += [(0, SLOT_END_UP_NS), (LOSS_OFF_NS - 2_000, SLOT_END_BACK_NS)]
    for lane in range(case.lanes):
        case.poisson_hits(lane, TRAFFIC_START + 10_000, LOSS_OFF_NS - 3_000, 0.15)
        for segment, slot in first_hits:
            case.add_hit(lane, slot * 256 + case.random.randrange(96, 233), segment=segment)
        case.poisson_hits(lane, LOSS_RESUME_NS + 10_000, LOSS_END_NS - 70_000, 0.15)
    case.emit()


def slot_end_decisions(name, prediction):
    """Board time at each decision of the model.

    The model decides about ten ticks before the board, so a board decision in a slot's last
    ticks is one between ticks 224 and 247 for the model. Every run of its offset spread then
    has the same first slot. If some run had the next one, that run would predict the first
    slot's window as expired and the checker would accept a store that starts a slot late.
    """
    loss = prediction.loss
    decisions = [("power-up", prediction.load_ns, prediction.offset, prediction.first_slot),
                 (loss.outcome, loss.decided_ns, loss.offset, loss.first_slot)]
    for what, decided_ns, offset, first in decisions:
        board = math.floor(decided_ns / TICK_NS) + offset
        if board // 256 + 1 != first or board % 256 < 224 or board % 256 > 256 - SETTINGS.offset_spread - 1:
            raise SystemExit(f"{name}: the model decides the {what} first slot at tick {board % 256}, "
                             "not in the last ticks of its slot")
    return [(what, math.floor(decided_ns / TICK_NS) + offset) for what, decided_ns, offset, _ in decisions]


def slot_end_case(name, seed, fe_base, step, ticks):
    """fe_base and step are chosen for seed 1 so that sys40 decides at the given ticks of its
    slot at power-up and after the loss, as the top bench's board-time trace shows them."""
    def build(first_hits):
        case = clock_loss_case(name, seed, step_ticks=step, skews=0)
        case.fe_base = fe_base
        slot_end_traffic(case, first_hits)
        return case

    case = build(())
    prediction = model_of(case)
    firsts = [(0, prediction.first_slot), (1, prediction.loss.first_slot)]
    case = build(firsts)
    variants = predict(case.stimulus, SETTINGS)
    prediction = variants[0]
    if [prediction.first_slot, prediction.loss.first_slot] != [slot for _, slot in firsts] or \
            any((variant.first_slot, variant.loss.first_slot) != (prediction.first_slot, prediction.loss.first_slot)
                for variant in variants):
        raise SystemExit(f"{name}: the first slots move with the hits or the board time offset")
    model_ticks = slot_end_decisions(name, prediction)
    loss = prediction.loss
    case.credit(90_000, 300)
    if loss.outcome == "epoch":
        case.host(95_000, "reg_write", 0x138, SLOT_END_REFUSE_TICKS)

    # After power-up: the reclaim pointer once the store has started, and the first slot
    power_up = prediction.store_waits[0]
    case.host(power_up.latest_ns + 5_000, "reg_read", 0x204)
    case.request(power_up.latest_ns + 10_000, 0x100, prediction.first_slot * 256, 256)

    # After the loss the same, past the refusal time of a new epoch
    if loss.outcome == "epoch":
        store_ns = prediction.store_waits[-1].latest_ns
        asked_ns = loss.decided_ns + SLOT_END_REFUSE_TICKS * TICK_NS + 10_000
    else:
        store_ns = loss.release_ns + 256 * TICK_NS + 5_000
        asked_ns = store_ns + 10_000
    case.host(store_ns + 5_000, "reg_read", 0x204)
    case.request(asked_ns, 0x200, loss.first_slot * 256, 256)
    loss_reads(case)
    answers = {answer.event: answer for answer in model_of(case).answers}
    if any(answers[event].status != "data" or len(answers[event].hits) != case.lanes for event in (0x100, 0x200)):
        raise SystemExit(f"{name}: a first-slot window is not predicted with one hit of every lane")

    for (what, board), tick in zip(model_ticks, ticks):
        case.notes.append(f"{what}: sys40 decides at tick {tick} of slot 0x{(board // 256) & 0xFFFFFF:06x} "
                          f"(+time_debug trace), the model at tick {board % 256}; first slot "
                          f"0x{(board // 256 + 1) & 0xFFFFFF:06x}")
    case.notes.append(f"system clock stopped for {LOSS_NS // 1000} us at {LOSS_OFF_NS // 1000} us, front-end time "
                      f"{abs(step)} ticks {'ahead' if step > 0 else 'back'} when it returns; RECLAIM_SLOT read and a "
                      "window of each first slot asked once the store has started"
                      + (f", after a REFUSE_TIME of {SLOT_END_REFUSE_TICKS} ticks" if loss.outcome == "epoch" else ""))
    return case


SCENARIOS = {
    "smoke": smoke,
    "sustained": sustained,
    "burst": burst,
    "credits_stall": credits_stall,
    "code_errors": code_errors,
    "finding_1_stale_end": finding_1_stale_end,
    "finding_2_wrap": finding_2_wrap,
    "finding_2_wrap_full": lambda seed: finding_2_wrap(seed, full_length=True),
    "finding_3_full_window": finding_3_full_window,
    "finding_3_full_window_full": lambda seed: finding_3_full_window(seed, full_length=True),
    "finding_8_corrupt_time": finding_8_corrupt_time,
    "finding_9_request_peak": finding_9_request_peak,
    "finding_9_request_peak_full": lambda seed: finding_9_request_peak(seed, full_length=True),
    "slot_info_span": slot_info_span,
    "slot_info_span_full": lambda seed: slot_info_span(seed, full_length=True),
    "late_lane": late_lane,
    "dead_lane": dead_lane,
    "register_access": register_access,
    "latency_limits": latency_limits,
    "housekeeping": housekeeping,
    "clock_loss_short": clock_loss_short,
    "clock_loss_forward": clock_loss_forward,
    "clock_loss_forward_far": lambda seed: clock_loss_forward(seed, 800_000, "clock_loss_forward_far"),
    "clock_loss_epoch": clock_loss_epoch,
    "clock_loss_epoch_abort": clock_loss_epoch_abort,
    "clock_loss_burst": clock_loss_burst,
    "clock_loss_late_first": clock_loss_late_first,
    "clock_loss_forward_burst": clock_loss_forward_burst,
    "slot_end_epoch": lambda seed: slot_end_case("slot_end_epoch", seed, 0x400000AC, -1_199_848, (254, 255)),
    "slot_end_forward": lambda seed: slot_end_case("slot_end_forward", seed, 0x400000AD, 40_215, (255, 255)),
    "store_start": store_start,
    "request_burst": request_burst,
    "request_burst_first_slot": lambda seed: request_burst(seed, "request_burst_first_slot", first_slot=True),
    "late_front_ends": late_front_ends,
    "board_reset_pool": board_reset_pool,
    "reset_tx125_burst": reset_tx125_burst,
    "sustained_full": sustained_full,
    "bursts_full": bursts_full,
    "finding_4_burst_retention": finding_4_burst_retention,
    "case_16_host_stall": case_16_host_stall,
    "word80_reset_latency": word80_reset_latency,
    "cap_lagging_lane": cap_lagging_lane,
    "word80_handover_right": lambda seed: word80_handover("right", seed, HANDOVER_RIGHT),
    "word80_handover_left": lambda seed: word80_handover("left", seed, HANDOVER_LEFT),
    "reset_word80_left_counters": lambda seed: domain_reset("word80_left", seed, "reset_word80_left_counters",
                                                            ("PRIMITIVES_SENT",)),
    "reset_word80_right_counters": word80_right_counters,
    "request_link_errors": request_link_errors,
    "refusing_requests": refusing_requests,
    "reset_core80_overflow": reset_overflow,
    "lamps": lamps,
    "reset_sys40_delayed": reset_sys40_delayed,
}
for _domain in DOMAIN_BITS:
    SCENARIOS[f"reset_{_domain}"] = (lambda domain: lambda seed: domain_reset(domain, seed))(_domain)
FULL_LENGTH = {"finding_2_wrap_full", "finding_3_full_window_full", "finding_9_request_peak_full",
               "slot_info_span_full", "sustained_full", "bursts_full", "finding_4_burst_retention",
               "case_16_host_stall"}
GENERATED = {"sustained_full", "bursts_full", "finding_4_burst_retention", "case_16_host_stall"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenarios", nargs="*", help="scenario names (default: every CI case)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(CASES_DIR))
    parser.add_argument("--full", action="store_true", help="also write the full-length cases")
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args()
    if arguments.list:
        for name in SCENARIOS:
            print(name + ("  (full-length)" if name in FULL_LENGTH else ""))
        return 0
    names = arguments.scenarios or [name for name in SCENARIOS if arguments.full or name not in FULL_LENGTH]
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error("unknown scenario " + ", ".join(unknown))
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    for name in names:
        case = SCENARIOS[name](arguments.seed)
        path = case.write(arguments.out)
        print(f"{path}: {len(case.stimulus.words)} words, {len(case.stimulus.requests)} requests, "
              f"{case.stimulus.end_ns / 1000:.0f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
