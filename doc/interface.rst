provins-daq interface specification
===================================

The board connects 24 front ends (26 after the growth step), a trigger
processor, a 2M x 36 NoBL SRAM, a gigabit Ethernet PHY and a host. The front
ends and the trigger processor share the 40 MHz system clock and talk to the
board over LVDS pairs at 320 Mb/s with 8b/10b coding. The host reaches the
board only over UDP, for events, credits and registers. Formats to the bit and
the rules behind the board's answers are in the specification. This document
gives what is seen at each port and register, and what happens when two
requests meet on one resource.


Board ports
-----------

The top level is ``provins_top`` with the parameter ``NUM_LANES`` (24, or 26
after the growth step). Every LVDS port appears in the RTL by its P side only,
and the N side is implied by the I/O standard.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Standard
     - Function
   * - ``sys_clk_p``
     - in
     - 1
     - LVDS
     - 40 MHz system clock, the time base of the front ends
   * - ``lane_p``
     - in
     - NUM_LANES
     - LVDS
     - front-end lanes, 320 Mb/s 8b/10b
   * - ``request_p``
     - in
     - 1
     - LVDS
     - trigger request link, 320 Mb/s 8b/10b
   * - ``prim_p``
     - out
     - 4
     - LVDS
     - primitive pairs, 320 Mb/s 8b/10b
   * - ``busy_p``
     - out
     - 1
     - LVDS
     - busy level to the trigger processor
   * - ``xtal_25m``
     - in
     - 1
     - LVCMOS25
     - 25 MHz crystal oscillator
   * - ``sram_clk``
     - out
     - 1
     - LVCMOS25
     - forwarded 100 MHz SRAM clock
   * - ``sram_a``
     - out
     - 21
     - LVCMOS25
     - SRAM address
   * - ``sram_dq``
     - inout
     - 36
     - LVCMOS25
     - SRAM data
   * - ``sram_cen_n``, ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld``,
       ``sram_oe_n``, ``sram_bw_n``, ``sram_zz``, ``sram_mode``
     - out
     - 1 each
     - LVCMOS25
     - SRAM control
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
     - out
     - 1, 4, 1
     - LVCMOS25
     - RGMII transmit
   * - ``rgmii_rxc``, ``rgmii_rxd``, ``rgmii_rx_ctl``
     - in
     - 1, 4, 1
     - LVCMOS25
     - RGMII receive, RXC on a clock-capable input
   * - ``mdc``, ``mdio``
     - out, inout
     - 1 each
     - LVCMOS25
     - PHY management, unused (``mdc`` low, ``mdio`` released)
   * - ``phy_reset_n``
     - out
     - 1
     - LVCMOS25
     - PHY reset, released once PLL_ETH has locked
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n``, ``flash_hold_n``
     - out
     - 1 each
     - LVCMOS33
     - configuration flash, held inactive (high)
   * - ``flash_miso``
     - in
     - 1
     - LVCMOS33
     - configuration flash data out, unused
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS25
     - push button, resets every domain while low
   * - ``i2c_scl``, ``i2c_sda``
     - inout
     - 1 each
     - LVCMOS25
     - housekeeping sensors, released
   * - ``led``
     - out
     - 4
     - LVCMOS25
     - status lamps, active high
   * - ``board_id``
     - in
     - 2
     - LVCMOS25
     - board strap, read in ``STATUS``

The flash clock has no port. It is the dedicated configuration clock pin,
driven through ``USRMCLK``.

The lamps show: ``led[0]`` board time set, ``led[1]`` busy, ``led[2]`` a lane
dead, ``led[3]`` a clock loss seen since counters were last cleared. The
flash and the I2C sensors are not accessed by this release, and their pins
stay inactive.

Clock and reset inputs
----------------------

``sys_clk_p`` is the 40 MHz system clock. The front ends run on the same clock,
so a front-end tick n starts at n x 25 ns at the board's clock pin. PLL_SYS
derives sys40, the two 160 MHz edge clocks and the two 80 MHz word clocks from
it. ``xtal_25m`` feeds PLL_XTAL (core80, sram100) and PLL_ETH (tx125). The
board runs without ``sys_clk_p``, so registers and the host link work on the
crystal alone, and a lost system clock is handled as the specification's
Clock loss section describes.

