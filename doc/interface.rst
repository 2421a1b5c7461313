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
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - 1 each
     - LVCMOS33
     - configuration flash select and data in
   * - ``flash_wp_n``, ``flash_hold_n``
     - out
     - 1 each
     - LVCMOS33
     - configuration flash, held inactive (high)
   * - ``flash_miso``
     - in
     - 1
     - LVCMOS33
     - configuration flash data out
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS25
     - push button, resets every domain while low
   * - ``i2c_scl``, ``i2c_sda``
     - inout
     - 1 each
     - LVCMOS25
     - housekeeping I2C bus, open drain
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
dead, ``led[3]`` a clock loss seen since counters were last cleared.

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
of the widest error-free span, and aligns on the comma. The range of that scan
against the bit and the margin it leaves are in the I/O timing budgets
(section Front-end lanes and request). A lane keeps an error count that rises
by one at every code or disparity error and falls by one every 16 symbols. It
loses alignment when the count reaches 16, for example after 17 errors in a
row, and then aligns again. The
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
``REQUEST_LINK_ERRORS``. The register counts one for every symbol with a
code or disparity error, in a frame or between requests, and one for every
frame broken by a control symbol. A code error that leaves the other running
disparity makes the next unbalanced symbol a disparity error too, so such a
frame counts 2. A request frame lasts 343.75 ns, so the link carries
at most 2.9 M requests a second.

Every request that is received whole is answered exactly once on the event
port. Answers are started in the order the requests arrived, and up to four
are in progress at once, so datagrams of different requests can interleave.
A request that finds the queue full, or its 64-entry input FIFO full, is
dropped without an answer and counted in ``REQUESTS_RECEIVED`` and
``REQUESTS_DROPPED``. The FIFO fills only when the trigger processor goes on
sending more than 10 us after busy. A reset of core80 loses the requests the
queue and the FIFO hold.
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
       admission, which follows arrival at once except while the store
       starts)
   * - expired
     - one header-only datagram with the expired flag (data already freed,
       refused, or pending 45 ms after its window start)
   * - aborted
     - the event ends early, its last datagram carries the aborted flag

A data request is served once its last slot is readable, which is at most
22 us after that slot's end plus the time to retire its writes. Requests
behind a waiting data request wait with it. A request that waits, for example
while the host withholds credits, still gets every hit of its window and the
incomplete-lane mask and gap flag of its own slots, up to its expiry. The
ECC-error flag marks a slot whose page-table entry or slot information could
not be read.

The request link is clocked from the system clock. A request that arrives while
the system clock is lost, or before the link has aligned again after it
returns, is lost without an answer or a count. The link aligns about 50 us
after its word80 side leaves reset, which can wait for the burst buffers to
drain (specification, Clock loss). Requests queued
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
set by ``LATENCY``, and it lies in ``[D, D + 56.25 ns)`` while the word80
dividers of the last lane's side and of the pair's side run in the same phase,
except for a frame with the delayed flag. Such a frame starts right after the
previous frame of its pair, at most two symbols (62.5 ns) after its scheduled
instant while ``LATENCY`` is not changed. After a reset of one word80 side
alone the divider phases can differ, and a frame whose last lane sits on the
other side can then move by 6.25 ns either way (specification, section
Latency). Slots closed during
a clock loss, while sys40 is in reset or across a time gap get no frame. The
next frame carries the gap flag, and the resync flag after a loss or reset.
The first frame after a loss therefore has flags 0x03, or 0x0B when a new
epoch starts.
While its word80 side is in reset a pair carries no symbols. A sys40 reset
also resets both word80 sides. It cuts a frame under way short, by K28.5 or by the line falling
quiet, and the pairs carry no symbols until their side is released. The first
symbol after the line starts again may be broken, and the receiver aligns on
the K28.5 that follows.


Busy pair
---------

``busy_p`` is a level, high when busy. It follows its conditions within 8 core80
cycles (100 ns):

* at least ``BUSY_QUEUE_LEVEL`` requests queued (default 1024),
* fewer than ``POOL_BUSY_MARK`` free pages (default 256),
* core80 in reset, or board time not yet set,
* admission waiting for the store to start after power-up, a core80 or
  sram100 reset or a new epoch (about 110 us after power-up and 20 us after
  the others with aligned lanes, see the specification, section Request
  queue, expiry and busy),
