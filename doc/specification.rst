provins-daq specification
=========================

provins-daq is the image of a readout board built on an LFE5U-85F-8BG381. Up
to 24 front ends (26 after the growth step) send timestamped hits on their own
LVDS lanes. The board merges the hits in time order into a 2M x 36 NoBL SRAM,
where it keeps about 40 ms of them, sends per-region trigger primitives for
every complete slot at a fixed latency, and answers trigger requests with UDP
events over gigabit Ethernet. This document makes the agreed architecture
exact. Where a rule refines the architecture, the design review table gives
the case behind it. Ports, pins, host protocols and the register map are in
the interface specification.


Data path
---------

Each lane receiver decodes its link, checks every time against the lane's
watermark and against board time, keeps the hit count and ToT sum of its open
slot, and writes hits, markers and floor entries into its burst buffer. The
burst buffer is a 1024 x 36 dual-clock FIFO that carries the lane into core80.
When the lane closes a slot it sends a slot summary to the primitive path in
sys40.

The twelve lanes of each side feed a merge subtree, which writes its merged
stream into its own 8192-word FIFO. The root merges the two subtree FIFOs and
hands hits and end-of-slot items to the page writer. The page writer fills
256-word SRAM pages in stream order and records where each slot starts. The
page table holds the page links, the slot table, the pin table and the slot
information, and its reclaimer returns pages to the free pool in time order.
Requests from the request link are checked, pinned and queued, then handed to
four window extractors. An extractor searches the SRAM for the first hit of
the window, reads on to the end of the window and streams the event to the
event builder in datagram-sized pieces. The event builder sends each piece as
a UDP datagram against a host credit.

In sys40 the completion tracker collects the slot summaries. When every
enabled lane has closed a slot, eight primitive builders add up the summaries
of their regions and the frame for slot S leaves on pair ``S mod 4`` at the
latency D after the slot's last watermark symbol.

.. list-table:: Units
   :header-rows: 1
   :widths: 26 24 22 8

   * - Unit
     - Module
     - Clock
     - Count
   * - Lane receiver and burst buffer
     - ``lane_rx``
     - word80 of its side
     - 24
   * - Request receiver
     - ``request_rx``
     - word80 right
     - 1
   * - Summary collector
     - ``summary_collector``
     - word80 of its side
     - 2
   * - Board time
     - ``board_time``, ``core_time``
     - sys40, core80
     - 1
   * - Completion tracker
     - ``completion_tracker``
     - sys40
     - 1
   * - Primitive builder
     - ``primitive_builder``
     - sys40
     - 8
   * - Primitive transmitter
     - ``primitive_tx``
     - word80 of its side
     - 4
   * - Merge tree
     - ``merge_tree``
     - core80
     - 1
   * - Page writer
     - ``page_writer``
     - core80
     - 1
   * - SRAM controller
     - ``sram_ctrl``
     - core80, sram100
     - 1
   * - Page table and reclaimer
     - ``page_table``
     - core80
     - 1
   * - Request queue
     - ``request_queue``
     - core80
     - 1
   * - Window extractor
     - ``window_extractor``
     - core80
     - 4
   * - Event builder and network
     - ``net_top``
     - core80, tx125, rx125
     - 1
   * - Registers
     - ``registers``
     - core80
     - 1
   * - Configuration flash access
     - ``flash_spi``
     - core80
     - 1
   * - Housekeeping I2C master
     - ``i2c_master``
     - core80
     - 1
   * - Clocks and resets
     - ``clock_reset``
     - every domain
     - 1


Time
----

Board time counts 25 ns ticks of sys40 in 32 bits and wraps every 107.4 s. A
slot is 256 ticks (6.4 us), so the slot number is ``time[31:8]`` (24 bits) and
``start(S)`` is ``S * 256``. Every live time lies within 2^30 ticks of board
time. Times and slots are therefore compared by the sign of their modular
difference, never as unsigned numbers: ``time_before(a, b)`` is bit 31 of
``a - b``, and ``slot_before`` is bit 23 of the slot difference. In this
document "a is later than b" means ``time_before(b, a)``, and "no later than"
is its negation. Comparisons written with ``<`` or ``<=`` are modular in the
same way.

sys40 keeps a free-running tick counter that is never loaded, and board time
is that counter plus an offset register. Each word80 side and core80 receive
the free-running counter through a Gray-code synchronizer and the offset
through a handshake, so every domain has a copy of board time that lags by a
few cycles and never steps. The counter and the offset travel as a pair, so a
copy never combines a new offset with an old count. Lane receivers stamp slot
closures with the low 16 bits of their copy of the free-running counter, and
the primitive path schedules frames against the same counter, which keeps the
latency fixed.

Power-up and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Board time is not loaded from the first marker that arrives. The first lane to
align may be the one running 20 us late, and loading from it would push every
other lane's hits beyond the tolerance. Instead, the lanes report markers
(marker time and the free-running tick of arrival) while board time is not
set or a resynchronization is collecting, and accept no hits meanwhile. Board
time is loaded as follows.

1. When the first lane aligns, a collection window of 1000 ticks (25 us)
   opens. It is longer than the 20 us skew plus the 1 us marker period.
2. Markers from every aligned lane are collected. A lane's candidate counts
   only when a second marker of the same lane confirms it, that is, when the
   difference of the two markers equals the ticks elapsed between their
   arrivals within 2 ticks.
3. At the end of the window every confirmed candidate is aged by the ticks
   since it arrived, and board time is loaded with the most advanced one
   (the lane with the least delay). If no candidate was confirmed, a new
   window opens with the next marker.
4. The first open slot (``first_slot``) is the slot after the loaded time.
   Every lane's floor starts at ``start(first_slot)``, and the epoch count
   increments.

For example, lane 3 arrives 20 us late and aligns first, lane 7 arrives 2 us
late and aligns 6 us after it. Both are confirmed within the window, and board
time is loaded from lane 7, so lane 3 is simply 18 us behind, well inside the
cap. The same procedure gives the front-end time that a resynchronization
compares with board time after a clock loss (see Clock loss).

While a resynchronization collects, the lanes see board time as not set, just
as at power-up. They report markers, take no words and close no slots. Once the
outcome is decided, every lane starts again at the new ``first_slot``, the slot
after board time at the decision. A side lets its lanes start 32 word80 cycles
after the decision reaches it, so that a new epoch has restarted the merger
before the first entry of the epoch arrives there.

After a reset of one word80 side alone, board time has run on and its lanes
open at the slot that board time is in when the side lets them start. The side
tells the two cases apart by the slot that board time is in. While it is the
slot just before ``first_slot``, the lanes open at ``first_slot``. The test is
an equality of 24-bit slot numbers, so it holds however long the epoch has run. A
lane that comes back therefore closes none of the slots that passed while it
was in reset, and its first marker is held to the floor it opened at. For
example, a side reset 13 ms into an epoch that began at slot 0x100 lets its
lanes open at about slot 0x900, not at 0x100.

Watermarks and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane has a watermark W, the time below which it promises no more hits,
and a floor F, the start of its oldest open slot. A hit carries 13 coarse bits.
The lane extends them against W to ``T = W + ((c - W[12:0]) mod 8192)``. A hit
or marker is accepted only when ``W <= T <= board + tolerance`` (tolerance
defaults to 80 ticks, 2 us). Anything else is dropped and counted as a time
error. A hit that runs backwards extends to a time beyond the window and is
counted the same way. An accepted hit with ``T < F`` belongs to a slot that the
lane has already closed, and is dropped and counted as late. Otherwise the hit
is kept and W becomes T. A marker sets W to its time. Before its first
accepted marker a lane holds no W, and the lower bound is the epoch's first
floor, ``start(first_slot)``, not the moving F, because the dead rule keeps F
at board time and a lane lagging by more than a slot would then never start.
Every accepted time also lies at most 2^15 ticks behind board time, which
holds while TOLERANCE and CAP stay below 2^15.

The 13-bit extension needs W within 8192 ticks (205 us) of the hit. A lane
that lags further has not moved W for the dead timeout and is already dead.

Slot closure in the lane
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane closes its open slot O, in order, when one of these holds:

==========  ======================================================  =========
Reason      Condition                                               Flag
==========  ======================================================  =========
normal      ``W >= start(O+1)``                                     none
cap         board time ``>= start(O+1) + cap`` (cap 880 ticks)      late
dead        lane is dead and board time ``>= start(O+1)``           dead
==========  ======================================================  =========

