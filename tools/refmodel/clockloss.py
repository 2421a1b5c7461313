"""Loss of the system clock: what the board does with time, slots and requests.

The specification's Clock loss and Epochs sections give the rules. While the
system clock is stopped the lanes are held in reset, so every word that reaches
a lane then is discarded. When the clock returns the links align again, and the
markers of the 1000 ticks after the first one decide the outcome, exactly as at
power-up: board time continues, steps forward, or a new epoch starts. Until
that decision the lanes take no words either. We only predict what does not
depend on the cycle timing of the return, so a case must keep its hits and
requests away from the edges that the plan names.
"""

import math
from dataclasses import dataclass

TICK_NS = 25.0
SLOT_TICKS = 256
RESYNC_WINDOW_TICKS = 1000
KNOWN_RELEASE_SPREAD_NS = 1_500.0
WRAP = 1 << 32


def signed32(value):
    value &= WRAP - 1
    return value - WRAP if value & (1 << 31) else value


@dataclass
class Loss:
    off_ns: float
    on_ns: float
    outcome: str            # continue, forward or epoch
    step: int               # front-end time less board time at the decision, ticks
    offset: int             # board time offset from the decision on
    decided_ns: float       # end of the marker window after the return
    release_ns: float       # the lanes take words again
    first_slot: int         # first slot the lanes open after the decision
    refuse_ns: float = 0.0  # requests refused until then (new epoch)

    # Words arriving this close to the loss or to the release are neither surely
    # kept nor surely discarded
    edge_before_ns: float = 1_000.0
    edge_after_ns: float = 1_000.0
    release_spread_ns: float = 15_000.0
    known_start: bool = False       # a marker opened the decision window

    def hit_fate(self, arrival_ns):
        """'pre', 'post', 'lost' or 'unsure' for a word arriving at the lane logic."""
        if arrival_ns < self.off_ns - self.edge_before_ns:
            return "pre"
        if arrival_ns < self.off_ns + self.edge_after_ns:
            return "unsure"
        if arrival_ns < self.release_ns - self.release_spread_ns:
            return "lost"
        if arrival_ns < self.release_ns + self.release_spread_ns:
            return "unsure"
        return "post"


def marker_window(words, settings, first_align_ns, after_ns=-math.inf):
    """Most advanced confirmed offset in the 1000 ticks after the links align
    (first_align_ns).

    The board starts its window with the first sync report. While the lanes send
    markers the first one follows the alignment at once, and first_align_ns, a
    measured figure, stands for it. When no marker arrives within a microsecond of
    it, as when the front ends send idles after they start, the window starts with
    the first marker that does.

    Returns (offset, window end in ns, whether a marker opened the window), or None
    when no lane confirms a marker.
    """
    arrivals = [arrival_pin for lane_words in words.values()
                for word, value, arrival_pin, _ in lane_words
                if word.kind == "marker" and value is not None and arrival_pin >= max(first_align_ns, after_ns)]
    if not arrivals:
        return None
    by_marker = min(arrivals) >= first_align_ns + 1_000
    start_ns = min(arrivals) + settings.lane_pipe_ns if by_marker else first_align_ns
    window_end_tick = math.floor(start_ns / TICK_NS) + RESYNC_WINDOW_TICKS
    best = None
    for lane_words in words.values():
        previous = None
        for word, value, arrival_pin, _ in lane_words:
            if word.kind != "marker" or value is None or arrival_pin < after_ns:
                continue
            arrival_tick = math.floor((arrival_pin + settings.lane_pipe_ns) / TICK_NS)
            if arrival_pin < first_align_ns:
                continue
            if arrival_tick > window_end_tick:
                break
            if previous is not None:
                drift = signed32((value - previous[0]) - (arrival_tick - previous[1]))
                if abs(drift) <= 2:
                    candidate = signed32(value - arrival_tick)
                    if best is None or signed32(candidate - best) > 0:
                        best = candidate
            previous = (value, arrival_tick)
    if best is None:
        return None
    return best, window_end_tick * TICK_NS, by_marker


def plan_loss(stimulus, settings, words, registers, timebase, nominal_offset):
    """The loss of a case, or None. Only one loss per case is predicted."""
    from .model import Unsupported
    clock = [op for op in stimulus.host if op.kind == "sys_clock"]
    if not clock:
        return None
    if len(clock) != 2 or clock[0].value != 0 or clock[1].value != 1:
        raise Unsupported("only one loss of the system clock, off then on, is modelled")
    off_ns, on_ns = float(clock[0].time_ns), float(clock[1].time_ns)
    if off_ns < timebase.load_ns + 20_000:
        raise Unsupported("the system clock is lost before board time has settled")

    window = marker_window(words, settings, on_ns + settings.loss_realign_ns, after_ns=on_ns)
    if window is None:
        raise Unsupported("no lane gives two consistent markers after the clock returns")
    best, decided_ns, by_marker = window
    step = signed32(best - nominal_offset)
    tolerance = registers.value(0x104, on_ns)
    expiry = registers.value(0x118, on_ns)
    if abs(step) <= tolerance:
        outcome, offset = "continue", timebase.offset
    elif 0 < step <= expiry:
        outcome, offset = "forward", timebase.offset + step
    else:
        outcome, offset = "epoch", timebase.offset + step
    release_ns = decided_ns + settings.loss_release_ns

    # Whatever the outcome, the lanes open the slot after board time at the decision
    first_slot = (math.floor(decided_ns / TICK_NS) + offset) // SLOT_TICKS + 1
    loss = Loss(off_ns, on_ns, outcome, step, offset, decided_ns, release_ns, first_slot)
    # A window opened by a marker after the links have aligned ends a fixed number of
    # ticks after that marker, so the lanes start again within a few ticks of release_ns
    if by_marker:
        loss.known_start = True
        loss.release_spread_ns = KNOWN_RELEASE_SPREAD_NS
    if outcome == "epoch":
        loss.refuse_ns = decided_ns + registers.value(0x138, decided_ns) * TICK_NS
    return loss