``board_reset_n`` low resets every domain at once. Each domain leaves reset
synchronously once its clock runs and its PLL has locked. A single domain can
also be reset through ``DOMAIN_RESET`` (see Registers).


Front-end links
---------------

Each lane is a one-way LVDS link at 320 Mb/s with 8b/10b coding, 32 Msymbol/s,
locked to the system clock (exactly 0.8 symbols per tick) at an arbitrary and
slowly varying phase. Symbols are sent bit a first. The words (idle, marker,
hit) and their fields are in the specification, section Formats.

The front end must follow these rules:

* send hits in non-decreasing coarse time,
* send a marker, whose time is the front end's current time, at least every
  1 us when it has no hit to send (assumed figure),
* send only K28.5 and K28.1 as control symbols, K28.5 being the idle,
* send idles after power-up until the lane shows aligned in
  ``LANES_ALIGNED``.

At link-up the board scans the DELAYF taps of the lane, settles in the centre
of the widest error-free span, and aligns on the comma. A lane loses
alignment after 16 code errors within 256 symbols and then aligns again. The
board checks every word as the specification's Watermarks and acceptance
section says, and counts what it drops in the lane counters:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event at the lane
     - Board reaction
   * - code or disparity error
     - the word containing the symbol is dropped and the error counted
   * - control symbol inside a group of four, or an unknown control symbol
     - the partial word is dropped and counted as a frame error
   * - time outside ``[W, board + tolerance]``
     - dropped, counted as a time error
   * - hit of a slot the lane has closed
     - dropped, counted as late
   * - burst buffer full
     - dropped, counted as an overflow
   * - no progress for the dead timeout, or alignment lost
     - lane flagged dead, its slots close by the dead rule

A lane needs nothing from the board to start. Its hits are accepted once board
time is set and the lane has sent an accepted marker.


Request link
------------

The request link has the same line code and rate as a front-end lane. A
request is K27.7 followed by 10 data symbols: event number, window start and
length. Anything else between requests must be K28.5. A frame broken by a
control symbol or a code error is dropped and counted in
``REQUEST_LINK_ERRORS``. A request frame lasts 343.75 ns, so the link carries
at most 2.9 M requests a second.

Every request that is received whole is answered exactly once on the event
port. Answers are started in the order the requests arrived, and up to four
are in progress at once, so datagrams of different requests can interleave.
A request that finds the queue full is dropped without an answer and counted
in ``REQUESTS_DROPPED``, and a reset of core80 loses the requests it holds.
The answers are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Answer
     - Datagrams
   * - data
     - one or more datagrams with the event words, the last with the last
       flag, plus the incomplete, ECC-error and gap flags where they apply
   * - invalid
     - one header-only datagram with the invalid flag (length 0 or above
       256, or window end later than board time plus the tolerance at
       arrival)
   * - expired
     - one header-only datagram with the expired flag (data already freed,
       refused, or pending 45 ms after its window start)
   * - aborted
     - the event ends early, its last datagram carries the aborted flag

A data request is served once its last slot is readable, which is at most
22 us after that slot's end plus the time to retire its writes. Requests
behind a waiting data request wait with it.

The request link is clocked from the system clock. A request that arrives while
the system clock is lost, or before the link has aligned again after it
returns (about 50 us), is lost without an answer or a count. Requests queued
before the loss are answered as usual. A slot closed during the loss or
skipped by a forward step is answered with the gap flag, and every enabled
lane is in its incomplete-lane mask.


Primitive pairs
---------------

Each primitive pair is a one-way LVDS link at 320 Mb/s with 8b/10b coding,
sent from the word clock of its side (pairs 0 and 1 on the left, 2 and 3 on
the right). A pair sends K28.5 whenever it has no frame, and keeps its running
disparity across frames and idles. The frame for slot S goes out on pair
``S mod 4`` (format in the specification, section Primitive frame).