On closing O the lane sends a slot summary (count, ToT sum, flags and the
closing tick) to the primitive path, and advances F to ``start(O+1)``. When F
moves by the cap or dead rule the lane also writes a floor entry into its burst
buffer, so the merger learns the closure at the same point of the stream as
the primitive path. Hits of a closed slot are dropped at the lane and counted
as late, so the hits counted in a primitive and the hits filed in the store are
the same set. The ToT sum saturates at 2^20 - 1. The count needs no
saturation, because a hit is counted in its own slot only while it lies no
later than board time plus the tolerance and at most 2^15 ticks behind board
time. A slot therefore takes hits for less than 256 + 2^16 + 2^15 = 98,560
ticks, at most one every five ticks, which is 19,712 hits, and the lane keeps
the count in 15 bits.

The closing tick is the free-running tick in which the lane decoded the symbol
that closed the slot. For a slot closed by the cap or dead rule it is the tick
in which the rule fired.

A lane is dead while it is not aligned, or when W has not moved for the dead
timeout (4000 ticks, 100 us). It leaves the dead state when it is aligned and a
marker has been accepted. A disabled lane (``LANE_ENABLE``) is treated as dead
by the lane and ignored by the tracker in every slot opened while it is
disabled, so its floor stays current and it can be enabled at any time. It
drops its hits and markers unchecked, so ``HITS``, ``MARKERS``, ``TIME_ERR``
and ``LATE_DROP`` stand still, while its symbol, frame and alignment errors are
counted.

Completion
~~~~~~~~~~

