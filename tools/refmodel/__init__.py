"""Transaction-level reference model of the provins-daq readout board.

The model reads a stimulus case, rebuilds what every front-end link puts on
the wire, and predicts what the board must show at its pins: the event
datagrams of every trigger request, the primitive frame of every complete
slot and the time it leaves, the register values read by the host, and the
moments at which busy must be high or low. It follows the rules of the
specification's draft sections in board time and keeps no cycle timing of
its own.

Board time is loaded from the markers that arrive in the 1000 ticks after
the links align (``Settings.align_ns`` after ``fe_start_ns``). A marker counts
when the next marker of its lane agrees with it to two ticks, it is aged by
the system ticks since its arrival, and the most advanced one wins. The
offset this gives depends on where the receivers stamp the arrival tick, so
we run the whole prediction at the nominal offset and at every offset up to
``Settings.offset_spread`` ticks either side. The checker accepts an answer,
frame or counter that matches any of these runs. A hit near the acceptance
limit or a slot closed by the cap can therefore differ between runs, and a
counter becomes a range.

Some figures depend on pipeline timing that only the RTL fixes, and we do not
predict them exactly:

* Which extractor sends first. Datagrams are compared per event number, and
  only their fragment order within an event is fixed.
* When an answer leaves. We push the answers through one uplink in queue
  order, each datagram no earlier than its credit, and allow
  ``Settings.answer_slack_ns`` on top. An answer that could still be waiting
  at the end of the run is optional, and so is every answer queued behind a
  window that never completes.
* The exact busy edges. Busy is judged only at moments where the queue level
  settles it (see the checker), and as high while admission waits for the
  store to start. The tables are cleared 102.4 us after core80 leaves its
  power-up reset (``Settings.core_up_ns``), and 12.8 us after a board or
  core80 reset. The store then starts once board time is set, with the
  epoch's first hit or slot end, which reach the page writer when the lanes
  have closed the slot, so we allow a slot or that closure, whichever is
  later (and ``Settings.store_open_ns`` for the pipeline). Busy is not
  judged in that window.
* Which slots the reclaimer frees early below the pool's low mark, and which
  waiting request the queue expires below the critical mark. We count the
  pages that the stored hits can fill from a request's first slot, with 64
  pages to spare, and where they can reach the mark while the request arrives
  or waits, a data answer and an expired one are both accepted.
* Counters read while traffic is still moving. The range runs from the count
  at the host's send time to the count ``host_delay_ns + settle_ns`` later.
* Everything before the first slot that starts after every live lane has had
  a marker accepted (the preamble). Frames of those slots are not compared,
  and counters that the preamble can change (time errors and code errors)
  are compared as differences between two reads.

The latency reference of a slot is the start, at the input pin, of the last
symbol of the word that moved the last lane past the slot. For a slot that
the cap or the dead rule closes, it is the system clock edge at which board
time reaches the limit. A frame must start no earlier than that reference
plus the LATENCY register, and less than ``Settings.latency_band_ns`` (a
symbol and a tick, 56.25 ns) after it, which is the specification's band.

Register replies carry the status of the register map: 3 for a write to a
read-only register, 2 for an unmapped or unaligned address, with 0 as the data
of a failed read. A read of a setting returns every write sent before it. A
clear of the counters (``CONTROL`` bit 1) takes effect somewhere between its
send time and ``host_delay_ns`` later, and a difference counter read after a
clear is compared as an absolute count. Performance figures that the
interface does not fix (``WORDS_READ``, ``SRAM_BUSY_CYCLES``, ``SRAM_CYCLES``,
``BURST_MAX_LEVEL``, ``SUBTREE_MAX_LEVEL``) are checked against bounds only,
and so are the levels that depend on pipeline timing (``FREE_PAGES``,
``CLOSED_SLOT``, ``READABLE_SLOT``, ``WORDS_WRITTEN``).

Each slot is summed under the region map in force when the tracker opens it:
at the start of the tracker (the board-time load, or the decision after a
loss) for the first eight slots, and at the completion of
slot S - 8 for slot S. That completion follows the last lane's closure by up
to ``Settings.tracker_close_ns``, and a write takes effect between its send
time and ``host_delay_ns`` later, so a region-map write whose window overlaps
that of an opening is undecided and raises ``Unsupported``.

A domain reset (a ``DOMAIN_RESET`` write) lands between its send time and
``host_delay_ns`` later, and ``resets.py`` gives the window in which each
domain is released. The model follows the specification's Resets section:

* rx125 drops every host frame that reaches the board from the reset until
  ``rx_delay_ns`` after the release, so an operation offered at the release
  gets no reply.
* tx125 cuts at most one datagram, whose sequence number and credit are
  spent, and the reply to the write itself may be lost. Whether
  ``DATAGRAMS_SENT`` and ``EVENTS_SENT`` count the cut datagram is left open,
  and the checker holds ``TX_LOST_DATAGRAMS`` to the cuts it sees.
* core80 (and sram100, which resets core80 with it) empties the store, which
  starts again at the first slot after the release, so a case must place the
  release inside a slot. Requests queued or arriving across the reset may be
  lost, later requests for older slots are expired, and settings, credits,
  datagram numbers and the counters kept in core80 start again.
* A word80 side is released once the merger has drained it, and its lanes
  and request receiver take words again within ``realign_ns``. Its lanes
  restart dead at the slot board time is in and add no dropped summary,
  their counters start from zero, and the slots around the reset are checked
  for slot and pair only, since the moment of the release and of the
  realignment decides their masks and timing. Frames due on the side's pairs
  meanwhile may be lost. A case keeps hits off the side's lanes over that
  window. With the checker's
  ``--side-resets`` these frames are also checked for their flags (none but
  delayed), a frame whose last watermark comes from a lane of the other side
  for its latency (inside the band, or later with the delayed flag, and always
  within 3 us), and only the frames of the side's pairs that are queued, due
  or completed while the side is in reset may be missing.
* sys40 resets both word80 sides as above, and the first frame after the
  reset may carry the resync and gap flags.

Requests that arrive while admission waits are held, one in the queue and
64 in the request FIFO. A request beyond those is dropped without an answer
and counted in ``REQUESTS_RECEIVED`` and ``REQUESTS_DROPPED``. One near that
count, or one that meets a full FIFO when the store may be starting, raises
``Unsupported``. A burst of requests offered as busy falls (a release record
of domain ``busy``) arrives back to back from the window in which the store
starts.

A data answer carries the incomplete-lane mask and gap flag of its own slots
however long it waited, because the slot information spans the same 8192
slots as the slot table and every request expires before that.

A board reset (``board_reset_n`` low) after power-up is predicted as two
power-ups, the second from the release, whose predictions are joined. Frames
that end within a microsecond of the reset and busy from the reset until 20 us
after the lanes have settled again are not compared, and a case keeps host
operations, requests and credits away from before the reset.

One loss of the system clock per case (a ``sys_clock`` off and on record)
is modelled, as the module ``clockloss`` describes. Frames, slot masks and
lane counters between the loss and the first slots after the return are not
predicted, and a hit or request near either edge of the loss raises
``Unsupported``.

More than one loss, a loss and a domain reset in one case, more than one
board reset, a board reset with a loss or a domain reset, more than one core80
reset, line errors on the request link,
a cleared request-accept bit, a new LANE_ENABLE value after loading, armed
ECC error injection, an ``EXPIRY`` beyond the 8192-slot span of the slot
tables, new network addresses and line flips that upset framing or the
running disparity are not modelled. A case that uses them raises
``Unsupported``, so its check fails rather than passing unchecked.
"""

from .stimulus import Stimulus, StimulusError, load_stimulus, parse_stimulus
from .model import Prediction, Settings, Unsupported, predict

__all__ = [
    "Stimulus",
    "StimulusError",
    "load_stimulus",
    "parse_stimulus",
    "Prediction",
    "Settings",
    "Unsupported",
    "predict",
]