The latency D is measured from the start of the slot's last watermark symbol
at its input pin to the start of the frame's K27.7 at the output pin. It is
set by ``LATENCY``, and it lies in ``[D, D + 56.25 ns)``, except for a frame
with the delayed flag. Such a frame starts right after the previous frame of
its pair, at most two symbols (62.5 ns) after its scheduled instant while
``LATENCY`` is not changed. Slots closed during
a clock loss, while sys40 is in reset or across a time gap get no frame. The
next frame carries the gap flag, and the resync flag after a loss or reset.
The first frame after a loss therefore has flags 0x03, or 0x0B when a new
epoch starts.
While its word80 side is in reset a pair carries no symbols. A frame under way
when sys40 is reset is cut short by K28.5 and never completed.


Busy pair
---------

``busy_p`` is a level, high when busy. It follows its conditions within 8 core80
cycles (100 ns):

* at least ``BUSY_QUEUE_LEVEL`` requests queued (default 1024),
* fewer than ``POOL_BUSY_MARK`` free pages (default 256),
* core80 in reset, or board time not yet set.

The trigger processor is expected to stop sending requests within 10 us of busy
(assumed figure). The queue then has 1024 entries left, 10.24 ms at 100 kHz.
Requests that still arrive beyond them are dropped and counted.


SRAM
----

The SRAM is a 2M x 36 pipelined NoBL device on a 100 MHz clock that the board
forwards on ``sram_clk``. The board drives every access on a rising edge of
``sram_clk``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Use
   * - ``sram_cen_n``
     - low (clock always enabled)
   * - ``sram_ce_n``
     - low for an access, high for an idle cycle and during reset
   * - ``sram_adv_ld``
     - low, every access loads a new address (no bursts)
   * - ``sram_we_n``
     - low for a write, high for a read
   * - ``sram_bw_n``
     - low, every write writes all 36 bits
   * - ``sram_oe_n``
     - low
   * - ``sram_zz``, ``sram_mode``
     - low (no sleep, linear order)

Read data appear on ``sram_dq`` two cycles after the read address and are
captured on sram100_rd, a phase-shifted copy of the SRAM clock. Write data are
driven two cycles after the write address, for that cycle only, so reads and
writes can follow each other on every cycle. The capture phase and the I/O
timing budget, with the assumed SRAM and trace figures marked, are kept with
the SRAM controller.


Ethernet
--------

The PHY link is RGMII at 1000 Mb/s full duplex only, with 2.5 V signalling. The
board forwards ``rgmii_txc`` from tx125 through an ODDR and an output delay
of 80 taps (2.0 ns, a quarter period, at the assumed 25 ps step), so the clock
edge lies in the middle of the data eye and the PHY must add no transmit delay.
TXC stays low until that delay has been set after each tx125 reset. The
design has eight global clocks, the most that can all reach block RAM, which
is why the quarter period does not come from a second PLL phase. Receive data arrive edge-aligned with
``rgmii_rxc``, and the board centres its own sampling point, so the PHY must add
no receive delay either. The management interface is not used, and the PHY is
set up by its strap pins. ``phy_reset_n`` stays low until PLL_ETH has locked.


Host protocols
--------------

The board answers ARP for its own IP address and carries two UDP ports. Its
defaults are MAC 02:00:00:00:00:10 and IP 192.168.1.10, both registers. All
words are big-endian.

Framing
~~~~~~~

The board sends Ethernet II frames with a 7-byte preamble, SFD, a minimum frame
of 64 bytes (padded) and at least 12 bytes of gap. IPv4 headers have no
options, TTL 64, the don't-fragment bit set and identification 0. The UDP
checksum is 0. A datagram is at most 1472 payload bytes.

The board accepts ARP requests for its IP, and IPv4 UDP datagrams addressed to
its MAC and IP, on its two ports, without IPv4 options or fragmentation. Frames
with a bad FCS, a bad IPv4 header checksum, fewer than 64 or more than 1518
bytes are dropped and counted in ``RX_BAD_FRAMES``. Other frames are dropped
without a count, and the board sends nothing unasked except event datagrams.
ARP replies and register replies go ahead of event datagrams at the next frame
boundary.

Event port (5000)
~~~~~~~~~~~~~~~~~

The host sends credit datagrams: word 0 is 0xC1000000, word 1 the number of
datagrams granted, added to the credit counter (saturating at 65535). A
datagram shorter than 8 bytes or with another word 0 is ignored. Bytes after
word 1 are ignored. The source MAC, IP and port of the last valid credit
datagram become the event destination. A grant of 0 only sets the destination.

