provins-daq clock and reset plan
================================

The board runs on three PLLs and one clock from the PHY. PLL_SYS follows the
40 MHz system pair and makes sys40 and the 160 MHz edge clock, which a CLKDIVF
on each die edge divides into that side's word80. PLL_XTAL and PLL_ETH run
from the 25 MHz crystal and make core80, sram100, sram100_rd and tx125, so the
store, the registers and the host link keep running when the system clock is
lost. Every domain has its own reset, and the logic that sequences them runs
in core80 on a reset of its own. All of it is in ``clock_reset``.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 16 36

   * - Clock
     - Frequency
     - Source
     - Network
     - Units
   * - sys40
     - 40 MHz
     - PLL_SYS CLKOS
     - global, DCCA
     - board time, completion tracker, primitive builders and frame packer,
       the sys40 ends of the summary, frame and slot-information FIFOs
   * - edge160 left, right
     - 160 MHz
     - PLL_SYS CLKOP through ECLKSYNCB, on the right through ECLKBRIDGECS
       first
     - edge clock of banks 6 and 7 (left), 2 and 3 (right)
     - IDDRX2F of the lanes and the request link, ODDRX2F of the primitive
       pairs
   * - word80 left, right
     - 80 MHz
     - CLKDIVF /2 of the side's edge clock
     - global, promoted by nextpnr
     - lane receivers and the write side of their burst buffers, summary
       collector, lane counter store, primitive transmitters, and on the
       right the request receiver
   * - core80
     - 80 MHz
     - PLL_XTAL CLKOS
     - global, DCCA
     - merge tree, page writer, page table, request queue, extractors,
       event builder and the MAC's core side, registers, flash and I2C
       access, core80 board time, the reset control
   * - sram100
     - 100 MHz
     - PLL_XTAL CLKOP
     - global, DCCA
     - SRAM arbiter, address and control registers, forwarded SRAM clock
   * - sram100_rd
     - 100 MHz
     - PLL_XTAL CLKOS2, 247.5 degrees behind sram100
     - global, DCCA
     - SRAM data registers (ODDRX1F out, IDDRX1F in) and the bus enable
   * - tx125
     - 125 MHz
     - PLL_ETH CLKOP
     - global, DCCA
     - transmit MAC, RGMII output registers, TXC
   * - rx125
     - 125 MHz
     - ``rgmii_rxc`` pin L19 (PCLKT3_0)
     - global, promoted by nextpnr
     - receive MAC, RGMII input registers and their delay stepper

PLLs
~~~~

Every PLL is an EHXPLLL with its feedback taken from CLKOP, CLKI_DIV of 1 and
no dynamic phase control. The sites are those nextpnr chose on the run of
7f49b1d. The clock-pin run of the run record "Edge clocks of both sides from
one system PLL" used the same three corners.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 12 18

   * - PLL
     - Site
     - Input
     - CLKFB_DIV
     - VCO
   * - PLL_SYS
     - upper left, X1/Y4
     - ``sys_clk_p``, A4 (ULC_GPLL0T_IN), its dedicated input
     - 4
     - 640 MHz
   * - PLL_XTAL
     - lower right, X124/Y94
     - ``xtal_25m``, U16 (LRC_GPLL0T_IN), its dedicated input
     - 4
     - 800 MHz
   * - PLL_ETH
     - upper right, X125/Y4
     - ``xtal_25m`` over the clock routing
     - 5
     - 625 MHz

=========  ========  ==========  ===  ======  ======  =========  ============
PLL        Output    Clock       DIV  CPHASE  FPHASE  Frequency  Phase
=========  ========  ==========  ===  ======  ======  =========  ============
PLL_SYS    CLKOP     edge160     4    3       0       160 MHz    0
PLL_SYS    CLKOS     sys40       16   15      0       40 MHz     0
PLL_XTAL   CLKOP     sram100     8    7       0       100 MHz    0
PLL_XTAL   CLKOS     core80      10   9       0       80 MHz     0
PLL_XTAL   CLKOS2    sram100_rd  8    12      4       100 MHz    6.875 ns
PLL_ETH    CLKOP     tx125       5    4       0       125 MHz    0
=========  ========  ==========  ===  ======  ======  =========  ============