A slot is complete when every lane enabled for it has closed it. This is the
time slice of Triggerless Data Acquisition for Online Reconstruction in
High-Rate Experiments (section "Time-Slice Assembly Waits for the Slowest
Lane"), with the cap as the bound on the slowest lane. Because each lane
applies the cap and the dead rule itself, the completion tracker only collects
summaries. It keeps eight slots in flight (slot mod 8), each with the mask of
lanes heard, the late and dead masks, the latest closing tick, and its own
copies of ``LANE_ENABLE`` and the region map. Lanes of a side that is absent
(clock loss or a reset of that word80 side) count as dead.

A lane closes a slot no later than the cap after its end, and no earlier than
the tolerance before it, so a summary for slot S+8 can reach the tracker only
once every lane has closed S if ``CAP + TOLERANCE`` stays below eight slots
less the summaries' way from the lane to the tracker. The registers clip
``TOLERANCE`` to 1,792 ticks and ``CAP`` to 1,792 less ``TOLERANCE`` (seven
slots), and the eighth slot, 256 ticks (6.4 us), covers that way: the
collector's round of up to 13 lanes at two word80 cycles each, the FIFO
crossing, and up to 64 items ahead in the two collector FIFOs. With the
default cap and tolerance at most five slots are open at once.

When a side comes back from a reset of its own, the tracker notes the return
slot R, two slots after board time in the sys40 cycle in which it sees the
side present again. The side's lanes open at the slot board time is in when
they start, which is less than a microsecond later, so they close R and every
slot after it. Slots before R do not wait for them. Their lanes still count as
dead there, and their summaries of those slots are ignored and not counted as
dropped. The return ends when R completes. A slot that was open at the release
is therefore completed by the other lanes at their own last watermark, and its
frame keeps the latency band. A side that comes back while board time collects
markers, as after a clock loss or a sys40 reset, starts no return: its lanes
start only once board time has decided, and the decision restarts the tracker at
a new first slot. Until then its lanes are waited for as usual, so no slot
closes with them dead, and the first frame after a loss carries the flags of the
decision.

The tracker opens slot S+8 in the sys40 cycle after it completes slot S, and
opens the first eight slots in the eight sys40 cycles after board time is
loaded, after an epoch start and after a resynchronization is decided. Opening a slot copies ``LANE_ENABLE`` and the region map as they
stand in sys40 at that moment. The slot keeps the copies while it is in flight,
and they decide which lanes it waits for, which summaries it adds and the
region each lane's summary goes to. A slot opened with no lane enabled
completes at once, and its frame carries zero counts and masks at a time that
is free. A write to either register therefore
first applies to slot S+8, where S is the first slot that the tracker completes
after the value reaches sys40. Slots already open keep their copies, also for
summaries that arrive after the write, so a frame is never summed under two
maps and a change never holds the tracker. For example, with every lane on
time slot 0x1000 completes just after board time enters slot 0x1001. A map
that reaches sys40 later while board time is still in 0x1001 first applies to
slot 0x1009, and slots 0x1001 to 0x1008 keep the old map. With the default cap
and tolerance the first slot to use a new value lies 4 to 9 slots after the
one that board time is in when the value arrives, and usually 8.

The tracker takes every item its collectors offer and never waits for core80.
A summary of a lane that is disabled for its slot is dropped. A summary taken
before board time is loaded, one for a slot the tracker has already completed,
and one for a slot more than seven after the oldest slot in flight are dropped
and counted (``SUMMARIES_DROPPED``), unless the live ``LANE_ENABLE`` leaves the
lane out. This holds also for a lane that was disabled when that slot opened.
That exception keeps the dead summaries that a disabled lane sends after its
slots have completed out of the count. The clip of ``CAP``
keeps summaries beyond the slots in flight out of normal operation.

For each complete slot the tracker sends the slot information (slot number,
late mask, dead mask, gap and resync flags) to core80 in slot order. When the
crossing FIFO cannot take it, which happens only while core80 is in reset and
for a few cycles after, the information is dropped, and the frame leaves as
usual. The tracker counts such drops, but no register shows the count. A slot that core80 closes without information from the
tracker (during a clock loss, across a time gap, or around a reset of sys40 or
core80) gets every enabled lane in its dead mask and the gap flag. Information
for a slot that core80 already has, or for a slot before the first slot of the
store, is ignored.

core80 fills in that information itself, in slot order. During a loss it adds
each slot as board time leaves it. After a forward step it adds the slots up
to the one board time stepped into. When the tracker's next slot lies beyond
the next one that core80 expects, core80 first adds the slots in between. A
slot that the tracker completes in the last few cycles before a loss can
therefore carry either its own masks or the gap information. When a
resynchronization is decided the tracker moves straight on to the new first
slot, as it does at an epoch start, because the lanes send nothing for the
slots before it.


Slot merger
-----------

Two subtrees of two-way merge nodes merge twelve lanes each (thirteen after the
growth step). The left subtree takes the lower half of the lane numbers and
the right subtree the upper half (0 to 11 and 12 to 23, or 0 to 12 and 13 to 25
after the growth step). Every lane of a lower input then has a lower number
than every lane of the upper input, so ties can be settled by input. After the
growth step lane 12 sits on the right side of the die but feeds the left
subtree, and lane 24 sits on the left but feeds the right. Their burst buffers
carry them across.

Each subtree writes into its own 8192-word FIFO, and the root merges the two
FIFOs. The subtree FIFOs let a subtree drain its lanes ahead of the root, so
that lanes which stay busy after a burst share storage instead of overflowing
their own 1024 words.

Each leaf reads one burst buffer. It consumes marker and floor entries at once
and extends each hit against its own copy of W exactly as the lane did, since
it sees the same accepted hits and markers in the same order. The leaf's
effective watermark is ``max(W, F)``. A leaf drops and counts a hit whose slot
the merger has already closed (``LEAF_DROPS``). Because the lane already
filters these, the counter stays at zero in normal operation.

Whenever a burst buffer comes out of reset, its lane writes a marker entry
holding its current W before any hit. The leaf needs a full time to rebuild the
13-bit hit times, and a lane sending hits back to back sends no markers of its
own. Entries that the lane forms while its buffer is in reset, or before that
marker has gone in, are discarded at the lane. Their hits still count in the
slot summary and in ``HITS``, because it is the reset that empties the buffer.

The merged order is (coarse time, lane, arrival). A node passes the older of
its two heads, and on equal times the input with the lower lanes wins. When one
input is empty, the node passes the other head only if it is provably older.
The lower-lane input passes when ``T <= W`` of the empty side, the higher-lane
input when ``T < W``. A node's watermark is the minimum over its inputs of the
head time, or W where the input is empty, and it accounts for anything held
inside the node.

A subtree FIFO entry is a 36-bit SRAM word. Lane code 31 marks a time entry
whose bits 23:0 hold a slot number and whose bits 30:24 are zero. It is written
before the first hit of a new slot, so that the root can rebuild bits 31:12 of
the time. While its FIFO is empty the root uses the subtree's live watermark.

The root emits at most one item per core80 cycle:

========  ==================================  =========================
Item      ``ticks``                           ``word``
========  ==================================  =========================
hit       full coarse time of the hit         SRAM word
end       start of the slot after the closed  unused
========  ==================================  =========================

An end item for slot S is emitted when the root watermark reaches
``start(S+1)``, once for every slot, empty ones included.


Store
-----

Page writing
~~~~~~~~~~~~

The SRAM holds 8192 pages of 256 words, and a word's 21-bit address is
``{page[12:0], offset[7:0]}``. The page writer fills pages in stream order and
always holds its next page in advance, so the next write address lies in a page
it owns. Consecutive slots share pages, so no space is lost at slot boundaries.

The writer takes its two pages when the merger's epoch becomes valid, that is
once board time is set after a reset and a few cycles after a new epoch starts.
Until then it holds no page and asks for none, because a new epoch drops the
pages held. ``FREE_PAGES`` therefore reads 8192 while board time is not set and
8190 from then until the first page fills.

The slot table has one entry per slot, indexed by ``slot[12:0]``. On the first
item of an epoch the writer writes the entry of the first slot. On the end item
of slot S it writes the entry of S+1, which is the next write address. An empty
slot therefore points at the same address as the slot after it. The entry of
S+1 is also the end address of S, the first word that does not belong to S.
The writer then reports S closed, together with its write count at that point.

Because pages are always freed in the order they were taken, the free list and
the page chains form one ring. After reset the next table holds page ``p+1``
(mod 8192) for page p, and the links never change in normal operation. They
are still stored with SECDED and followed by the extractors and the reclaimer
like any page chain.

Readability and end addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot S is readable when the merger has closed it, the SRAM controller reports
every write up to its end address retired, and its slot information has
arrived. Slots become readable in order, and the page table publishes the
newest readable slot. A reader never goes past the end address of the last
slot it needs. It can therefore never see a word that is stale from an earlier
use of the page or still in the write FIFO.

Reclamation and the pin table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pin count per slot (indexed by ``slot[12:0]``) records how many admitted
requests still need the slot. The reclaimer tests slots in time order, starting
at the reclaim pointer, and stops at the first slot that fails. Slot S is freed
when all of these hold:

* the merger has closed S,
* S is older than the retention horizon, that is ``start(S+1)`` is no later
  than board time minus ``RETENTION`` (default and maximum 1,600,000 ticks,
  40 ms),
* its pin count is zero.

Freeing S returns every page that lies wholly before the first page of slot
S+1, and moves the reclaim pointer to S+1. The reclaimer never passes the last
slot the merger has closed, so it can never free the page the writer owns.

While the free pool is below ``POOL_LOW_MARK`` (512 pages) the reclaimer skips
the horizon test but still stops at a pinned slot, and counts every slot freed
that way (``EARLY_FREES``). The page writer never overwrites a slot-table entry
whose slot has not been freed. Each entry carries ``slot[17:13]`` as epoch
bits, so an entry left from a slot 8192 slots earlier is seen as stale.

Admission and reclamation read and write the pin table in one pipeline, and
the pin-pipeline model (``models/pin_pipeline.m``) checks this pipeline cycle
by cycle. The rule for a request whose first slot is at the reclaim pointer is
given under Admission.

ECC
~~~

The next table, the slot table and the pin table are stored with extended
Hamming SECDED (layout in Formats). Every read is decoded.

* A single-bit error is corrected on read, counted (``ECC_CORRECTED``) and the
  corrected word is written back.
* A background scrubber walks the three tables in idle read cycles, so that a
  single error is corrected before a second one joins it.
* An uncorrectable next entry falls back to ``p+1``, which is what the ring
  holds, and is counted.
* An uncorrectable slot-table entry makes its slot unreadable. A request that
  covers it is answered with the ECC-error flag and no hits from that slot.
  Because the entry of S is also the end address of S-1, slot S-1 is
  unreadable as well. The slot still takes its place in the order of
  readability, so later slots are not held up. The reclaimer frees nothing at
  such a slot, and its pages are returned with the next slot whose entry
  decodes.
* An uncorrectable pin entry is treated as pinned until the slot is older than
  the expiry setting. Admissions and releases leave it as it is. The slot is
  then freed, counted, and the entry is written back as zero.

Every uncorrectable error is counted in ``ECC_UNCORRECTABLE``. The slot
information table holds only flags for the event header and carries no ECC.
``ECC_INJECT`` places a single or double error in the next write of a chosen
table, so each rule can be tested.


Requests
--------

Admission
~~~~~~~~~

A request carries an event number, a window start and a length in ticks. Its
window is ``[start, start + length)``, its first slot is ``slot(start)`` and
its last slot is ``slot(start + length - 1)``, so a window covers one or two
slots. Admission answers each request in one of three ways. ``CONTROL`` bit 0
clear and board time not yet set are tested first and answer every request as
expired, an invalid one too. The refusal time after an epoch change keeps the
order of the table.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Answer
     - Condition, tested in this order
     - Counter
   * - expired
     - ``CONTROL`` bit 0 clear, or board time not yet set
     - ``REQUESTS_EXPIRED``
   * - invalid
     - length is 0 or above 256, or the window end ``start + length`` is
       later than board time plus the tolerance
     - ``REQUESTS_INVALID``
   * - expired
     - the refusal time after an epoch change, or the first slot is
       behind the reclaim pointer
     - ``REQUESTS_EXPIRED``
   * - admitted
     - otherwise. The pin count of the window's first slot is incremented
     - ``REQUESTS_ADMITTED``

The reclaim pointer names the oldest slot that has not been freed, so a
request whose first slot is at the pointer is admitted. Admission and the
reclaimer's test of that slot pass the pin pipeline one after the other. If the
test comes first and frees the slot, the pointer moves on and the request is
answered as expired. Otherwise the slot is pinned and the reclaimer stops at
it. At the start of a store epoch the pointer stands at the epoch's first slot,
so a request for that slot is served like any other.

Admission waits until the store has started, that is until the page writer has
written the slot-table entry of the epoch's first slot, which loads the reclaim
pointer. The writer does so with the epoch's first hit or slot end, a few
cycles after the tables are cleared when one is already waiting. Busy is
asserted until then (section Events, credits and busy). A request that
arrives earlier waits in the request FIFO in front of the queue and is then
answered by the rules above.

Only the first slot of a window is pinned. The reclaimer frees in time order
and stops at the first pinned slot, so the window's later slot is held as
well. Invalid and expired requests pin nothing. A window start with a flipped high
bit therefore lands either in the future, where it is invalid, or behind the
reclaim pointer, where it is expired, and never pins the alias entry of the
8192-entry pin table.

Queue and expiry
~~~~~~~~~~~~~~~~

Every received request enters a 2048-entry queue in block RAM, in arrival
order, with its answer. A request that finds the queue full is dropped without
an answer and counted (``REQUESTS_DROPPED``). The queue is answered in order.
An expired or invalid request is answered, when it reaches the head, by a
header-only datagram with the matching flag. An admitted request leaves the
head for a free extractor once its last slot is readable, so up to four are
served at once and their datagrams can interleave.

A scanner walks the queue continuously. A request whose window start is older
than board time minus ``EXPIRY`` (1,800,000 ticks, 45 ms) is marked expired and
its pins are released. A request that has already reached an extractor is
aborted instead (see Extraction). The expiry is shorter than the 52.4 ms that
the slot table and the slot information span, so no pinned slot ever outlives
its entry in either.

Below ``POOL_CRITICAL_MARK`` (128 pages) the scanner also expires early every
request whose first slot is the slot the reclaimer is blocked on, and aborts an
extractor that holds such a request. Early expiries are counted both in
``REQUESTS_EXPIRED`` and in ``EARLY_EXPIRIES``, and an expiry counts as early
only while the request is not yet older than ``EXPIRY``. An aborted request
is counted in neither. The scanner compares each entry
with the reclaimer's current blocked slot, so one pass can release several
slots when the queue is roughly in time order.

Extraction
~~~~~~~~~~

An extractor first reads the slot information of each covered slot (start and
end address, incomplete mask, gap and ECC flags). It walks the first slot's
page chain into a local page list, then finds the first hit with coarse time
``>= start`` by binary search over the words of the first slot, at most 13
probes. It then reads on through the chain up to the first hit with time
``>= start + length`` or the end address of the window's last slot, whichever
comes first, and never past that end address. At each page's last word it
follows the next link. Past the words that its search has placed inside the
window, an extractor keeps only the unused part of its 14 spare reads in
flight, so it reads at least one word per SRAM round trip, about 5 M words a
second.

The time of an SRAM word is ``{slot[23:4], word.coarse[11:0]}`` for the slot
being read. ``coarse[11:8]`` repeats ``slot[3:0]``. When a two-slot window
crosses the end address of the first slot, the extractor switches to the
second slot's number.

Each hit is repacked as an event word and streamed through the extractor's own
1536-word fragment buffer in datagrams of at most 363 event words after the
5-word header. A datagram is offered to the event builder only when it is
complete in the buffer, so an event of any size finishes. Overlapping windows
are read independently, and each gets all of its hits.

When the extractor has finished a data request it reports done with the first
and last slot, and the queue releases the pins. An abort makes the extractor
stop reading at once. It issues no further read but takes the SRAM words and
the next-link reply already in flight, so that its next request starts with
nothing outstanding. The datagram being filled becomes the last one of the
event and carries the aborted flag, and the extractor reports done, which
releases the pins. It never waits for a credit before reporting done, so an
abort works while the host is stalled. An extractor that the abort finds
waiting for buffer room reports done at once and writes its last datagram
once the room is there. Datagrams already complete in the
buffer leave when credits allow.


Events, credits and busy
------------------------

The event builder takes complete datagrams from the four extractors in turn,
fills in the 16-bit datagram sequence number, and sends each one from the
event port to the event destination. A datagram leaves only against a host
credit, and each one spends exactly one. The event destination and the credit
counter are set by the host's credit datagrams (see the interface
specification, section Host protocols).