Every event datagram leaves from port 5000 toward the event destination and
spends one credit. Nothing is sent before the first valid credit datagram. The
event builder numbers the datagrams it sends with a 16-bit sequence number in
header word 3, starting at 0 after a reset of core80, so the host can see a
datagram that was lost. Datagrams of different events may interleave, but the
fragments of one event arrive in index order.

Register port (5001)
~~~~~~~~~~~~~~~~~~~~

A request is a sequence number word followed by one to 64 operations of two
words: ``{op[7:0], 0[7:0], address[15:0]}`` and data (op 1 read, 2 write). The
data word of a read is ignored. The reply goes from port 5001 to the sender
and repeats the sequence number, then a status word, then per operation
``{op, status[7:0], address}`` and the data read or written.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Status
     - Meaning
     - Cause
   * - 0
     - done
     -
   * - 1
     - bad operation
     - op other than 1 or 2
   * - 2
     - no such register
     - unmapped or unaligned address, or a lane counter that did not answer
   * - 3
     - read only
     - write to a read-only register
   * - 4
     - malformed length
     - payload is not 4 + 8n bytes with n from 1 to 64

Operations run in order, and every operation is attempted. A failing
operation changes nothing, and the reply's status word holds the first failing
operation's code. A failed read returns 0 as data, except a lane counter that
did not answer within 256 core80 cycles, which returns 0xDEADDEAD. A malformed
request gets a reply of the sequence number and status 4 only, runs nothing,
and is not remembered.

A request with the same sequence number as the previous well-formed request is
not run again and gets the previous reply, whichever host sends it. After a
reset of core80 there is no previous request. Every request counts in
``REGISTER_REQUESTS``.


Registers
---------

Byte addresses, 32-bit registers. RW settings take effect in every domain
within 1 us. Counters are 32 bits and wrap. Writes to RO registers are refused
with status 3. Reads of RW registers return the value in force, so a clipped
setting reads back clipped. Every register returns to its default after a
reset of core80.

