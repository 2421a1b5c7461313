"""Domain resets: when each one lands and ends, and what it takes with it."""

import math
from dataclasses import dataclass

from .stimulus import DOMAINS

# Domains that a DOMAIN_RESET bit or the board reset puts through the word80 side sequence
SIDES = {"word80_left": "left", "word80_right": "right"}


@dataclass
class Reset:
    domain: str
    sent_ns: float          # host time of the write
    land_early: float       # the reset is asserted somewhere in [land_early, land_late]
    land_late: float
    end_early: float        # and released somewhere in [end_early, end_late]
    end_late: float
    up_early: float = 0.0   # lanes or receivers of a word80 side live again in [up_early, up_late]
    up_late: float = 0.0

    @property
    def core(self):
        return self.domain in ("core80", "sram100")

    def sides(self):
        """word80 sides that go through their drain, reset and realignment."""
        if self.domain == "sys40":
            return ("left", "right")
        side = SIDES.get(self.domain)
        return (side,) if side else ()

    def covers(self, time_ns, margin=0.0):
        return self.land_early - margin <= time_ns <= self.end_late + margin


def plan_resets(stimulus, settings, accepted_write):
    """Every domain reset the host requests, in time order.

    A write lands between its send time and host_delay_ns later. A plain domain
    reset is held for reset_ns at most. A word80 side (and with it every sys40
    reset) is released only after the merger has drained the side's burst
    buffers, within side_drain_ns, and its lanes and request receiver need up
    to realign_ns more before they take words again.
    """
    resets = []
    for op in stimulus.host:
        if not (accepted_write(op, stimulus.lanes) and op.address == 0x02C):
            continue
        for bit, domain in enumerate(DOMAINS):
            if not op.value >> bit & 1:
                continue
            land_early = op.time_ns
            land_late = op.time_ns + settings.host_delay_ns
            reset = Reset(domain, op.time_ns, land_early, land_late, land_early, land_late + settings.reset_ns)
            if reset.sides():
                reset.end_late = land_late + settings.side_drain_ns
                reset.up_early = land_early + settings.side_sequence_ns
                reset.up_late = reset.end_late + settings.realign_ns
            resets.append(reset)
    resets.sort(key=lambda reset: reset.land_early)
    return resets


def release_window(resets, release):
    """Earliest and latest moment a release action can be offered."""
    for reset in resets:
        if reset.domain == release.domain and reset.land_late >= release.time_ns:
            return reset.end_early, reset.end_late, reset
    return math.inf, math.inf, None