When credits run out, complete datagrams wait in the fragment buffers, the
extractors stall, and the queue fills. Busy is asserted when either of these
holds:

* the queue holds ``BUSY_QUEUE_LEVEL`` (1024) requests or more,
* the free pool is below ``POOL_BUSY_MARK`` (256 pages).

Busy has its own pool mark well below the reclaimer's low mark (512). Under the
permitted long-run burst load the pool sits at the low mark, where early
reclamation holds it, and busy must not throttle the trigger there. It is
asserted only when early reclamation cannot hold the pool. Busy is also
asserted while core80 is in reset, until board time is first set, and while
admission waits for the store to start after a reset or a new epoch (section
Admission). It is driven from core80, so it holds during a loss of the
system clock.


Primitives
----------

Each lane's slot summary crosses into sys40 through its side's summary
collector. Eight primitive builders, one per region, add the summaries of
their lanes. The region map is a register. By default lane L belongs to region
``L / 3`` for lanes 0 to 23, lane 24 to region 3 and lane 25 to region 7, so
after the growth step regions 3 and 7 have four lanes. Region counts are 16
bits and region ToT sums 20 bits, both saturating, and a saturation sets the
frame's count-saturated flag.

When the tracker completes slot S, every builder's sums for S are final. Slot S
goes out on pair ``S mod 4``. Each summary is added under the slot's own copy
of the region map (section Completion), which the tracker looks up as it takes
the summary.

Latency
~~~~~~~

The latency D runs from the last watermark symbol of S at its input pin to the
first symbol of the frame for S at its output pin. It is set by ``LATENCY``
(default 100 ticks, 2.5 us). Values above 116 ticks (2.9 us) are clipped to
116, and values below 50 ticks are raised to 50.

The tracker takes the latest closing stamp over the lanes of S. The frame is
scheduled at the instant R before the sys40 edge that starts tick
``stamp + D``, and its K27.7 starts on the first symbol boundary at the output
pin at or after that instant. The transmitter counts time in quarter ticks
(6.25 ns) and knows the quarter at which each of its symbols reaches the pin,
which is what lets it hit that boundary. R depends on the phase in which the
word80 divider of the pair's side started against sys40. It is 6.25 ns when
word80 rises with sys40 (divider phase 0) and 12.5 ns when word80 rises one
edge160 cycle earlier (phase 1). The same phase moves the lane stamps of a
side by 6.25 ns the other way, so it cancels when the last lane and the pair
sit on one side.

.. list-table:: Latency parts, measured in simulation, ns
   :header-rows: 1
   :widths: 52 16 16

   * - Part
     - Phase 0
     - Phase 1
   * - sys40 edge of the stamp after the start of the closing symbol at the
       lane pin
     - 8.0 to 32.75
     - 14.25 to 39.0
   * - frame start after the sys40 edge of tick ``stamp + D``
     - -6.25 to 18.75
     - -12.5 to 12.5

The pin-to-pin latency lies in ``[D, D + 56.25 ns)``, a tick for the stamp
resolution and a symbol for the start grid, whenever the sides of the last
lane and of the pair are in the same phase. The measured parts give D + 1.75
to D + 51.5 ns. The start grid costs only 25 ns of the band because the
scheduled instant and the symbol boundaries of a side lie on one 6.25 ns
grid. This replaces the bound of one system cycle in provins-daq architecture
(section Primitives), which the 31.25 ns symbol grid cannot meet.

Both word80 sequencers restart their dividers in the same core80 cycle at
power-up, and after a loss of the system clock once both sides have drained.
A reset of one word80 side alone restarts only its own divider, so the two
sides can then be in different phases, and the hardware can also split them
when the two edge-clock restarts fall on either side of an edge160 edge. No
logic can read the phase. A frame whose last lane sits on the other side then
moves by 6.25 ns. It leaves D + 8.0 to D + 57.75 ns after the watermark when
the lane's side is in phase 1, and D - 4.5 to D + 45.25 ns when the pair's
side is.

The customer's limit is 3 us from the last watermark to the frame. At 116
ticks the latest frame leaves by 2900 + 57.75 = 2957.75 ns even with the sides
in different phases, which leaves about 42 ns for pad and buffer delays that
the simulation does not model. The 3.0 us maximum for D in provins-daq
architecture (section Primitives) is the internal figure and gives way.

The floor comes from the slowest ordinary cases. The tracker takes one summary
per sys40 cycle, so when every lane closes a slot in the same cycle it closes
the slot about 32 ticks after the stamps, and when four slots close together
the forwarder sends the fourth frame 21 cycles after the first. In the unit
testbench the fourth of four slots left on time down to 45 ticks, and the slot
that every lane closes at once down to 42 ticks. Two more lanes add two cycles
to the latter, so the floor of 50 leaves at least 5 ticks in both cases.

Frame spacing
~~~~~~~~~~~~~

A frame is 52 symbols, 1.625 us. Slots S and S+4 share a pair. With the
default settings S closes no later than ``end(S) + 880`` ticks (the cap), and
S+4 closes no earlier than ``end(S+4) - 80`` ticks, because a watermark can
lead board time by the tolerance. The two frames are therefore at least
1024 - 960 = 64 ticks (1.6 us) apart, 25 ns less than a frame. This can only
happen when a lane that was more than 22 us late for S leads board time by the
full tolerance four slots later. The later frame then starts right after the
earlier frame's K29.7, at most two symbols late, carries the delayed flag and
is counted (``PRIMITIVES_DELAYED``). A frame that is ready only after its
scheduled instant is handled the same way. Outside a reset, frames are never
dropped or truncated.

With the default cap at most four slots can close together, because the cap is
shorter than four slots, and each of them goes out on its own pair. A cap
raised towards its clip lets a lane that catches up close up to all eight
slots in flight at once. S and S+4 then complete together, and the frame of
S+4 leaves delayed right after that of S. Slot S+8 completes at least
2048 - 1792 = 256 ticks after S, when both earlier frames of the pair have
left.


Formats
-------

All multi-byte fields on links and in datagrams are sent most significant byte
first.

Link words
~~~~~~~~~~

Each front-end lane runs 8b/10b at 320 Mb/s (32 Msymbol/s), synchronous to the
system clock. It is sampled by an IDDRX2F on the 160 MHz edge clock of its
side, 4 bits per word80 cycle, after a DELAYF that centres the bit.

=========  =======================================  =====================
Word       Symbols                                  Content
=========  =======================================  =====================
Idle       K28.5                                    comma, resets framing
Marker     K28.1, then 4 data symbols               time, 32 bits
Hit        4 data symbols                           hit, 32 bits
=========  =======================================  =====================

Data symbols group into fours after any control symbol. A hit word is
``{channel[5:0], tot[7:0], fine[4:0], coarse[12:0]}``. A front end sends a
marker at least every 1 us when it has no hit to send (assumed figure), and
sends hits in non-decreasing coarse time. A full link carries 8 Mhit/s, because
a hit is four data symbols.

The request link uses the same line code. A request is K27.7 followed by 10
data symbols: event number (32), window start (32) and length in ticks (16). A
length of 0 or above 256 is invalid.

Burst-buffer entry
~~~~~~~~~~~~~~~~~~

A lane writes 36-bit entries into its 1024-word dual-clock burst buffer:

=======  ========  =================================================
Bits     Field     Meaning
=======  ========  =================================================
35:34    kind      0 hit, 1 marker, 2 floor
33       late      floor moved by the cap
32       dead      floor moved while dead
31:0     payload   hit word, marker time, or new floor (a slot start)
=======  ========  =================================================