.. list-table::
   :header-rows: 1
   :widths: 9 23 6 62

   * - Address
     - Name
     - Kind
     - Content, default
   * - 0x000
     - ID
     - RO
     - 0x50564451
   * - 0x004
     - VERSION
     - RO
     - major (31:24), minor (23:16), patch (15:8), lane count of the build
       (7:0)
   * - 0x008
     - BUILD
     - RO
     - build stamp, the first 32 bits of the commit hash given at synthesis,
       0 in simulation
   * - 0x00C
     - CONTROL
     - RW
     - bit 0 accept requests (1), bit 1 clear counters (self-clearing)
   * - 0x010
     - STATUS
     - RO
     - bit 0 sys40 present, 1 board time set, 2 busy, 3 PLL_SYS lock,
       4 PLL_XTAL lock, 5 PLL_ETH lock, 6 refusing requests, 7 clock loss
       seen since last clear, 9:8 ``board_id`` pins
   * - 0x014
     - BOARD_TIME
     - RO
     - core80 copy of board time
   * - 0x018
     - EPOCH
     - RO
     - epoch count
   * - 0x01C
     - CLOCK_LOSSES
     - RO
     - losses of the system clock, each counted once until it is present
       and locked again
   * - 0x020
     - LANES_ALIGNED
     - RO
     - mask
   * - 0x024
     - LANES_DEAD
     - RO
     - mask
   * - 0x028
     - SCRATCH
     - RW
     - 0
   * - 0x02C
     - DOMAIN_RESET
     - RW
     - bits 0 sys40, 1 word80 left, 2 word80 right, 3 core80, 4 sram100,
       5 tx125, 6 rx125. Self-clearing, reads 0
   * - 0x100
     - LANE_ENABLE
     - RW
     - all lanes of the build
   * - 0x104
     - TOLERANCE
     - RW
     - 80
   * - 0x108
     - CAP
     - RW
     - 880
   * - 0x10C
     - DEAD_TIMEOUT
     - RW
     - 4000
   * - 0x110
     - LATENCY
     - RW
     - 100, larger values are clipped to 116, smaller than 50 raised to 50
   * - 0x114
     - RETENTION
     - RW
     - 1,600,000, larger values are clipped
   * - 0x118
     - EXPIRY
     - RW
     - 1,800,000
   * - 0x11C
     - POOL_LOW_MARK
     - RW
     - 512
   * - 0x120
     - POOL_BUSY_MARK
     - RW
     - 256
   * - 0x124
     - POOL_CRITICAL_MARK
     - RW
     - 128
   * - 0x128
     - BUSY_QUEUE_LEVEL
     - RW
     - 1024
   * - 0x12C
     - REGION_MAP0
     - RW
     - lanes 0-9, 3 bits each, lane 0 lowest, 0x1A489200
   * - 0x130
     - REGION_MAP1
     - RW
     - lanes 10-19, 0x36B6C91B
   * - 0x134
     - REGION_MAP2
     - RW
     - lanes 20-25, 0x0003BFFE
   * - 0x138
     - REFUSE_TIME
     - RW
     - 800,000
   * - 0x140
     - MAC_HIGH
     - RW
     - 0x0200
   * - 0x144
     - MAC_LOW
     - RW
     - 0x00000010
   * - 0x148
     - IP_ADDRESS
     - RW
     - 0xC0A8010A
   * - 0x14C
     - PORTS
     - RW
     - event port (31:16) 5000, register port (15:0) 5001
   * - 0x150
     - ECC_INJECT
     - RW
     - bits 1:0 table (0 next, 1 slot, 2 pin), bit 2 double error, bit 3 arm
       (cleared when the next write of that table has taken the error)
   * - 0x200
     - FREE_PAGES
     - RO
     -
   * - 0x204
     - RECLAIM_SLOT
     - RO
     - next slot the reclaimer tests
   * - 0x208
     - CLOSED_SLOT
     - RO
     - last slot closed by the merger
   * - 0x20C
     - READABLE_SLOT
     - RO
     -
   * - 0x210
     - QUEUE_LEVEL
     - RO
     -
   * - 0x214
     - CREDITS
     - RO
     -
   * - 0x218
     - WORDS_WRITTEN
     - RO
     -
   * - 0x21C
     - WORDS_READ
     - RO
     -
   * - 0x220
     - SRAM_BUSY_CYCLES
     - RO
     - sram100 cycles with a bus access
   * - 0x224
     - SRAM_CYCLES
     - RO
     - sram100 cycles
   * - 0x228
     - REQUESTS_RECEIVED
     - RO
     -
   * - 0x22C
     - REQUESTS_ADMITTED
     - RO
     -
   * - 0x230
     - REQUESTS_EXPIRED
     - RO
     - every expired answer, early ones included
   * - 0x234
     - REQUESTS_INVALID
     - RO
     -
   * - 0x238
     - REQUESTS_DROPPED
     - RO
     - queue full
   * - 0x23C
     - EVENTS_SENT
     - RO
     - datagrams with the last flag
   * - 0x240
     - DATAGRAMS_SENT
     - RO
     -
   * - 0x244
     - EARLY_FREES
     - RO
     - slots freed before the horizon
   * - 0x248
     - WRITER_STALLS
     - RO
     - core80 cycles without a free page
   * - 0x24C
     - ECC_CORRECTED
     - RO
     -
   * - 0x250
     - ECC_UNCORRECTABLE
     - RO
     -
   * - 0x254
     - LEAF_DROPS
     - RO
     -
   * - 0x258
     - RX_BAD_FRAMES
     - RO
     -
   * - 0x25C
     - REGISTER_REQUESTS
     - RO
     -
   * - 0x260
     - PRIMITIVES_SENT
     - RO
     -
   * - 0x264
     - RETENTION_NOW
     - RO
     - board time minus start of RECLAIM_SLOT
   * - 0x268
     - REQUEST_LINK_ERRORS
     - RO
     -
   * - 0x26C
     - BURST_MAX_LEVEL
     - RO
     - highest burst-buffer level seen since the last clear
   * - 0x270
     - SUBTREE_MAX_LEVEL
     - RO
     - highest subtree FIFO level seen since the last clear
   * - 0x274
     - TX_LOST_DATAGRAMS
     - RO
     - datagrams lost to a reset of tx125
   * - 0x278
     - EARLY_EXPIRIES
     - RO
     - requests expired early below the critical mark, before they were
       older than ``EXPIRY``
   * - 0x27C
     - SUMMARIES_DROPPED
     - RO
     - slot summaries dropped while sys40 was in reset
   * - 0x280
     - PRIMITIVES_DELAYED
     - RO
     - frames sent with the delayed flag
   * - 0x400
     - LANE_COUNTERS
     - RO
     - lane L counter C at 0x400 + 0x40 L + 4 C