A CPHASE of DIV - 1 gives no shift. Each CPHASE step beyond it delays the
output by one VCO period and each FPHASE step by an eighth of one. PLL_XTAL
runs its VCO at 800 MHz, the top of the device's 400 to 800 MHz range, where
one VCO period is 1.25 ns (45 degrees of sram100) and a fine step 5.625
degrees. ``clock_reset`` takes the sram100_rd phase in degrees
(``SRAM_RD_PHASE``, set to 248 by ``provins_top``) and rounds it down to 44
eighths, so sram100_rd lags sram100 by 247.5 degrees or 6.875 ns. The SRAM
capture rests on that figure (I/O timing budgets, section SRAM). Note that
the module's own default of 90 degrees is not the value the board uses.

The crystal pin is the dedicated input of the lower-right PLL only, so
PLL_ETH reaches it over the general clock routing. Nothing in the flow
checks the jitter that adds to tx125.

Edge and word clocks
~~~~~~~~~~~~~~~~~~~~

PLL_SYS has no dedicated route to the right edge-clock tree, so CLKOP reaches
the right ECLKSYNCB through an ECLKBRIDGECS. Both bridge inputs carry CLKOP,
because nextpnr cannot route a constant to the unused one. nextpnr promotes
edge160 left to ECLK0 of banks 6 and 7 and edge160 right to ECLK1 of banks 2
and 3. The skew that the bridge adds between the two sides has not been
measured.

Each side's CLKDIVF divides its edge clock by two. The side's word80
sequencer restarts the divider on a quiet clock. It stops the edge clock
(ECLKSYNCB ``STOP``) for 48 core80 cycles and holds the CLKDIVF in reset in
cycles 16 to 31 of that stop. The phase in which the divider starts against
sys40 can't be read by any logic. Both sides restart together at power-up
and after a clock loss, but a reset of one word80 side restarts only its own
divider, which moves the primitive latency (specification, section Latency).

Global clocks
~~~~~~~~~~~~~