SRAM word and event word
~~~~~~~~~~~~~~~~~~~~~~~~

SRAM word (36 bits): ``{lane[4:0], channel[5:0], tot[7:0], fine[4:0],
coarse[11:0]}``. The slot table supplies ``time[31:12]``. Lane code 31 is
reserved for the subtree FIFO's time entry.

Event word (32 bits): ``{lane[4:0], channel[5:0], tot[7:0], offset[7:0],
fine[4:0]}``, where offset is the coarse time minus the window start (0 to
255).

Table entries
~~~~~~~~~~~~~

Page-table entries are stored with extended Hamming SECDED as
``{overall parity, check bits, data}``. Data bit i sits at the (i+1)-th
Hamming position that is not a power of two. Check bit b is the XOR of the data
bits whose position has bit b set, and the overall parity is the XOR of every
other stored bit.

===========  =======  ======================================  ======
Table        Entries  Data                                    Stored
===========  =======  ======================================  ======
next page    8192     next page (13)                          19
slot table   8192     epoch = slot[17:13] (5), address (21)   32
pin table    8192     pin count (12)                          18
slot info    8192     valid, epoch = slot[17:13] (5),         33
                      mask (26), gap
===========  =======  ======================================  ======

The slot information mask is the OR of the late and dead masks of the slot,
lane L in bit L. The information table is indexed by ``slot[12:0]`` and carries
``slot[17:13]`` as its epoch, exactly like the slot table, so it spans the same
52.4 ms. Every slot that a pending request can still read therefore has its own
information, however long the host withholds credits. A read whose entry is
not valid or holds another epoch gives the ECC-error flag for that slot. That
happens only when the information of a slot 8192 later has replaced the entry,
which needs a pin older than the span (an ``EXPIRY`` above 52.4 ms). The
resync flag is not stored.

The information arrives as a valid and ready stream. While the page table
clears its tables after a reset it holds the stream back, and the tracker's
crossing FIFO of 32 entries keeps the slots waiting. The tracker sends its
slots in order, so when the information of a later slot arrives first, that of
the earlier ones was lost to a reset. core80 fills in every slot that the
tracker skips (see Completion), so this is left to the slots around a reset of
core80, when the filling starts again too. Those slots still become readable,
and a read of one sees every lane in its mask and the gap flag.

The slot, pin and information tables are built as banks of 1024 entries, and
a reset or a new epoch clears every bank at once in 1024 core80 cycles
(12.8 us). The next table always holds p+1 for page p, which no reset
changes, so only its first initialisation after configuration walks all 8192
entries (102.4 us). Allocation and readability wait for the clearing, and
admission waits for the store to start after it (see Admission).

Event datagram
~~~~~~~~~~~~~~

The UDP payload is at most 1472 bytes: five header words, then up to 363 event
words.

=====  =================================================================
Word   Content
=====  =================================================================
0      type 0xE1 (31:24), fragment index (23:16), flags (15:8), 0 (7:0)
1      event number
2      window start
3      window length of the request in ticks (31:16), datagram sequence
       number (15:0)
4      incomplete-lane mask: OR of late and dead masks of covered slots
=====  =================================================================

Flags: bit 15 last fragment, 14 expired, 13 invalid, 12 aborted, 11
incomplete, 10 ECC error, 9 gap. Bit 8 is zero. The gap flag is set when a
covered slot was closed without tracker information, or is the first slot
after a resynchronization, whose frame carries the gap flag. Fragment indices count from 0
within an event, and the last datagram of an event carries the last flag. The
incomplete, ECC-error and gap flags and word 4 are known before the first hit
is read, so every datagram of the event carries them. The aborted flag is set
on the last datagram only. A header-only answer (expired, invalid, or a data
request with no hit) is one datagram with fragment index 0 and the last flag.
The extractor leaves the sequence number at 0 and the event builder fills it in.

Primitive frame
~~~~~~~~~~~~~~~

A frame is 52 symbols on pair ``S mod 4``: K27.7, 48 data bytes, the CRC-16
in 2 data bytes, then K29.7. Idle is K28.5.

=======  ==========================================================
Bytes    Content
=======  ==========================================================
0-2      slot number, 24 bits
3-38     region records, 288 bits
39-42    late mask, lane L in bit L
43-46    dead mask, lane L in bit L
47       flags: bit 0 resync, 1 gap, 2 count saturated, 3 epoch
         start, 4 delayed, 7:5 zero
48-49    CRC-16
=======  ==========================================================

The region records are the concatenation ``{count_0[15:0], tot_0[19:0],
count_1, tot_1, ..., count_7, tot_7}``, sent from its most significant bit, so
region 0's count begins at byte 3. The CRC-16 uses polynomial 0x1021, initial
value 0xFFFF, no reflection and no final XOR, over bytes 0 to 47. Its check
value over the ASCII string ``123456789`` is 0x29B1.

The flags mean:

* resync: the first frame after a resynchronization, a clock loss or a reset
  of sys40,
* gap: slots between the previous frame and this one were closed without a
  frame,
* count saturated: a region count or ToT sum saturated,
* epoch start: the first frame of an epoch, including the first after
  power-up,
* delayed: the frame started after its scheduled instant (see Frame spacing).


Sizes and margins
-----------------

Rates
~~~~~

A full link carries 8 Mhit/s. In a burst all 24 lanes deliver 192 Mhit/s for
100 us. With a 40 Mhit/s background and a burst every 1.1 ms (bursts at least
1 ms apart), the long-run load is ``40 + 152 x 100 / 1100 = 53.8`` Mhit/s.

A slot can receive hits until 22 us after its end, so one lane can put
``8 Mhit/s x (6.4 + 22) us = 227`` hits into a slot, 5,453 on 24 lanes and
5,907 on 26. That needs ``ceil(log2(5907)) = 13`` probes, and a slot spans at
most 25 pages. A region of four lanes collects at most 909 hits in a slot,
and ``909 x 255 = 231,795`` fits the 20-bit ToT sum with room to spare. A
window of the full 256 ticks can collect hits that arrive from 2 us before its
start until 22 us after the end of its last slot, at most 294 per lane, or
7,650 on 26 lanes. That is 22 datagrams, well inside the 256 fragment indices.

These figures hold for the default cap. A raised cap lets a slot take hits for
longer, and with every lane at full link rate for the whole time a slot then
outgrows the 32 pages (8,192 words) that the extractor's page list and its 13
probes cover once the cap passes 1,319 ticks (33 us) on 26 lanes or 1,450
ticks on 24. A window whose first slot spans more than 32 pages is answered
with the ECC-error flag and no hits.

Burst buffer and subtree FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We size the buffers with the rule of Triggerless Data Acquisition for Online
Reconstruction in High-Rate Experiments (section "Sizing Rule"), depth at
least the peak accepted rate times the skew window plus margin. During a
burst the SRAM controller gives writes priority, so the store takes about
70 M words/s and the backlog grows by ``(192 - 70) x 100 us = 12,200`` hits,
6,100 per side.

Each subtree receives 96 Mhit/s and passes at most 80 M items/s into its FIFO,
so its own lanes fall behind by ``16 M/s x 100 us = 1,600`` words, 133 per lane.
A lane that leads a lane lagging by the 20 us skew holds 160 words more, so a
lane buffer peaks near 300 of its 1024 words. The subtree FIFO holds the rest
of its side's backlog, at most 6,100 of 8,192 words. If the whole other side
lagged by 20 us the FIFO would need 1,920 more, and the side's storage
(``8,192 + 12 x 1,024 = 20,480`` words) still holds more than twice that.

Without the subtree FIFOs, a lane that stays busy after a burst holds every
hit it sent after the store's time front. Take lane 0 at a steady 8 Mhit/s, the
other lanes sharing 32 Mhit/s, and a 100 us burst on every lane starting at 0.
Even if the store drained at the root's full 80 M items/s, it would reach the
end of the burst only at ``19,200 / 80 = 240`` us, when lane 0 holds
``140 us x 8 Mhit/s = 1,120`` words against its 1,024. At the SRAM's 70 M/s it
is worse, about 1,390 words at 274 us. With the FIFOs, the left subtree keeps
lane 0's buffer below about 300 words.

SRAM access budget
~~~~~~~~~~~~~~~~~~

The controller's budget is 70 M accesses a second (100 MHz at 70 %
efficiency). The customer's figure for the sustained load is 48 M accesses a
second, 40 M writes plus 100 kHz x 80 window hits. We keep it as the stated
figure and record that the search adds up to 13 probes and one read past the
window per request, 1.4 M more, so the sustained load is 49.4 M.