``CONTROL`` bit 1 clears every counter of the board, the lane counters, the
two highest-level registers and the clock-loss bit of ``STATUS`` included.
Each counting unit zeroes its own counters, and the clear reaches every one
within 1 us of the write, so an event counted within 1 us of it may be
cleared or kept. Levels and pointers are not counters and keep their values.
These are ``STATUS`` bits 0 to 6, ``BOARD_TIME``, ``EPOCH``,
``LANES_ALIGNED``, ``LANES_DEAD``, ``FREE_PAGES``, ``RECLAIM_SLOT``,
``CLOSED_SLOT``, ``READABLE_SLOT``, ``QUEUE_LEVEL``, ``CREDITS``,
``RETENTION_NOW`` and the lane ``STATE`` word. The SRAM controller's count of
retired writes, which decides readability, is not cleared either.
``WORDS_WRITTEN`` counts the same writes from the last clear. With ``CONTROL`` bit 0 clear, every
request is answered as expired and ``STATUS`` bit 6 is set. ``VERSION`` of
release 1.0.0 with 24 lanes reads 0x01000018.

Lane counters
~~~~~~~~~~~~~

A lane counter is read through a bridge into the lane's word clock and
answers within 40 core80 cycles. An answer that comes after the 256-cycle
limit is dropped and is never returned for a later read. Indices 9 to 14 and lanes beyond the build's
lane count are not mapped.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - C
     - Name
     - Counts
   * - 0
     - HITS
     - hits written to the burst buffer
   * - 1
     - MARKERS
     - markers accepted
   * - 2
     - CODE_ERR
     - 8b/10b code errors
   * - 3
     - DISP_ERR
     - disparity errors
   * - 4
     - TIME_ERR
     - hits and markers outside the acceptance window
   * - 5
     - LATE_DROP
     - hits of slots the lane had closed
   * - 6
     - OVERFLOW
     - entries dropped at a full burst buffer
   * - 7
     - ALIGN_LOSS
     - losses of alignment
   * - 8
     - FRAME_ERR
     - broken words
   * - 15
     - STATE
     - bit 31 aligned, 30 dead, 29 synced, 28:24 zero, 23:16 delay tap,
       15:0 low bits of the watermark slot


Requests that meet
------------------

These are the outcomes wherever two requests can meet on one address or
resource. Where the order is free, the board may take either.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Situation
     - Outcome
   * - two requests with overlapping windows
     - Each is read independently and gets every hit of its own window.
       Each pins its slots, and a slot is freed only when both are done.
   * - two requests with the same event number
     - Both are answered. The board does not check event numbers.
   * - admission of a request whose first slot the reclaimer is freeing
     - Admission and reclamation share one pipeline on the pin table. If the
       free comes first the request is answered as expired, otherwise the
       slot is pinned and the reclaimer stops at it. Never both.
   * - request arriving at a full queue
     - Dropped without an answer and counted.
   * - request whose window is not yet readable
     - It waits at the head of the queue, and requests behind it wait.
   * - request expiring as it is dispatched
     - Order free. It is answered expired if the scanner marks it first, or
       aborted if it already reached an extractor.
   * - early expiry of a request an extractor is reading
     - The extractor stops reading, ends the event with the aborted flag and
       reports done, and only then are the pins released.
   * - request during an epoch change
     - Queued requests are answered as expired, requests in extractors are
       aborted, and requests arriving during the refusal time are answered
       as expired.
   * - request arriving while core80 is in reset
     - Lost without an answer or a count.
   * - credits arriving while datagrams wait
     - Each credit releases one datagram. Extractors with a complete
       datagram are served in turn, and register and ARP replies never wait
       for credits.
   * - credit datagram from a new source while a datagram is sent
     - The datagram being sent keeps its destination, later ones go to the
       new one.
   * - two writes to one register in one request
     - Run in order, the later value stays.
   * - writes to one register from two hosts
     - Run in the order the frames arrive at the PHY, each reply reports its
       own write.
   * - read of a counter in the cycle it counts
     - Order free. The reply holds the value before or after the count.
   * - ``CONTROL`` bit 1 within 1 us of an event being counted
     - Order free. The counter reads 0 or 1 right after the clear.
   * - write to ``DOMAIN_RESET`` bits 3 or 4 (core80, sram100)
     - The reply may be lost, and operations after it in the same request
       may not run. The host can confirm the reset by reading back a
       setting it had changed, which has returned to its default.
   * - ``ECC_INJECT`` armed while a write of that table is in flight
     - The error goes into the next write that starts after the arm.
   * - page writer and extractor on one SRAM address
     - Cannot happen. An extractor reads only retired words of readable
       slots, whose pages stay pinned, and the writer writes only pages it
       took from the free pool.