* board time running on the crystal in core80, which a sys40 reset causes as
  well as a clock loss, until sys40 has board time again.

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
writes can follow each other on every cycle. The pin timing, with the assumed
SRAM and trace figures marked, is in the I/O timing budgets (section SRAM).


Ethernet
--------

The PHY link is RGMII at 1000 Mb/s full duplex only, with 2.5 V signalling. The
board forwards ``rgmii_txc`` from tx125 through an ODDR and an output delay
of 80 taps, a quarter period, so the clock edge lies in the middle of the data
eye and the PHY must add no transmit delay.
TXC stays low until that delay has been set after each tx125 reset. The
design has eight global clocks, the most that can all reach block RAM, which
is why the quarter period does not come from a second PLL phase. Receive data arrive edge-aligned with
``rgmii_rxc``, and the board delays its data inputs by a fixed 80 taps to place
its own sampling point, so the PHY must add no receive delay either. The
timing of both directions is in the I/O timing budgets (sections RGMII
transmit and RGMII receive). The management interface is not used, and the PHY
is set up by its strap pins. ``phy_reset_n`` stays low until PLL_ETH has locked.


Configuration flash
-------------------

The board reaches its SPI configuration flash from the register port, so a
new image can be written in the field. The host describes one SPI transfer in
``FLASH_CONTROL`` and the board runs it: chip select low, the command byte,
the three bytes of ``FLASH_ADDRESS`` if asked for, then up to 256 data bytes,
and chip select high again. Data bytes of a write come from the 256-byte
``FLASH_DATA`` window and bytes read from the flash go into it. Byte n of the
data phase is byte ``n mod 4`` of window word ``n / 4``, most significant
first, so the window reads in the same order as the flash.

The link runs in SPI mode 0 at 40 MHz (core80 / 2). The clock leaves on the
dedicated configuration clock pin through ``USRMCLK``, and the data lines are
ordinary pins of bank 8. The flash must therefore accept its plain read
command (0x03) at 40 MHz. The board takes each bit from ``flash_miso`` a
whole clock period after the falling edge that launched it. Chip select
stays high for at least 112.5 ns between transfers, and ``flash_wp_n`` and
``flash_hold_n`` stay high.

With the wait bit set, the board follows the transfer with status reads
(0x05), one every 537.5 ns, until bit 0 (write in progress) reads 0. The
transfer ends only then, so the host polls ``FLASH_CONTROL`` alone and never
has to issue the status command for an erase or a program. After 2^22 status
reads (2.25 s) the board gives up and sets the timeout flag. That covers a
64 KiB erase, but not a chip erase, which the host must poll with 0x05 reads
of its own.

.. list-table:: ``FLASH_CONTROL``
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - command
     - command byte sent first
   * - 15:8
     - status
     - read only, the status byte of the last status read of a wait
   * - 24:16
     - length
     - data bytes, 0 to 256, larger values are clipped to 256
   * - 25
     - address
     - send ``FLASH_ADDRESS`` (23:0) after the command, most significant
       byte first
   * - 26
     - write
     - data bytes come from ``FLASH_DATA``, otherwise they are read into it
   * - 27
     - wait
     - poll the status register after the transfer until the flash is idle
   * - 29
     - timeout
     - read only, the last wait gave up
   * - 31
     - start, busy
     - writing 1 starts the transfer, and the bit reads 1 until it has ended

A write with bit 31 clear only stores the fields. Reads return the fields of
the last accepted write. While a transfer runs, writes to ``FLASH_CONTROL``
and ``FLASH_ADDRESS`` are refused with status 3 and change nothing.
``FLASH_DATA`` can be read and written at any time. After a read of n bytes
that is not a multiple of four, the rest of the last word reads 0, and words
past it keep their contents. The window is not cleared by a reset.

The commands of the usual 24-bit SPI NOR flash are set up as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Operation
     - ``FLASH_CONTROL``
     - Result
   * - identify (0x9F)
     - 0x8003009F
     - JEDEC identity in word 0, bits 31:8
   * - read status (0x05)
     - 0x80010005
     - status byte in word 0, bits 31:24
   * - write enable (0x06)
     - 0x80000006
     -
   * - 4 KiB sector erase (0x20)
     - 0x8A000020
     - the sector at ``FLASH_ADDRESS`` reads 0xFF
   * - 64 KiB block erase (0xD8)
     - 0x8A0000D8
     - the block at ``FLASH_ADDRESS`` reads 0xFF
   * - page program (0x02), 256 bytes
     - 0x8F000002
     - the window is programmed into the page at ``FLASH_ADDRESS``
   * - read (0x03), 256 bytes
     - 0x83000003
     - 256 bytes from ``FLASH_ADDRESS`` in the window