Under the long-run burst load the store needs ``53.8 + 9.4 = 63.2`` M accesses
a second, so the controller must reach at least 63.2 % efficiency over the
long run and 70 % is the planned figure. After a burst the spare
``70 - 49.4 = 20.6`` M/s clears the 12,200-hit backlog in 592 us, inside the
1 ms gap. Efficiency is measured as ``SRAM_BUSY_CYCLES / SRAM_CYCLES``.

Pool and slot-table coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - pool size
     - 8,192 pages x 256 = 2,097,152 words
   * - 40 ms at 40 Mhit/s
     - 1,600,000 hits, 6,250 pages, leaving 1,942 (12.4 ms)
   * - pool at 40 Mhit/s
     - 52.4 ms
   * - pool at the long-run burst load of 53.8 Mhit/s
     - 2,097,152 / 53.8 M = 38.9 ms
   * - retention reached there, 512 pages kept free
     - 7,680 x 256 / 53.8 M = 36.5 ms
   * - slot table, slot information and pin table span
     - 8,192 slots x 6.4 us = 52.4 ms
   * - span beyond the 45 ms expiry
     - 7.4 ms
   * - epoch bits
     - 32 laps of the slot table, 1.68 s

The customer's 40 ms holds at the sustained 40 Mhit/s. Under the long-run
burst load the pool itself holds only 38.9 ms, and with the low mark kept free
the reclaimer reaches about 36.5 ms. We record this shortfall against the
40 ms figure. The slot table is not the limit, because it spans 52.4 ms.

Request queue, expiry and busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request frame is 11 symbols (343.75 ns), so the request link peaks at
2.9 M requests a second and fills an empty queue in 704 us. At 100 kHz the 1024
entries above the busy level last 10.24 ms. The trigger processor is assumed to
stop sending requests within 10 us of busy (assumed figure), which is 29
requests at the link's peak rate. If instead it keeps delivering the requests
of triggers taken before busy, up to 20 ms x 100 kHz = 2,000 can arrive, and
those beyond the 1024 free entries are dropped and counted.

Requests reach the queue through a 64-entry FIFO from word80 right. The queue
takes one request at a time into admission, and admission waits for the store
to start. That wait ends once the tables are cleared and the page writer has
the epoch's first hit or the close of its first slot, which follows the
lanes' close of that slot. With aligned lanes that is about 110 us after
power-up and 20 us after a core80 reset or a new epoch, and skewed lanes add
their lag. At the link's peak rate 316 requests could arrive in 108.8 us,
which is why busy covers the wait. The FIFO then has to hold only what the
trigger processor sends within 10 us of busy, 29 requests, and it keeps 35
entries to spare. A request that finds the FIFO full is dropped and counted
like one that finds the queue full.

The expiry of 45 ms covers the 20 ms request latency with 25 ms for the host to
catch up. With the host stalled at the long-run burst load the pool would run
out 45 - 38.9 = 6.1 ms before the oldest pinned request expires, which is what
the critical mark prevents. The busy mark of 256 pages lasts 1.2 ms at the
long-run load, and the critical mark of 128 pages 0.47 ms at the store's
70 M words/s.

The scanner visits one entry per core80 cycle, so a pass over a full queue
takes 25.6 us, in which the long-run load fills four slots. When the queue is
far from time order a pass may release only one or two blocked slots, and
early expiry then falls behind. This rate is measured rather than derived.

Uplink and primitives
~~~~~~~~~~~~~~~~~~~~~

An event of 80 hits is a 340-byte UDP payload and occupies 406 bytes on the
wire with the UDP, IPv4 and Ethernet headers, FCS, preamble and gap. At
100 kHz that is 325 Mb/s, the customer's "about 330 Mb/s", a third of the
link.

A primitive frame is 52 symbols, 1.625 us at 32 Msymbol/s. The spacing of
frames on one pair is derived in Frame spacing.

Block RAM and logic
~~~~~~~~~~~~~~~~~~~

The LFE5U-85F has 83,640 LUTs and 208 block RAMs of 18 Kbit. A block is
8K x 2 or 2K x 9 with two ports, or 512 x 36 with one write and one read
port.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Memory
     - Shape
     - Blocks, 24 lanes
     - Blocks, 26 lanes
   * - burst buffers
     - 1024 x 36 each
     - 48
     - 52
   * - subtree FIFOs
     - 8192 x 36, two
     - 32
     - 32
   * - next, slot, pin tables
     - 8192 x 19, 32, 18
     - 35
     - 35
   * - slot information table
     - 8192 x 33
     - 16
     - 16
   * - request queue
     - 2048 x 82
     - 10
     - 10
   * - fragment buffers
     - 1536 x 32, four
     - 12
     - 12
   * - SRAM controller FIFOs
     - estimate
     - 4
     - 4
   * - merger and page writer besides the FIFOs
     - estimate
     - 8
     - 8
   * - primitive path
     - estimate
     - 16
     - 16
   * - event builder, UDP, MAC
     - estimate
     - 24
     - 24
   * - registers and monitors
     - estimate
     - 4
     - 4
   * - total
     -
     - 209
     - 213

The customer's unit table gives 148 blocks. The subtree FIFOs, the request
queue, the slot information table and the table ECC were added since, so the
estimates come to one block more than the device's 208 at 24 lanes and five
more at 26. The built design uses far fewer: synthesis of the whole design maps
163 blocks at 24 lanes, one of them the flash window, because the network stack
holds no large memory and the primitive path none. The growth step adds four
burst-buffer blocks, so about 167 at 26 lanes.

The logic estimate is the customer's, about 49,400 LUTs (59 % of 83,640) with
24 lanes and 50,700 with 26. The design is neither padded nor cut to match it.


Clocks and resets
-----------------

The clocks, their PLLs and relations, every clock-domain crossing with its
synchronizer and bound, and every reset with its release order and the effect
of resetting one domain alone are given in provins-daq clock and reset plan.
This section keeps the behaviour of the board when the system clock is lost and
when the front ends restart their time.

Clock loss
~~~~~~~~~~

A monitor in core80 declares the system clock lost when it sees no toggle of
sys40 in 8 core80 cycles or when PLL_SYS loses lock. Board time then runs on
in core80 from the crystal, at one tick per two core80 cycles. The lane logic
is held in reset, writes into the burst buffers stop, and each buffer keeps its
write pointer. The merge leaves drain what the buffers hold, then treat their
lanes as absent, so that an absent empty leaf never holds the merge back beyond
board time. Open slots close as they stand, and core80 gives each slot it
closes during the loss a dead mask of every enabled lane and the gap flag.
Pending requests are still served, registers stay reachable, and busy holds.
The request link runs on the right side's word80 clock, so a request that
arrives during the loss, or before that link has aligned again, is lost
without an answer or a count.

Only after every buffer of a side is drained are both sides of its buffers
reset together, and only then is the side's word80 domain released, once
PLL_SYS has locked again. The same drain-then-reset order applies when one
word80 side is reset alone. Resetting the buffers before draining would lose
their hits, and leaving the read side open across a realignment would file
stale words as ghosts.

When PLL_SYS locks again, sys40 leaves reset and its offset is set so that
board time continues from the core80 copy. The lanes align, and the
power-up procedure gives the front-end time. Within an epoch board time never
steps back. In the testbench the links align about 50 us after the word80
sides leave reset, and the decision follows 25 us later, so a loss of 20 us
costs about 95 us without hits. A side leaves reset a few microseconds after
the clock returns, or once its buffers are drained if that is later, which
after a burst at the full link rate can take tens of microseconds.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Front-end time against board time
     - Outcome
   * - within the tolerance, either way
     - Board time continues. Primitives resume with the resync and gap
       flags, because the slots open at the loss got no frame.
   * - ahead by more than the tolerance, up to ``EXPIRY``
     - Board time steps forward. The slots in between are closed empty
       with the gap flag, one every two core80 cycles, because the page
       table takes a slot-table write at most every second cycle.
       Primitives resume with the resync and gap flags.
   * - behind by more than the tolerance, or ahead by more than ``EXPIRY``
     - A new epoch starts.

On a forward step core80 starts the trees of the merge subtrees again at the
new first slot, because they order times over their low 20 bits, which is
exact only within 2^19 ticks (13.1 ms). No hit of the old time is left in the
trees then, because the leaves drained their buffers before the sides were
released and the lanes took no words while the markers were collected. The
subtree FIFOs, the links and the root's receive buffers keep their words,
which after a burst can be thousands and take over 100 us to drain. Their
time entries carry full slot numbers, so the root passes them ahead of the
new time, and once they are gone it closes every slot up to the new first one
with an end item.