Settings changed while in use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Setting
     - The new value applies to
   * - ``TOLERANCE``, ``CAP``, ``DEAD_TIMEOUT``
     - the next check in each lane once the value arrives. Open slots are
       judged by the new cap from then on.
   * - ``LANE_ENABLE``
     - the first slot the tracker opens after the value arrives. A newly
       enabled lane is dead until aligned and a marker is accepted.
   * - ``LATENCY``
     - frames scheduled after the value reaches sys40. A frame that would
       start inside the previous frame of its pair is delayed and flagged.
   * - ``REGION_MAP0`` to ``REGION_MAP2``
     - the first slot completed after the value reaches sys40. A slot that
       already holds summaries then is summed again under the new map when
       it completes. Each such pass holds the completion tracker for up to
       28 sys40 cycles (0.7 us), which delays the frame of that slot and of
       any slot that completes during the pass by as much. Near the
       ``LATENCY`` floor these frames carry the delayed flag.
   * - ``RETENTION``, ``POOL_LOW_MARK``
     - the reclaimer's next test.
   * - ``EXPIRY``, ``POOL_CRITICAL_MARK``
     - the scanner's next entry.
   * - ``BUSY_QUEUE_LEVEL``, ``POOL_BUSY_MARK``
     - the busy output within 100 ns.
   * - ``REFUSE_TIME``
     - the next epoch change. A refusal under way keeps its end.
   * - ``CONTROL`` bit 0
     - the next request admitted.
   * - ``MAC_HIGH``, ``MAC_LOW``, ``IP_ADDRESS``, ``PORTS``
     - the next frame received or sent. The reply to the request that wrote
       them still leaves with the old values.


Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - While the logic behind it is in reset
   * - ``lane_p``, word80 side in reset
     - Symbols are ignored. Nothing is counted.
   * - ``request_p``, word80 right or core80 in reset
     - Requests are lost without an answer.
   * - ``prim_p``, word80 side in reset
     - No symbols. With sys40 in reset the pair sends idles.
   * - ``busy_p``
     - High while core80 is in reset.
   * - SRAM pins, sram100 in reset
     - ``sram_ce_n`` high, ``sram_dq`` released.
   * - RGMII transmit, tx125 in reset
     - No frame starts, and a frame being sent is cut and lost.
   * - RGMII receive, rx125 or core80 in reset
     - Frames are dropped.


Pins and banks
--------------

The front-end cables enter at the left and right edges, so the four side
banks carry every LVDS pair and run at 2.5 V. Bank 7 (left, upper) holds the
system clock pair on the input that feeds the upper-left PLL, lanes 0 to 5,
six SRAM lines and the reserved pair of lane 24. Bank 6 (left, lower) holds
lanes 6 to 11, primitive pairs 0 and 1 and housekeeping. Bank 2 (right, upper)
holds lanes 12 to 17, the request and busy pairs and the reserved pair of
lane 25. Bank 3 (right, lower) holds lanes 18 to 23, primitive pairs 2 and 3,
the RGMII and management lines and the crystal input. The SRAM takes the top
banks 0 and 1 at 2.5 V. The bottom of the CABGA381 package has only bank 8,
whose 13 pins double as configuration pins, so it carries just the SPI flash at
3.3 V. LVDS outputs sit on the A pin of a true differential pair.

The ports use 158 of the 205 user I/O, and the two reserved lane pairs take 4
more. The pin and bank plan that follows is generated from the constraints
file and is the authority for every pin.

.. include:: pins.rst