Note that a page program only clears bits, and that bytes past the end of
the 256-byte page wrap to its start, so a full page must start on a page
boundary. A field update runs like this:

#. Identify the flash and compare the JEDEC identity with the expected part.
#. For every 4 KiB sector of the image, write enable, set
   ``FLASH_ADDRESS``, erase with the wait bit, and wait until bit 31 of
   ``FLASH_CONTROL`` clears. Bit 29 must be clear and bits 15:8 must read 0.
#. For every page, write the 64 words of ``FLASH_DATA``, write enable, set
   ``FLASH_ADDRESS`` and program with the wait bit, then wait for bit 31.
#. Read every page back and compare it with the image.

The board loads the new image at its next configuration, which this design
does not start.


Housekeeping I2C bus
--------------------

The housekeeping devices sit on one I2C bus with ``i2c_scl`` and
``i2c_sda`` as open-drain lines. The board is the only master. It pulls a
line low or releases it, and the board's pull-up resistors raise it. The host
runs the bus one operation at a time through ``I2C_CONTROL``, with up to four
data bytes in ``I2C_DATA`` (byte 0 in bits 31:24 is the first on the bus).

An operation can start with a START and the address byte, moves 0 to 4 data
bytes, and can end with a STOP. Without a STOP the board keeps SCL low and
holds the bus, so the next operation either carries on with more bytes or
starts again with a repeated START. That is how a device register is read:
one operation writes the register pointer without a STOP, and a second one
with START and STOP reads the data. The board acknowledges every byte it
reads except the last byte of an operation that ends with a STOP. A byte
that the device does not acknowledge ends the operation at once with a STOP
and sets the address or data NACK flag. If SCL or SDA is low when a START
from an idle bus is due, nothing is sent and the bus busy flag is set.

The bus runs at 100 kHz or 400 kHz from core80. A bit takes five ticks of
2 us or 0.5 us, three with SCL low and two with SCL high, and SDA changes
one tick after SCL falls. The high time is counted from the moment SCL is
seen high, so a device can stretch the clock. A device that holds SCL low
for 2^14 ticks (8.2 ms at 400 kHz, 32.8 ms at 100 kHz) makes the board
release both lines and end the operation with the clock held flag. A START holds SDA low for two
ticks before SCL falls, a repeated START first leaves both lines high for
three ticks, and after a STOP the bus stays free for three ticks before the
operation ends.

.. list-table:: ``I2C_CONTROL``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - device
     - 7-bit device address
   * - 7
     - read
     - data bytes are read into ``I2C_DATA``, otherwise written from it
   * - 10:8
     - count
     - data bytes, 0 to 4, larger values are clipped to 4
   * - 12
     - start
     - send a START, or a repeated START while the bus is held, and the
       address byte
   * - 13
     - stop
     - end with a STOP and release the bus
   * - 14
     - fast
     - 400 kHz, otherwise 100 kHz
   * - 16
     - address NACK
     - read only, the address byte was not acknowledged
   * - 17
     - data NACK
     - read only, a written data byte was not acknowledged
   * - 18
     - bus busy
     - read only, a line was low when the START was due
   * - 19
     - clock held
     - read only, a device held SCL low past the limit
   * - 31
     - go, busy
     - writing 1 starts the operation, and the bit reads 1 until it has
       ended

Reads return the fields of the last accepted write and the flags of the last
operation, which an operation clears when it starts. A read operation clears
``I2C_DATA`` as it starts and fills bytes 0 upward. While an operation runs,
writes to ``I2C_CONTROL`` and ``I2C_DATA`` are refused with status 3.