A forward step beyond ``EXPIRY`` leaves no pending request to serve. Closing
that many empty slots, one every two cycles, would also keep the writer from
the lanes' hits for too long (a step of 10 s is 1.56 M slots, 39 ms), so it
starts an epoch as well.

Epochs
~~~~~~

A new epoch means that the front ends have restarted their time. Requests
still queued are answered as expired and requests in extractors are aborted.
The whole store is freed, board time is loaded from the front-end time, and
the epoch count increments. Requests are then refused (answered as expired)
for ``REFUSE_TIME`` (800,000 ticks, 20 ms), the longest request latency, so a
late request from the old epoch can never read new data. The admission order
still holds during the refusal, so a window that ends beyond board time plus
the tolerance, which every window of the old epoch does after a backward
step, is answered as invalid. The first primitive frame of the epoch carries
the epoch-start flag, besides the resync and gap flags of a return.

In core80 the epoch change restarts the merge tree, the merger's output FIFO
and the page writer at the epoch's first slot while the page table clears
itself. The page writer drops the pages it holds but keeps its
write count, because readability compares that count with the SRAM
controller's retired count, which runs on. Writes of the old epoch still in
the SRAM controller's FIFO retire before any write of the new one. The epoch
count (``EPOCH``) is kept in core80, because sys40 counts from zero again
after a loss.


Unit interfaces
---------------