The design uses eight globals: sys40, core80, sram100, sram100_rd and tx125
through their own DCCA, and the two word80 clocks and rx125 as nextpnr
promotes them. Only globals 0 to 7 reach block-RAM clock pins, and with a
ninth global one block-RAM clock ran on general routing (run record "First
place and route of the whole design"). The RGMII TXC therefore takes its
quarter period from an output delay, not from a second tx125 phase. On the run
of 7f49b1d nextpnr gave globals 0 to 7 to rx125, word80 left, word80 right,
tx125, sys40, sram100_rd, sram100 and core80. The order follows cell order
and can change between netlists.

Clocks at the pins
~~~~~~~~~~~~~~~~~~

===================  ===========================  ==========================================
Pin                  Clock                        Made by
===================  ===========================  ==========================================
``sram_clk`` (D11)   sram100, inverted            ODDRX1F with D0 low and D1 high
``rgmii_txc`` (L18)  tx125, 2.0 ns late           ODDRX1F and a DELAYF stepped to tap 80
                                                  (25 ps a tap, assumed), held low until
                                                  the delay is set after each tx125 reset
flash clock          40 MHz (core80 / 2)          ``flash_spi`` logic, out through
                                                  ``USRMCLK`` on the configuration clock pin
``i2c_scl`` (K5)     100 or 400 kHz               ``i2c_master`` logic, open drain
===================  ===========================  ==========================================

Constraints
~~~~~~~~~~~

The LPF gives ``sys_clk_p`` 40 MHz, ``xtal_25m`` 25 MHz and ``rgmii_rxc``
125 MHz, and names the six PLL output nets with their frequencies. nextpnr
derives the same figures from the PLL settings, and it derives 160 MHz for the
edge clocks behind ECLKSYNCB and 80 MHz for the word clocks behind CLKDIVF.
The net names hold while ``provins_top`` calls its ``clock_reset`` instance
``u_clock``. A missing net only gives a warning, and the derived constraint
then remains.


Clock relations
---------------

Two clocks are related when one PLL makes both with a fixed phase, or when
one is divided from the other. Every other pair is asynchronous, and data
passes between them only through the synchronizers listed under Crossings.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Clocks
     - Relation
     - Paths between them
   * - edge160 and word80 of one side
     - divided by CLKDIVF
     - the DDR cells' gearing only
   * - sys40 and edge160
     - PLL_SYS, in phase
     - none, because edge160 clocks only the DDR cells
   * - core80 and sram100
     - PLL_XTAL, edges coincide every 50 ns
     - none but the FIFOs and Gray counts of ``sram_ctrl``
   * - sram100 to sram100_rd
     - PLL_XTAL, capture 6.875 ns after launch
     - write data and the bus enable, a timed path
   * - sram100_rd to sram100
     - PLL_XTAL, capture 3.125 ns after launch
     - captured read data, a timed path
   * - sys40 and word80
     - asynchronous, because the divider's start phase is unknown
     - FIFOs and handshakes
   * - word80 left and word80 right
     - asynchronous
     - none
   * - a PLL_SYS clock and a crystal clock
     - asynchronous
     - FIFOs, handshakes and level synchronizers
   * - core80 and tx125
     - asynchronous (two PLLs on one crystal, no phase relation)
     - FIFOs
   * - rx125 and any other clock
     - asynchronous
     - FIFO, handshake and toggle

nextpnr-ecp5 times each clock against its own period and reports hold on no
path, so ``scripts/hold_check.py`` checks hold on the routed design for every
related pair, with the phases that CPHASE and FPHASE give (README, Hold). On
79dd15f seed 2 that was eleven related pairs, 127,201 endpoints and a worst
margin of 0.347 ns, with 90 asynchronous pairs listed and not checked (run
record "Hold analysis of routed designs").


Crossings
---------

Each synchronizer flop carries ``async_reg``. A crossing that carries a word
either writes it into a dual-clock FIFO with Gray pointers or holds it still
in a source register until a toggle has reached the destination, so the
destination never samples it while it changes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 26 16

   * - From
     - To
     - Data
     - Synchronizer
     - Module
   * - word80, each side
     - core80
     - burst-buffer entries, one FIFO per lane
     - ``async_fifo`` 1024 x 36
     - ``provins_top``
   * - word80 right
     - core80
     - trigger requests
     - ``async_fifo`` 64 x 80
     - ``provins_top``
   * - word80 right
     - core80
     - request-dropped toggle
     - ``cdc_sync`` of a toggle, neither end reset
     - ``provins_top``
   * - word80, each side
     - sys40
     - slot summaries and sync reports
     - ``async_fifo`` 32 deep
     - ``summary_collector``
   * - word80, each pair
     - core80
     - frame-sent and delayed-frame toggles
     - ``cdc_sync`` of a toggle, neither end reset
     - ``primitive_counts``
   * - sys40
     - word80, each pair
     - frame words and due tick
     - ``async_fifo`` 16 x 64
     - ``primitive_tx``
   * - sys40
     - word80 (each side), core80
     - free-running tick
     - 32-bit Gray code through ``cdc_sync``
     - ``time_bridge``
   * - sys40
     - word80 (each side), core80
     - offset, first slot, valid flag, epoch, sync request
     - ``cdc_bus``, sent on a change, every 256 sys40 cycles and as the
       destination leaves reset
     - ``time_bridge``
   * - sys40
     - core80
     - slot information
     - ``async_fifo`` 32 deep
     - ``completion_tracker``
   * - core80
     - sys40
     - continue time after a loss
     - ``cdc_bus``
     - ``core_time``
   * - core80
     - sys40, word80 (each side)
     - settings
     - ``settings_bridge``
     - ``provins_top``
   * - core80
     - sys40, word80 (each side)
     - counter clear
     - ``cdc_pulse``, pulses at least 16 core80 cycles apart
     - ``provins_top``
   * - word80, sys40
     - core80
     - request link errors, dropped summaries
     - ``settings_bridge``
     - ``provins_top``
   * - core80
     - word80, each side
     - lane counter reads and clears, and their answers back
     - ``cdc_bus`` of 12 bits in, 34 bits back
     - ``lane_stat_bridge``
   * - core80
     - sram100
     - writes
     - ``async_fifo`` 512 x 57
     - ``sram_ctrl``
   * - core80
     - sram100
     - read addresses, four ports
     - ``async_fifo`` 16 x 21 each
     - ``sram_ctrl``
   * - sram100
     - core80
     - read data, four ports
     - ``async_fifo`` 16 x 36 each
     - ``sram_ctrl``
   * - sram100
     - core80
     - retired writes and four bus counters
     - 4-bit Gray step count
     - ``sram_count_cdc``
   * - sram100
     - sram100_rd
     - write data and bus enable
     - related path, 6.875 ns
     - ``sram_phy``
   * - sram100_rd
     - sram100
     - captured read data
     - related path, 3.125 ns
     - ``sram_phy``
   * - core80
     - tx125
     - event datagrams, register replies and ARP answers, their tokens
     - ``async_fifo`` 1024 x 36, 512 x 36 and two 16 x 1
     - ``net_stack``
   * - rx125
     - core80
     - received frames
     - ``async_fifo`` 1024 x 36
     - ``net_stack``
   * - rx125
     - core80
     - bad-frame toggle
     - ``cdc_sync``
     - ``net_stack``
   * - core80
     - rx125
     - board MAC address
     - ``cdc_bus``
     - ``net_stack``
   * - core80
     - sys40
     - absent level of each side
     - ``cdc_sync``
     - ``completion_tracker``
   * - word80
     - core80
     - lane aligned and dead flags
     - ``cdc_sync``, levels
     - ``provins_top``
   * - core80, sys40
     - sys40, core80
     - presence ping and its echo
     - ``cdc_sync`` each way
     - ``clock_reset``
   * - PLL lock outputs
     - core80
     - PLL_SYS and PLL_ETH lock, PLL_ETH lock for ``phy_reset_n``
     - ``cdc_sync``
     - ``clock_reset``, ``net_top``
   * - pins
     - core80
     - ``board_id``, ``i2c_scl``, ``i2c_sda``
     - ``cdc_sync``
     - ``registers``, ``i2c_master``

Resets cross too. A reset enters every domain through ``reset_sync``. Either
side's reset clears both sides of an ``async_fifo``, of a ``lane_stat_bridge``
and of a primitive pair's hand-over, with three exceptions. A tx125 reset
only pauses both sides of the event frame FIFO and its token FIFO, which
keep every word (``KEEP_ON_READ_RESET``). A core80 reset still clears them.
A word80 right reset only refuses writes to the request FIFO, whose
requests stay for core80 (``KEEP_ON_WRITE_RESET``).
``settings_bridge`` sees the destination's reset in the source and sends its
word again. The network stack sees the tx125
and rx125 resets in core80 and the core80 reset in tx125 and rx125. A core80
reset also clears the sram100 side of ``sram_ctrl`` and its step counters, and
the sys40 end of the continue handshake in ``core_time``. The counter-clear
toggles into sys40 and word80 follow the control reset, so a core80 reset
sends no clear.

A sys40 reset never clears the Gray count of ``time_bridge``. The count stands
still until the destination has taken a handshake word without a time, and it
moves again one sys40 cycle before any word with a time can leave. Each
destination therefore drops its copy of board time before it can see the
restarted count, whatever the handshake's phase or the skew of the count bits.
A cleared count would let a destination add the restarted count to the old
offset while the old valid flag still stands. In core80 that reads as a forward
step of up to 2^31 ticks once the count has passed 2^31, and in word80 as a
jump of the lanes' board time before their side is held in reset.

Bounds
~~~~~~

``scripts/timing_summary.py`` takes, for every pair of different clocks in the
report of a routed seed, the worst path that nextpnr lists. An asynchronous
pair is held to the shorter of its two periods. That bound is never longer
than the source period, which is the skew a Gray pointer or count can take
before a sample sees two of its bits change. A FIFO word or a handshake word
has been still for at least two destination cycles when the destination reads
it, so the same bound leaves it a cycle to spare.

The two SRAM paths between sram100 and sram100_rd are timed paths of one PLL,
and nextpnr checks neither of them against its window. The script holds each
to the time from the launch edge to the capture edge, less the setup of the
capture register that ends the path in nextpnr's report. Write data and the
bus enable leave sram100 and are taken by sram100_rd 6.875 ns later. Read data
leave the IDDRX1F on sram100_rd and are taken by sram100 3.125 ns later. A
seed whose report has no path for either pair fails, because sram100_rd has no
path of its own and nextpnr would otherwise leave the pair out silently.

=============================  =============================
Clocks                         Bound ns
=============================  =============================
word80 and core80              12.5, either direction
word80 and sys40               12.5, either direction
sys40 and core80               12.5, either direction
core80 and sram100             10.0, either direction
core80 and tx125               8.0, either direction
core80 and rx125               8.0, either direction
sram100 to sram100_rd          6.875 less the capture setup
sram100_rd to sram100          3.125 less the capture setup
=============================  =============================

On the routed seeds 10, 13 and 16 of the head's RTL, d58229b, every pair is
inside its bound. The closest is tx125 to core80 with 6.796 ns against 8 ns
(seed 13). The SRAM pairs take at most 1.673 ns from sram100 to sram100_rd
against 6.775 ns, and 1.829 ns from sram100_rd to sram100 against 3.125 ns
(run record "Requests while the store starts, and board time registered
before its compares"). The SRAM controller's own timing run
(``tb/unit/sram_own``, clocks on pins at 133 MHz, no floorplan region) gave
3.97 ns from sram100_rd to sram100, above its bound, because the placer put
the capture register of ``sram_dq[0]`` 75 columns from its pin (run record
"SRAM capture bounds"), so the read capture depends on where the capture
registers are placed and is judged on every seed.

The check has two limits. nextpnr lists one path per pair, so a pair's
figure stands for all its crossings, the 36 read captures included. The
level synchronizers need no bound and are held to the period as well.

Resets
------

Each reset is asserted at once and released on the third edge of its own
clock after its last cause has gone (``reset_sync``, three flops). A domain
whose clock does not run therefore stays in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Reset
     - Held while
   * - control (``clock_reset``'s own logic)
     - ``board_reset_n`` is low or PLL_XTAL is unlocked
   * - core80
     - board reset, PLL_XTAL unlocked, ``DOMAIN_RESET`` bit 3 or bit 4
   * - sram100, sram100_rd
     - board reset, PLL_XTAL unlocked, bit 4
   * - tx125
     - board reset, PLL_ETH unlocked, bit 5
   * - rx125
     - board reset, bit 6
   * - sys40
     - board reset, PLL_SYS unlocked, bit 0, sys40 not seen by the monitor
   * - word80 left, right
     - board reset, or the side's sequencer holds it (control reset, PLL_SYS
       unlocked, sys40 not seen, bit 0, the side's bit 1 or 2)
   * - word80 right, request link error count
     - board reset or PLL_XTAL unlocked, as the control reset
   * - burst-buffer write side
     - the side's sequencer resets the buffers, or core80 is in reset

The control logic covers the stretchers, the sys40 monitor and the two word80
sequencers. It follows only the board reset and PLL_XTAL, so a domain reset
never cuts its own sequence short. ``phy_reset_n`` follows the PLL_ETH lock
alone, so a core80 reset leaves the Ethernet link up. The reset of sram100_rd
is made but unused, because the data, capture and enable registers on it
have no reset.

A ``DOMAIN_RESET`` write gives a one-cycle pulse per bit, which
``clock_reset`` stretches to 32 core80 cycles (400 ns). That is 16 cycles of
sys40, the slowest clock, and more of every other.

Some units take their reset through a register of their own, placed beside
them, because one reset net could not reach across the die in a cycle. The
merger with the page writer, the page table with the request queue, the SRAM
controller, the network stack and each extractor take such a copy of the
core80 reset and leave reset one core80 cycle after the rest of core80. These
copies have no reset of their own and power up asserted, so no unit behind
them sees a core80 edge outside reset before its first reset. The network stack's transmit side takes a copy of the tx125 reset. Each lane
registers its side's reset for its own logic, while its input DDR cell keeps
the shared side reset, because two lanes in one I/O tile must give their DDR
cells the same reset. The lanes see their burst buffers' reset through four
stages, one more than the buffer's own synchronizer, so a lane never sees its
buffer out of reset before it is.

The sys40 monitor
~~~~~~~~~~~~~~~~~

core80 flips a ping every four cycles and sys40 echoes it back through two
synchronizers. The echo flops have no reset, so they run while sys40 is in
reset. The monitor declares sys40 lost after 8 core80 cycles without a change
of the echo, and present again after 32 changes, about 1.6 us of a running
sys40. Losing the echo or the PLL_SYS lock gives one clock-loss pulse in
core80, which ``CLOCK_LOSSES`` counts. The behaviour after a loss is the
specification's (section Clock loss).

Release at power-up
~~~~~~~~~~~~~~~~~~~

=====  ==================================================================
Step   Released
=====  ==================================================================
1      control, core80, sram100 and sram100_rd, once ``board_reset_n`` is
       high and PLL_XTAL has locked
2      tx125 once PLL_ETH has locked, and ``phy_reset_n`` two core80
       cycles after that lock. rx125 as soon as the PHY drives RXC.
3      sys40, once PLL_SYS has locked and the monitor has seen sys40
4      both word80 sides in the same core80 cycle, 192 core80 cycles
       (2.4 us) after step 3, as the sequence below
5      the lanes align and board time is loaded (specification, section
       Power-up and resynchronization)
=====  ==================================================================

Steps 1 and 2 don't wait for each other.

Word80 sequence
~~~~~~~~~~~~~~~

Each side has a sequencer in core80, because core80 is the one domain that
survives a lost system clock. It holds the side in reset and absent whenever
the system clock is not running, and releases it in this order.

==========  ======  ==============================================================
State       Cycles  Action
==========  ======  ==============================================================
HOLD        64      side and burst buffers in reset, waits for sys40 present and
                    PLL_SYS locked with no reset request
SYNC        64      edge clock stopped for 48 cycles, CLKDIVF reset in cycles
                    16 to 31
CLEAR       32      word80 runs while the buffers are held in reset, so both their
                    pointers clear
RELEASE     32      buffer reset released, their synchronizers finish
RUN                 side reset released and the side no longer absent
DRAIN               after a request, side in reset and absent, buffer write side
                    left running until the merger has read every word
==========  ======  ==============================================================

From RUN a request or a loss sends the sequencer to DRAIN at once. When the
merger reports the side's leaves empty, the buffers are reset and the
sequencer waits in HOLD again. A core80 reset counts as drained, because it
empties the buffers itself. A loss during SYNC or CLEAR goes straight back to
HOLD. The drain-then-reset order is the specification's (section Clock loss).

Reset of one domain
~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A dual-clock
FIFO refuses writes and offers no data while either side is in reset, and a
reset of either side clears both. The two event FIFOs named under Crossings
keep their words through a tx125 reset instead, and the request FIFO keeps
its requests through a word80 right reset. A reset of one domain alone
has these effects.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - Effect
   * - sys40
     - The free-running counter restarts, and the offset is recomputed so
       that board time continues from the core80 copy. Summaries queued in
       the collector FIFOs are lost with the reset. Summaries that reach
       the tracker after it, before board time is loaded or for slots
       before its new first slot, are dropped and counted
       (``SUMMARIES_DROPPED``). Slots whose summaries were lost reach core80
       without tracker information. Both word80 sides go through their own
       reset, as in the next row, because their lanes stamp slot closures
       with the free-running counter that restarts. The lanes then wait, as
       after a clock loss, until the markers after their realignment have
       decided the resynchronization, and they and the tracker start again
       at the slot after board time, so they add no dropped summaries. The
       next primitive frame carries the resync and gap flags.
       ``SUMMARIES_DROPPED`` is kept in sys40 and starts again from zero.
       Board time runs on the crystal in core80 until sys40 has it again,
       and busy is asserted meanwhile.
   * - word80, one side
     - The side's lane receivers re-align, which takes about 60 us after the
       release, and their counters start again from zero. Its lanes count as
       absent (dead) in the tracker, and the merger drains their burst
       buffers before they are reset, in the order of the word80 sequence.
       A restarted lane opens at the slot board time is in, and the tracker
       waits for the side's lanes again from the second slot after board
       time at the return (provins-daq specification, Completion), so no
       summary is dropped and no slot waits for the side. Frames queued for
       the side's primitive pairs, and frames that fall due before the side
       is released, are lost and not counted, because the pair FIFOs are
       cleared with the side and a frame sent late would break the fixed
       latency. A frame that is being handed over when the pair FIFO's
       sys40 side leaves reset is lost whole too. The next frame of the
       pair carries no gap flag, and ``PRIMITIVES_SENT`` keeps the frames
       the side sent before the reset. The request
       receiver (right side) loses the request it is receiving and every
       request until it has re-aligned. Requests already received wait in
       the request FIFO, whose word80 right reset only refuses writes, and
       are admitted as usual. ``REQUEST_LINK_ERRORS`` is counted in word80
       right but keeps its value.
   * - edge160, one side
     - It has no reset bit. Stopping it stops the side's word80 clock, so it
       acts as a clock loss on that side.
   * - core80
     - The store is emptied (every page free, the slot table invalid) and a
       new store epoch starts at the next slot, while primitives continue.
       The tracker drops and counts the slot information of every slot it
       completes meanwhile. The burst buffers, subtree FIFOs and the request
       queue are emptied, and queued requests are lost without an answer.
       Registers return to their defaults, the counters kept in core80 to
       zero, credits to zero, the datagram sequence number to 0, and the
       event destination is forgotten. The lane counters,
       ``SUMMARIES_DROPPED`` and ``REQUEST_LINK_ERRORS`` are kept in their
       own domains and hold their values. ``PRIMITIVES_SENT`` and
       ``PRIMITIVES_DELAYED`` are counted in core80 from toggles of the
       pairs, but the reset leaves them alone, so they also hold their
       values and count the frames sent during the reset. Busy is asserted
       during the reset.
   * - sram100
     - It is extended to core80, because writes queued for the SRAM are
       lost, and acts as a core80 reset.
   * - tx125
     - The datagram being sent is lost and counted (``TX_LOST_DATAGRAMS``).
       Its credit and sequence number are spent, and it stays counted in
       ``DATAGRAMS_SENT``. Every other datagram waits in the frame FIFO, and
       the event builder pauses, even inside a datagram, until tx125 is
       released. After the release the MAC reads past the rest of the lost
       datagram and starts no frame until TXC runs again, about 2.6 us (324
       tx125 cycles) later, while the output delay is stepped to its tap. A
       register reply or ARP answer that is on the wire or queued for it is
       lost, which can be the reply to the write that reset tx125.
   * - rx125
     - Frames being received are dropped, and so is every frame that starts
       within 2.6 us (320 rx125 cycles) of the release, while the input
       delays are stepped back to their tap. Register requests received
       whole but not yet taken by core80 are lost too and get no reply, so
       the host sends them again.

After a core80 reset the store starts at the first slot that begins after the
release. At power-up, at a new epoch and at a forward step it starts at the
first slot that sys40 chose instead, even when core80 board time has already
entered that slot, because sys40 can decide in a slot's last ticks and the
copy reaches core80 a few ticks later. core80 tells its own reset from these
because the first copy it takes after the release already carries a time,
while at power-up copies without a time come first. The merger restarts at that slot, and the hits of earlier slots that
reach the burst buffers after the release are dropped at the leaves and
counted (``LEAF_DROPS``). Hits that arrive during the reset are discarded at
the lanes but stay in the primitives. Requests for older slots fall behind the
reclaim pointer and are answered as expired, so no refusal time is needed.
Settings return to their defaults in sys40 shortly after the release, so a
slot that completes during the reset leaves with the old or the default
``LATENCY``.

Once the merger has started it keeps running while the sys40 copy of board
time is lost, to a sys40 reset or a clock loss, and it follows the core80
board time meanwhile. Only a new epoch restarts it (provins-daq specification,
Epochs), and a forward step restarts the trees of its subtrees while their
FIFOs drain on (Clock loss there).


Corrections to the earlier text
-------------------------------

This plan replaces the Clocks and Resets subsections of the specification.
Checked against the RTL, the earlier text differed in these points, and the
plan follows the RTL.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Earlier text
     - RTL
   * - A domain is held in reset by the board reset, its PLL's lock and its
       ``DOMAIN_RESET`` bit.
     - sys40 is also held while the monitor does not see it. The word80
       sides are held by their sequencers, which follow PLL_SYS, the
       monitor and PLL_XTAL. core80 also follows bit 4. rx125 has no PLL.
   * - The register pulse is stretched to at least 16 cycles of the slower
       clock outside the domain it resets.
     - Every bit is stretched to 32 core80 cycles.
   * - Every crossing is an ``async_fifo``, a Gray counter through
       ``cdc_sync`` or a ``cdc_bus`` handshake.
     - ``settings_bridge``, ``cdc_pulse``, level ``cdc_sync`` and the step
       counts of ``sram_count_cdc`` are used as well.
   * - The crossing list.
     - It lacked the delayed-frame pulse from word80 to sys40, the write
       data and enable from sram100 to sram100_rd, the presence ping, the
       PLL lock bits and the reset crossings.
   * - Bounds of one destination period, "level" for level synchronizers,
       and 3.125 ns from sram100_rd to sram100.
     - ``scripts/timing_summary.py`` holds every asynchronous pair to the
       shorter of the two periods, which is 12.5 ns for word80 to sys40. It
       holds sram100_rd to sram100 to 3.125 ns and sram100 to sram100_rd to
       6.875 ns, each less the capture setup.
   * - sram100_rd is the second PLL_XTAL output.
     - It is CLKOS2, the third. core80 is CLKOS.