For example, to write 0x1234 to register 2 of the device at 0x48 and read
register 0 back at 400 kHz, the host writes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Value
     - Bus
   * - ``I2C_DATA``
     - 0x02123400
     -
   * - ``I2C_CONTROL``
     - 0x80007348
     - START, 0x90, 0x02, 0x12, 0x34, STOP
   * - ``I2C_DATA``
     - 0x00000000
     -
   * - ``I2C_CONTROL``
     - 0x80005148
     - START, 0x90, 0x00, bus held
   * - ``I2C_CONTROL``
     - 0x800072C8
     - repeated START, 0x91, two bytes in, STOP

and after each write to ``I2C_CONTROL`` waits until bit 31 reads 0.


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

Received frames wait for core80 in a 4 KB FIFO, and a frame is taken only if
the FIFO has room for one of the largest size when its SFD arrives. Otherwise
it is dropped and counted in ``RX_BAD_FRAMES``, whatever its address. The FIFO
fills only while a register request waits behind another one that is still
running. A request of 64 lane-counter reads on a side that does not answer
runs for about 225 us, and at line rate about 35 small frames fit behind it.
A host that sees ``RX_BAD_FRAMES`` rise reads ``CREDITS`` to learn which of
its credits arrived, and sends lost register requests again. One ARP request
waits for its reply at a time, so an ARP request that arrives while the
reply to an earlier one waits to be sent (up to one event datagram, about
5 us) is ignored without a count, and the host's ARP retry covers it.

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
setting reads back clipped. A write to an RW setting keeps the bits that the
table gives and drops the higher ones, so 9000 written to a pool mark reads
back 808. Every register returns to its default after a
reset of core80, except the ``FLASH_DATA`` window.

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
     - bit 0 accept requests (1), bit 1 clear counters (self-clearing), other
       bits dropped
   * - 0x010
     - STATUS
     - RO
     - bit 0 sys40 present, 1 board time set, 2 busy, 3 PLL_SYS lock,
       4 PLL_XTAL lock, 5 PLL_ETH lock, 6 refusing requests (board time
       not set, the refusal time after an epoch change, or ``CONTROL`` bit
       0 clear), 7 clock loss seen since last clear, 9:8 ``board_id`` pins
   * - 0x014
     - BOARD_TIME
     - RO
     - core80 copy of board time
   * - 0x018
     - EPOCH
     - RO
     - epoch count. A core80 reset sets it to 1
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
     - 0, 32 bits
   * - 0x02C
     - DOMAIN_RESET
     - RW
     - bits 0 sys40, 1 word80 left, 2 word80 right, 3 core80, 4 sram100,
       5 tx125, 6 rx125, other bits dropped. Self-clearing, reads 0
   * - 0x100
     - LANE_ENABLE
     - RW
     - all lanes of the build, bits 25:0
   * - 0x104
     - TOLERANCE
     - RW
     - 80, larger values are clipped to 1,792 (the whole 32-bit value is
       compared)
   * - 0x108
     - CAP
     - RW
     - 880, clipped to 1,792 less TOLERANCE. A CAP written higher reads
       back clipped and is given back when TOLERANCE is lowered
   * - 0x10C
     - DEAD_TIMEOUT
     - RW
     - 4000, bits 15:0
   * - 0x110
     - LATENCY
     - RW
     - 100, larger values are clipped to 116, smaller than 50 raised to 50
       (the whole 32-bit value is compared)
   * - 0x114
     - RETENTION
     - RW
     - 1,600,000, 32 bits, larger values are clipped to it
   * - 0x118
     - EXPIRY
     - RW
     - 1,800,000, 32 bits
   * - 0x11C
     - POOL_LOW_MARK
     - RW
     - 512, bits 12:0
   * - 0x120
     - POOL_BUSY_MARK
     - RW
     - 256, bits 12:0
   * - 0x124
     - POOL_CRITICAL_MARK
     - RW
     - 128, bits 12:0
   * - 0x128
     - BUSY_QUEUE_LEVEL
     - RW
     - 1024, bits 11:0
   * - 0x12C
     - REGION_MAP0
     - RW
     - lanes 0-9, 3 bits each, lane 0 lowest, 0x1A489200, bits 29:0
   * - 0x130
     - REGION_MAP1
     - RW
     - lanes 10-19, 0x36B6C91B, bits 29:0
   * - 0x134
     - REGION_MAP2
     - RW
     - lanes 20-25, 0x0003BFFE, bits 17:0
   * - 0x138
     - REFUSE_TIME
     - RW
     - 800,000, 32 bits
   * - 0x140
     - MAC_HIGH
     - RW
     - 0x0200, bits 15:0
   * - 0x144
     - MAC_LOW
     - RW
     - 0x00000010, 32 bits
   * - 0x148
     - IP_ADDRESS
     - RW
     - 0xC0A8010A, 32 bits
   * - 0x14C
     - PORTS
     - RW
     - event port (31:16) 5000, register port (15:0) 5001, 32 bits
   * - 0x150
     - ECC_INJECT
     - RW
     - bits 1:0 table (0 next, 1 slot, 2 pin), bit 2 double error, bit 3 arm
       (cleared when the next write of that table has taken the error),
       bits 3:0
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
     - queue or request FIFO full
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
     - bad FCS, IPv4 checksum or length, or no room (section Framing)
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
     - datagrams cut by a reset of tx125, which count in DATAGRAMS_SENT too
   * - 0x278
     - EARLY_EXPIRIES
     - RO
     - requests expired early below the critical mark, before they were
       older than ``EXPIRY``
   * - 0x27C
     - SUMMARIES_DROPPED
     - RO
     - slot summaries the tracker took but could not add, for a lane
       enabled at that moment: before board time was loaded, for a
       completed slot, or beyond the eight slots in flight. Summaries that
       a side sends for slots before its return slot after a reset of its
       own are ignored and not counted (specification, section Completion)
   * - 0x280
     - PRIMITIVES_DELAYED
     - RO
     - frames sent with the delayed flag
   * - 0x400
     - LANE_COUNTERS
     - RO
     - lane L counter C at 0x400 + 0x40 L + 4 C
   * - 0xC00
     - FLASH_DATA
     - RW
     - 64 words, the data bytes of a flash transfer (see Configuration
       flash)
   * - 0xD00
     - FLASH_CONTROL
     - RW
     - flash transfer and its state, 0
   * - 0xD04
     - FLASH_ADDRESS
     - RW
     - flash byte address (23:0), 0
   * - 0xD80
     - I2C_CONTROL
     - RW
     - I2C operation and its flags, 0
   * - 0xD84
     - I2C_DATA
     - RW
     - I2C data bytes, 0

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