All streams use valid and ready, and hold their data while valid is high and
ready is low, unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Port groups
   * - ``lane_rx``, word80 of its side
     - * pad input, edge and word clocks
       * board-time copy and configuration (``lane_cfg_t``)
       * burst-buffer write (``wr_en``, 36-bit entry, ``full``). A full
         buffer drops the entry and counts an overflow
       * slot summary (``slot_summary_t``, valid and ready)
       * sync marker report (valid, marker time, free-running tick of
         arrival) while board time is not set or a resynchronization
         collects
       * pre-count port to the side's counter store (index, take and clear
         in, the 8-bit pre-count or state byte out one cycle later) and state
         bits
   * - ``lane_stat_bridge``, core80 and word80 of its side
     - * counter read (valid, lane, index, 2-bit tag) and clear from the
         register block, answer (valid, 32-bit value, the read's tag)
       * index, one take per lane and clear to the side's lanes, and their
         pre-counts back
   * - ``merge_tree``, core80
     - * per lane a burst-buffer read port (valid, 36-bit entry, ready) and
         an absent flag for clock-loss draining
       * output items (valid, ready, ``is_end``, ``ticks``, ``word``)
       * last closed slot, per-lane leaf drop counters, highest subtree FIFO
         level
       * status chain in and out
   * - ``page_writer``, core80
     - * merge items in, and a restart at a new epoch
       * SRAM write stream (valid, ready, 21-bit address, 36-bit data)
       * page allocation from the page table (request, grant, page)
       * slot-table write (valid, ready, slot, address)
       * closed-slot report (valid, slot, write count at its end) and the
         write count
   * - ``sram_ctrl``, core80 ports, sram100 inside
     - * write stream in, retired write count out (core80)
       * four read ports, each a request stream (valid, ready, address) and
         an in-order response (valid, 36-bit data) that cannot be held back,
         so a reader never has more requests outstanding than it has room
         for
       * SRAM pins and efficiency counters
       * status chain in and out (core80)
   * - ``page_table``, core80
     - * allocation and slot-table write from the page writer
       * closed-slot and retired-count inputs, slot information from the
         tracker, readable-slot output
       * reclaimer settings and status
       * admission and release ports from the request queue
       * slot-entry and next-page read ports for the four extractors
       * ECC counters and error injection
       * status chain in and out
   * - ``request_queue``, core80
     - * requests in from the request receiver (valid, ``request_t``)
       * admission through the page table
       * four dispatch ports to the extractors (valid, ready, request and
         answer status) and four done ports (valid, first and last slot to
         release)
       * abort outputs, queue level and busy
       * status chain in and out
   * - ``window_extractor``, core80
     - * request in, abort in, done out
       * slot-table and next-page reads, SRAM read port
       * datagram out (valid, ready, 32-bit word, first, last, and the word
         count of the datagram with the first word, given only once the
         whole datagram is buffered)
   * - ``net_top``, core80, tx125, rx125
     - * four datagram streams in
       * RGMII pins
       * register bus master (core80), busy status, credits
       * status chain in and out (core80)
   * - ``completion_tracker``, sys40 (slot information read in core80)
     - * summaries and sync reports from the two collectors, sync reports
         to ``board_time``
       * board time, first slot, gap, resync and epoch inputs, the live
         ``LANE_ENABLE`` and region map, absent flags
       * accepted summary with its region (``accept_region``) for the
         builders, the closed slot with its masks, closing tick and flags,
         and ``frame_ready`` from the frame packer
       * slot information to core80 (valid, ``slot_info_t``, ready)
       * ``counter_clear`` (one sys40 cycle), ``summaries_dropped_count``
         and ``info_dropped_count`` (32 bits each)
   * - register bus, core80
     - * ``req_valid``, ``req_write``, ``addr[15:0]`` (byte address, word
         aligned), ``wdata``, ``req_ready``
       * ``rsp_valid``, ``rdata``, ``rsp_error`` (0 done, 1 no such
         register, 2 read only)
   * - status chain, core80
     - * one link from the register block to the first slice, from slice to
         slice and from the last slice back (``status_link_t``: valid, word
         address ``addr[9:2]``, taken, 32-bit value), registered in every
         slice
   * - ``flash_spi``, ``i2c_master``, core80
     - * one request at a time from the register block for their part of
         0xC00 to 0xDFF (valid, write, word address, data), answered by one
         ``rsp_valid`` with data and error as on the register bus
       * SPI clock, chip select and data, the clock leaving through
         ``USRMCLK``
       * I2C pull-downs for SCL and SDA, and the two line levels


Host protocols and registers
----------------------------

The host protocols (ARP, credits, events and register access) and the register
map are specified in the interface specification, sections Host protocols and
Registers.


Implementation
--------------

The design uses eight global clocks (sys40, core80, sram100, sram100_rd,
tx125, rx125 and the two word80 clocks), because only globals 0 to 7 can
reach a block RAM clock. The forwarded RGMII TXC therefore takes its quarter
period from an output delay of 80 taps on tx125 rather than from a second PLL
phase. The edge clocks run on the edge-clock network and need no global.

Adders, subtractors and comparators wider than four bits are mapped onto carry
chains by our own map (``flow/carry_map.v``) instead of the stock Yosys one.
The first half of each chain never propagates and generates the carry-in
itself, and one half after the top bit returns the carry-out as its sum, so
nextpnr-ecp5 needs no extra cell ahead of or behind a chain. Lower carries
are rebuilt from the sums. ``make carry`` proves the map equal to Yosys's
``$alu`` on the CCU2C model, and ``make pack`` fails if the packer still adds
a carry cell. At 24 lanes this saves about 3,600 logic cells.

The 8b/10b decoder stays in logic. A decode table in one block RAM per link saved about
3,200 logic cells, but pulled each link's logic towards the block RAM rows,
which lengthened the placed wire by a fifth and cost word80 time. Instead, each
of the decoder's two sub-blocks indexes a constant table of all its codes, 64
rows for the 6b block and 32 for the 4b block with the K28 complement flag.
Synthesis maps these lookups to 39 fewer LUT4 per link than the same code
lists written as case statements. A Yosys SAT proof showed both forms equal on
every output for all 2048 inputs, and the codec bench decodes all of them
against the code tables.

Wide data never crosses a die edge in one cycle. Two neighbouring lanes of a
side share one registered copy of board time, its valid flag, the side
settings they use (tolerance, cap, dead timeout and first slot) and the
counter index and clear. Each lane registers its own enable bit, counter take
and pre-count, and the side reset for its own logic. With 13 lanes on a side
the last lane has a copy to itself. Its input DDR cell alone keeps the side reset, because two lanes in one
I/O tile must give their input DDR cells the same reset, and the placer cannot
legalise a design where they differ. Board time and the settings reach the lanes
one word80 cycle after the side bridge, while the free-running tick is not
delayed, so tick stamps and the primitive latency do not move. The counter
store counts the two lane registers in its lane delay of three cycles. Slot summaries travel to the collector FIFO through a chain of
stages, one beside each lane, and a stage only takes its own lane's item
while it and its upstream neighbour are empty.

Status reads
~~~~~~~~~~~~

Every status word and unit counter stays in the unit that keeps it, and the
register block reads it over the status chain. The chain leaves the register
block, passes one slice in each owning unit and comes back. The slices sit in
the network stack, the SRAM controller, the page table, the request queue and
the merger, in that order, and the last one in ``provins_top`` holds the board
words (``STATUS`` bits 6 to 0, ``BOARD_TIME``, ``EPOCH``, ``CLOCK_LOSSES``, the
lane masks, the counters that come over bridges from sys40 and word80, and
``BURST_MAX_LEVEL``). The register block sends the word address of a read
into the chain. Each slice registers the link, and a slice that owns the word
ORs its value in as the read passes and sets the taken bit. The value is
therefore taken in one core80 cycle, and the link comes back with it.

Only one read is on the chain at a time, and a reset of core80 clears every
slice together with the register block, so no answer can be left over for a
later read. A status read is answered nine core80 cycles after the register
block takes the request, six more than a setting, one per slice. Writes to
status words never enter the chain, because the register block refuses them
itself. ``RETENTION_NOW`` is formed in the page table from the board time and
reclaim pointer it already holds, and the register block adds ``STATUS`` bits
7 to 9 as it answers. In simulation every slice reports a word that a slice
before it has already taken, and the register block reports an answer that no
slice took.

Before the chain, every status word was registered in one 1,192-bit copy
beside the register block (1,065 flip-flops after synthesis), which chose
among 39 words. The routes of the first routed designs were congested around
the register block and the settings bridges (run record "First routed design,
after the primitive frame store"). With the chain, 34 status nets reach the
register block: the answer's valid bit and value, and the clock-loss flag.
The selection is spread over six slices of 2 to 11 words, which together
take about as many LUTs as the central one did.

Lane counters
~~~~~~~~~~~~~

A lane keeps only a small pre-count of each of its nine events. The 32-bit
counters of all lanes of one side sit in one block RAM (DP16KD, 512 x 36) in
that side's word80 domain, 16 words per lane. The side's counter store visits
the lanes in a fixed round of ten cycles per lane. In the first nine it takes
one pre-count of the lane, which the lane empties in the same cycle, apart
from that cycle's own events, and adds it to the counter in the RAM. The tenth
cycle is left for a register read. A read does not take the pre-count. It adds
the lane's pre-count to the counter it reads from the RAM, so the answer holds
every event up to that cycle and nothing is taken twice. A read of ``STATE``
takes four tenth cycles, one per byte, and the lane holds the low byte of the
watermark slot when it sends the high byte.

With 13 lanes on a side the round is 130 word80 cycles, which sets the
pre-count widths below. A pre-count is taken at least every round, so it must
hold the most events of its kind in 130 cycles. The link delivers two symbols
in every five cycles, so 52 in a round. A word needs four symbols and one more
can wait in the held register, so 14 word outcomes. A floor entry follows a
close, after which the lane waits two cycles, so 44 floors. An overflow is a
lost word (at most 13) or a lost entry (a word or a floor, at most 58).

==========================================  ===============  ======
Pre-count                                   Most per round   Bits
==========================================  ===============  ======
HITS, MARKERS, TIME_ERR, LATE_DROP          14               4
CODE_ERR, DISP_ERR, FRAME_ERR               52               6
OVERFLOW                                    44 + 2 x 14      7
ALIGN_LOSS                                  1                1
==========================================  ===============  ======

An alignment loss starts a tap scan of more than 2,000 cycles, so one bit
holds it. ``lane_rx`` derives the widths from its ``STAT_ROUND`` parameter,
which ``provins_top`` sets from the larger side, and refuses rounds beyond
1,000 cycles. At 24 lanes the round is 120 cycles and the same widths hold.

A clear and the reads of one side reach the store through one handshake, in
the order the bridge sends them. A read waits in the bridge only while an
earlier read is still unanswered, which happens after the register block gave
up on it, and a clear waiting at the same time goes first. The store sends the clear to every lane of the side in
one cycle, and each lane empties all its pre-counts. It then restarts the round
at the first lane and takes every counter that the new round has not visited
yet as zero. A read of such a counter returns only the lane's pre-count, and
the first visit writes the pre-count alone. A reset of either domain of the
bridge acts in the same way. The RAM returns the old word when a word is
written in the cycle it is read, so the store forwards the sum written in the
cycle before.

Every read carries a 4-bit tag (``stat_req_tag``) from the register block.
The bridge carries its low two bits to the store and back, and the register
block takes an answer only when all four bits match, the high two coming from
the read it is waiting for. If another answer comes first, it belongs to a read
given up after 256 cycles, and the read is asked again. The bridge sends one
read at a time, keeps at most one more waiting and replaces that one with a
newer read, so a late answer is told from the answer to the current read
unless it comes four reads late, which needs a side to hold its answers back
for more than three give-ups.

The lane compares slot numbers over their low 12 bits. The order is exact
while board time and W lie at most 2048 slots past the open slot and a hit
lies at most 2047 slots past it. The cap and the tolerance stay below 2^15
ticks (128 slots), every accepted time lies at most 2^15 ticks behind board
time, and board time never steps while it is valid, so only a slot summary
that cannot leave can hold the open slot further back. A watermark that the
floor has passed is kept as a flag until it moves again.

While its summary waits, the lane closes no slot. Markers are still checked
and move W, and the lane turns dead after the dead timeout as usual. A hit
that needs a slot closed first is written to the burst buffer and waits to be
counted. One more word waits behind it, and every later word is dropped and
counted as an overflow. Once the summary leaves, the slots up to W close by
the normal rule at one per word80 cycle, and then the waiting hit is counted.
The word behind it is checked against board time as it is at that moment, so
after a wait of more than 128 slots it is dropped, a hit as late and a marker
as a time error. The remaining slots close by the cap and dead rules at one
every third cycle, with both flags where both rules hold, until a marker
revives the lane. A slot closed normally after a wait carries the tick of the
last accepted word. In ``provins_top`` a summary waits for more than a few
tens of cycles only while sys40 is in reset and the collector FIFO refuses
it, so the wait stays well under one slot. We derived this from the RTL and
have not simulated it at the top level.

The ``lane_bound`` unit bench holds the summary port of one lane from the
middle of a slot while its pad carries hits and markers, with board time
crossing the 2^32 wrap during the hold. A model with full-width slot numbers
checks every burst-buffer entry, floor entry, summary and counter. These
runs are part of CI:

.. list-table::
   :header-rows: 1
   :widths: 12 26 34 28

   * - Hold (slots)
     - Words during the hold
     - Largest distance past the open slot
     - Result
   * - 1,650
     - hits and markers
     - board time 1,650, marker 1,634
     - as the model
   * - 2,049
     - hits and markers
     - board time 2,049, marker 2,033
     - as the model
   * - 1,650
     - markers, then one hit
     - board time and hit 1,650
     - as the model, 19 markers dropped behind the hit
   * - 2,047
     - markers, then one hit
     - board time and hit 2,047
     - as the model, 24 markers dropped behind the hit, one slot late
   * - 2,050
     - hits and markers
     - board time 2,050
     - the lane stops

In the 2,049-slot run the open slot moves on by one before the cap rule is
tested, so board time then lies 2048 slots past it. Beyond the bound the lane
stops. The 12-bit differences read board time and W as lying before the open
slot, so neither the cap rule nor the normal rule fires, and every hit is
dropped as late while markers are still accepted. In a longer run by hand the
lane carried on once board time lay 4097 slots past its open slot, 13.1 ms
after the release, and from then on each summary counted the hits of the slot
4096 after the one it names. A hold of 2,048 slots that ends with a hit drops
that hit as late, and a copy of ``lane_rx`` that orders slots over 11 bits
fails both 1,650-slot runs.

The flash link is timed by the logic that drives it rather than by
constraints. The SPI clock is a core80 flop that toggles every cycle, and
``flash_miso`` is taken by a core80 flop at the edge that lowers the clock,
a whole 25 ns clock period after the flash launched the bit. That leaves
room for the unknown delay of ``USRMCLK`` and the flash's output time, and
nextpnr does not time these pins because they carry no I/O constraint. The
window is one 64 x 32 memory whose single port the transfer and the host
share, the transfer first, so a host access waits at most a cycle. Chip
select is a flop held active high and inverted at the pin, so the flash is
deselected from power-up until core80 first runs its reset.

The floorplan (``flow/floorplan.py``) places the SRAM controller under the
top edge and the merge root, page writer, page table, request queue and
extractors in the centre, as the architecture plans, and ``flow/pnr.sh``
applies these two regions by default. Regions for the lanes, merge subtrees,
network and primitive transmitters are also written, and
``FLOORPLAN_REGIONS`` chooses which are applied, but the lane regions are
left off, because the static placer's final legalisation did not finish in
20 minutes with them on.