A read of a read-only register from ``STATUS`` to ``LANES_DEAD`` or from
``FREE_PAGES`` to ``PRIMITIVES_DELAYED`` returns the register as it stood in
one core80 cycle between the arrival of the request and the answer. All its
bits come from that cycle, except ``STATUS`` bits 7 to 9, which are taken as
the answer leaves. ``RETENTION_NOW`` is formed from board time and the reclaim
pointer of one cycle, so it always equals ``BOARD_TIME`` minus 256 times
``RECLAIM_SLOT`` (modulo 2^32) as the two stood together. Two registers read in
one request come from different cycles.

Lane counters
~~~~~~~~~~~~~

The lane counters of each side of the die are kept in one store in that
side's word clock. A read returns the count of every event of the lane up to
some word80 cycle between the arrival of the request and its answer. A counter
answers within 60 core80 cycles and ``STATE`` within 100. Indices 9 to 14 and lanes
beyond the build's lane count are not mapped. An answer that comes after the
256-cycle limit is dropped and is never returned for a later read.

A clear is ordered with the reads. A read sent after the write of ``CONTROL``
bit 1 finds every lane counter at 0 plus the events that came after the clear
reached the lane's side, and no event is counted both before and after it.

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
     - disparity errors. A symbol at the wrong disparity can count one or
       two, because the next unbalanced symbol may fail the check too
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
   * - request whose first slot is at the reclaim pointer (``RECLAIM_SLOT``)
     - The slot has not been freed, so the request is admitted, pins it and
       the reclaimer stops there. Admission and the reclaimer's test of the
       slot share one pipeline on the pin table, and if the test frees the
       slot first the request is answered as expired. Never both.
   * - request arriving while the store starts (after power-up, a core80 or
       sram100 reset or a new epoch, up to the first slot-table write)
     - It waits for admission until the store has started, when the reclaim
       pointer is set to the epoch's first slot, and is then answered as
       usual.
   * - request arriving at a full queue
     - Dropped without an answer and counted.
   * - request whose window is not yet readable
     - It waits at the head of the queue, and requests behind it wait.
   * - request expiring as it is dispatched
     - Order free. It is answered expired if the scanner marks it first, or
       aborted if it already reached an extractor.
   * - early expiry of a request an extractor is reading
     - The extractor stops reading, ends the event with the aborted flag and
       reports done, and only then are the pins released. An extractor
       waiting for buffer room reports done at once and ends the event when
       room frees.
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
   * - lane counter read followed by ``CONTROL`` bit 1 in one request
     - The read returns the count before the clear.
   * - lane counter read that got no answer in time, then a second read
     - The second read gets its own answer. The late answer of the first,
       if it still comes, is dropped.
   * - write to ``DOMAIN_RESET`` bits 3, 4 or 5 (core80, sram100, tx125)
     - The reply may be lost, and operations after it in the same request
       may not run. The host can confirm the reset by reading back a
       setting it had changed, which has returned to its default.
   * - ``ECC_INJECT`` armed while a write of that table is in flight
     - The error goes into the next write that starts after the arm.
   * - write to ``FLASH_CONTROL`` or ``FLASH_ADDRESS`` while a flash
       transfer runs
     - Refused with status 3. The transfer runs on unchanged.
   * - ``FLASH_DATA`` access during a transfer with data bytes
     - Order free. A read returns the word before or after the transfer
       stored it, and a written word may or may not reach the flash. The
       host waits for ``FLASH_CONTROL`` bit 31 to clear first.
   * - write to ``I2C_CONTROL`` or ``I2C_DATA`` while an I2C operation runs
     - Refused with status 3.
   * - reset of core80 during a flash transfer
     - Chip select rises at once. The flash drops a command cut inside it,
       but an erase or program that it has already taken runs on, so the
       host reads the status (0x05) until the flash is idle before it
       writes again.
   * - reset of core80 during an I2C operation
     - Both lines are released at once. A device that was sending a 0 can
       hold SDA low, and the next START then reports bus busy. The board
       does not clock such a device free.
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
       judged by the new cap from then on. A new ``DEAD_TIMEOUT`` applies at
       once, also to a lane whose watermark already stands still. A ``TOLERANCE`` write clips
       ``CAP`` again in the same cycle, so the lanes never see a sum above
       1,792 ticks.
   * - ``LANE_ENABLE``
     - in the completion tracker, slot S+8 and later, where S is the first
       slot the tracker completes after the value reaches sys40 (the first
       eight slots of an epoch take the value in force when board time is
       loaded). Slots in flight keep the mask they opened with, both for
       the lanes they wait for and for the summaries they add. A lane takes
       the value at once, and a newly enabled lane is dead until aligned and
       a marker is accepted.
   * - ``LATENCY``
     - frames scheduled after the value reaches sys40. A frame that would
       start inside the previous frame of its pair is delayed and flagged.
   * - ``REGION_MAP0`` to ``REGION_MAP2``
     - slot S+8 and later, as for ``LANE_ENABLE``. Every summary of a slot is
       added under the map that the slot opened with, so a frame is never
       summed under two maps and a change never delays a frame. Each of the
       three registers takes effect on its own.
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
     - Symbols are ignored. Nothing is counted. The lane takes words again
       once it has re-aligned, about 60 us after the release.
   * - ``request_p``, word80 right or core80 in reset
     - Requests are lost without an answer, after a word80 right reset
       until the receiver has re-aligned.
   * - ``prim_p``, word80 side or sys40 in reset
     - No symbols (section Primitive pairs).
   * - ``busy_p``
     - High while core80 is in reset.
   * - SRAM pins, sram100 in reset
     - ``sram_ce_n`` high, ``sram_dq`` released.
   * - RGMII transmit, tx125 in reset
     - No frame starts, and a frame being sent is cut and lost. Queued event
       datagrams are sent after the release, once TXC runs.
   * - RGMII receive, rx125 or core80 in reset
     - Frames are dropped, after an rx125 reset also those that start within
       2.6 us of the release. A frame is judged at its SFD, so one whose
       preamble starts in the last cycles of a core80 reset is taken.
       Register requests received whole but not yet taken by core80 are lost
       too and get no reply, so the host sends them again.
   * - flash pins, core80 in reset
     - ``flash_cs_n`` high, the flash clock low.
   * - ``i2c_scl``, ``i2c_sda``, core80 in reset
     - Released.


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
