provins-daq I/O timing budgets
==============================

Every external interface of the board has one timing budget here. Each budget
adds the device figures of a routed design to the figures of the board and of
the part at the other end, and ends in a setup and a hold margin. The device
figures come from ``scripts/io_timing.py``, which reads a routed design back
into nextpnr-ecp5 and adds, for every pin, the routed pip delays between the
pad and the I/O register to the Trellis grade 8 figures of the IOLOGIC and PIO
cells. ``flow/pnr.sh`` writes its report as ``io_timing.txt`` beside every
routed seed. A figure marked (A) is assumed. It is our own estimate and must
be replaced by the real part's or board's figure once that is fixed.

All times are in ns. Device times count from the clock edge at the clock's
source, which is the PLL output for every clock but RXC, whose source is its
pad.


Routed run
----------

The figures are those of commit 79dd15f, seed 2, routed by router2 without
the floorplan regions. It is the only whole design that has routed with the
I/O cells of the current RTL: ``sram_phy``, ``net_rgmii_io``, ``link_phy``,
the ODDRX2F of ``primitive_tx``, the clock plan and the constraints have not
changed in a way that touches the pads since then. The later netlists have not
routed, so no release seed exists yet, and these budgets must be read again on
its ``io_timing.txt`` once one does. The figures were made by::

    python3 scripts/io_timing.py build/pnr79/seed_2/routed.json --lpf constraints/provins.lpf

========================================  ==============  ===================
Group                                     Clock           Device figure
========================================  ==============  ===================
SRAM clock, address and control out       sram100         pad 2.825 to 2.859
SRAM write data out                       sram100_rd      pad 2.825 to 2.859
SRAM bus enable (fabric register)         sram100_rd      pad 3.549 to 8.912
SRAM read data in                         sram100_rd      window 0.981, -0.429
RGMII TXD, TX_CTL and TXC out             tx125           pad 2.825 to 2.859
RGMII RXD and RX_CTL in                   RXC pad         window 0.155, 0.447
RGMII RXC to the receive registers        RXC pad         1.176 to 1.226
Lanes 0 to 11 in                          edge160 left    window 0.521, -0.139
Lanes 12 to 23 and the request in         edge160 right   window 0.371, 0.011
Primitive pairs 0 and 1 out               edge160 left    pad 2.380 to 2.386
Primitive pairs 2 and 3 out               edge160 right   pad 2.530 to 2.536
Busy out (fabric register)                core80          pad 5.758 to 6.479
========================================  ==============  ===================

An output's pad time is when the pin changes after the source edge. An input's
window gives how long before and after the source edge the data must be stable
at the pin, so a negative figure means that the data may already change before
the edge. It is the register's setup and hold, moved by the longest and
shortest data path and clock arrival.

Three parts of the device are missing from these figures, because the Trellis
database has no delay for them:

* the global clock network and its DCCA buffers, so a register on a global
  sees its clock 0.25 to 0.28 ns after the PLL, and the true insertion is
  larger,
* the edge-clock network (ECLKSYNCB, ECLKBRIDGECS, the edge-clock buffers and
  their dedicated wiring),
* the DELAYF taps and the delay cell itself, which the script reports apart
  and which the budgets add at the assumed 25 ps a tap.

Where launch and capture both ride globals of one PLL, as on the SRAM, the
missing insertion is taken as equal on both sides (A). Where it is not, as for
RXC, the budget gives the insertion it can absorb.


SRAM
----

The board forwards the SRAM clock through an ODDRX1F with D0 = 0 and D1 = 1,
so it rises at the pin half a period after the address, control and write
data cells launch. Address and control leave on sram100, write data leaves and
read data is captured on sram100_rd, 6.875 ns (247.5 degrees) behind sram100.
The bus enable is one fabric register on sram100_rd whose inverted copies
reach the 36 tristate inputs through routing. Times below count from the
sram100 edge at which a command leaves.

=============================================  ================  ======
Figure                                         Value             Source
=============================================  ================  ======
sram100 period                                 10.0
sram100_rd phase behind sram100                6.875
ODDRX1F pad time, every SRAM output (t_o)      2.825 to 2.859    run
Bus enable pad time (t_en)                     3.549 to 8.912    run
IDDRX1F window around the sram100_rd edge      0.981 before,     run
                                               0.429 before
Board trace, each way                          0.5               (A)
Mismatch between any two traces                0.1               (A)
SRAM setup and hold                            1.5 and 0.5       (A)
SRAM clock to output (tCO), output hold        3.0 and 1.5       (A)
(tDOH)
SRAM output low-Z (tCLZ) min, high-Z           1.0 and 3.0       (A)
(tCHZ) max
=============================================  ================  ======

The interface specification names the SRAM only as a 2M x 36 pipelined NoBL
part, so no datasheet can be cited yet. The SRAM figures are those of our NoBL
simulation model.

**Address and control.** The SRAM clock rises at the SRAM at 5 + t_o + 0.5
and address and control change at t_o + 0.5 and 10 + t_o + 0.5. Setup and
hold are both 5 less the ODDRX1F spread (0.034) and the trace mismatch, 4.866
against 1.5 and 0.5.

**Read data.** The SRAM takes a read at its edge 5 + t_o + 0.5 and drives the
word tCO after its next edge. At our pin the word is valid from
15 + 2.859 + 0.5 + 3.0 + 0.5 + 0.1 = 21.959 to 25 + 2.825 + 0.5 + 1.5 + 0.5 -
0.1 = 30.225. The capture edge is the sram100_rd edge at 26.875, and the
IDDRX1F needs the word from 25.894 to 26.446, so setup has 3.935 and hold
3.779 to spare.

**Write data.** Write data leave on the sram100_rd edge at 16.875, and the
SRAM takes them two of its edges after the command, at 25 + t_o + 0.5, which
is 28.325 at the earliest. At the SRAM they are valid from 20.334 to 30.100, which gives a
setup of 7.991 and a hold of 1.741.

**Bus enable.** The bus is driven from 16.875 + t_en to 26.875 + t_en. At the
SRAM the drive is complete by 16.875 + 8.912 + 0.5 + 0.1 = 26.387, which is
1.938 before the write edge against the 1.5 setup, and it lasts 2.465 past
the edge against the 0.5 hold. The enable may thus take at most 9.35 ns from
the sram100_rd edge to the pin, and ``scripts/io_timing.py`` fails a routed
design in which it takes longer.

**Bus turnaround.** The arbiter leaves one idle cycle at each change of
direction. A read that follows a write then finds the SRAM driving 3.038 after
our drive has ended, and a write that follows a read starts driving 8.565
after the SRAM has released the bus. Without the idle cycle both cases overlap,
by 6.962 and 1.435.

======================  ======  ======  =================
Path                    Setup   Hold    Margin
======================  ======  ======  =================
Address and control     4.866   4.866   3.366, 4.366
Read data               3.935   3.779   3.935, 3.779
Write data              7.991   1.741   6.491, 1.241
Bus enable              1.938   2.465   **0.438**, 1.965
======================  ======  ======  =================

The bus enable breaks first. Its pad time depends on placement, since one
register drives all 36 tristate inputs across the top edge, and 0.44 ns more
of routing, a trace mismatch 0.44 ns worse, or an SRAM that needs 1.94 ns of
setup would break it. A tristate register in each data pin's IOLOGIC would
give the enable the same pad time as the data and remove the case.

The SRAM bench (``tb/unit/sram``) puts one delay, ``OUT_DELAY``, on every line
from the FPGA to the SRAM and 0.5 ns on every line back. Its three runs at 3.5,
4.5 and 5.5 ns stand for t_o + 0.5 at t_o of 3.0, 4.0 and 5.0 ns, where the
read data keep 3.794, 2.794 and 1.794 of setup and 3.954, 4.954 and 5.954 of
hold. The routed t_o + 0.5 is 3.325 to 3.359, just below the lowest run, and
the bench passes at 3.35 ns as well. The bench switches data and enable
together, so it does not cover the enable's own delay. The debug bench
(``tb/unit/sram_own``) delays the enable on its own. It passes at both routed
corners (pad times 2.825 with an enable of 3.549, and 2.859 with 8.912) and at
an enable of 9.3 ns, and it fails on write data setup at 9.6 ns, either side of
the 9.45 ns that the budget allows without the trace mismatch.


RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F on tx125. TXC leaves through its own
ODDRX1F and an output delay of 80 taps, so the board is an RGMII v2.0
transmitter with integrated delay and the PHY must add none.

============================================  ===============  ======
Figure                                        Value            Source
============================================  ===============  ======
tx125 half period, duty taken as 50 %         4.0              (A)
ODDRX1F pad time, TXC before its delay and    2.825 to 2.859   run
all data
TXC output delay, 80 taps at 25 ps            2.0              (A)
Delay cell insertion at tap 0                 0                (A)
Board skew between TXC and any data line      0.1              (A)
Setup and hold at our pins (TsetupT,          1.2 each         RGMII v2.0
TholdT)
Setup and hold at the PHY (TsetupR, TholdR)   1.0 each         RGMII v2.0
============================================  ===============  ======

TXC crosses the pin 2.0 after the data launched on the same edge, and the data
spread is 0.034, so setup and hold at our pins are both 1.966, which leaves
0.766 against TsetupT and TholdT. At the PHY the board skew takes 0.1 more, and
1.866 leaves 0.866 against TsetupR and TholdR.

The TXC delay breaks first. The budget at our pins holds for a delay from
1.234 to 2.766 ns, which is 15.4 to 34.6 ps a tap at 80 taps with no insertion
in the delay cell.


RGMII receive
-------------

The PHY sends RXC edge aligned with the data, within the RGMII v2.0 skew, and
adds no delay. RXC reaches the IDDRX1F cells through a global, and each data
line through a DELAYF stepped to 80 taps after reset. The receiver pairs the
two nibbles by the SFD, so either RXC edge may take the first.

============================================  ===============  ======
Figure                                        Value            Source
============================================  ===============  ======
Shortest half period, 45 % duty of 8 ns       3.6              RGMII v2.0
Data to clock skew at the PHY (TskewT)        -0.5 to 0.5      RGMII v2.0
Board skew between RXC and any data line      0.1              (A)
IDDRX1F window around the RXC pad edge,       0.155 before,    run
without the data delay                        0.447 after
Data delay, 80 taps at 25 ps                  2.0              (A)
RXC insertion of the global beyond the run    0                (A)
============================================  ===============  ======

Data change within 0.6 of each RXC edge at our pins. With the 2.0 ns data
delay the registers need the data from 2.155 to 1.553 before the RXC pad edge,
so setup keeps 3.6 - 0.6 - 2.155 = 0.845 and hold keeps 1.553 - 0.6 = 0.953.

The RXC insertion breaks first. Every ns that the global adds beyond the
routed 1.176 to 1.226 moves the sampling point later by the same amount, so
hold fails once the global adds more than 0.95 ns, and the sampling point only
reaches the next data eye, where the other nibble pairing takes over, at 2.75
ns. The database has no figure for this insertion and nothing in the project
measures it, so the 80 taps rest on the assumption. Setting ``RX_DELAY_TAPS``
from a board measurement, or scanning the taps the way the lanes do, would
close the gap.


Front-end lanes and request
---------------------------

Each lane and the request link arrive at 320 Mb/s, so a bit lasts 3.125 ns.
The phase of a lane against edge160 is arbitrary and drifts slowly, so no
fixed budget applies. The receiver scans its DELAYF and parks in the centre of
the widest error-free run of scan points. The budget is therefore the width of
the usable eye against the range and step of that scan.

============================================  ===============  ======
Figure                                        Value            Source
============================================  ===============  ======
Bit period                                    3.125
IDDRX2F window, both sides                    0.382 wide       run
Front-end jitter at our pins, peak to peak    0.5              (A)
Front-end LVDS pair and cable skew            0.1              (A)
DELAYF tap                                    25 ps            (A)
Delay line range, taps 0 to 127               3.175            (A)
Scan points, every fourth tap, 0 to 124       3.1 span,        (A)
                                              0.1 step
============================================  ===============  ======

The eye at the pin is 3.125 - 0.5 - 0.1 = 2.525 wide, and the IDDRX2F window
leaves 2.143 in which the sampling point may lie. The scan spans 3.1 ns, just
under a bit, so for an unlucky phase those 2.143 ns fall across both ends of
the scan and are seen as two pieces of 2.143 - 0.025 = 2.118 together. The larger piece is then at
least 1.059 wide, and parking in its centre leaves at least 0.47 on each side
after 0.05 for the scan step and 0.0125 for the tap. When the whole 2.143 ns
lies inside the scan, the margin is 1.01 on each side.

These margins are what a slow drift of a front end's phase may use up before
the lane loses alignment and scans again. A shorter tap shrinks the scan. At
20 ps a tap the worst margin is 0.32, and below 7.9 ps a tap the scan can miss
the eye altogether. The eye width and the edges of the run are judged from 32
symbols per point, so a rare error at the edge of the eye can make the run
look wider than it is.

Within a side the lanes see the same routed delays, 0.587 from the pin to the
IDDRX2F and the same edge-clock arrival. The right side's edge clock arrives
0.15 later than the left's in the routed figures, which does not matter,
because every lane centres alone.


Primitive pairs
---------------

The primitive pairs leave through ODDRX2F on edge160, at 2.380 to 2.386 on the
left and 2.530 to 2.536 on the right after the PLL_SYS edge, without the
edge-clock network. The trigger processor is assumed to centre its own
sampling on each pair, as the board does on its lanes (A), so the pair-to-pair
skew of 0.156 only moves frames against each other. What counts is the
latency. The specification leaves about 42 ns of the 3 us limit for pad and
buffer delays that simulation does not model (section Latency). The routed
design uses at most 0.587 + 3.175 from the lane pin into the IDDRX2F, the
delay line taken at its full range, and 2.536 from edge160 to the pair's pin,
6.3 ns in all. That leaves about 35.7 ns for the edge-clock network, which
the figures leave out.


Busy
----

Busy is a level from a core80 fabric register, at the pin 5.758 to 6.479 after
the core80 edge. The interface specification lets it follow its conditions
within 8 core80 cycles (section Busy pair), and the pin adds at most 6.5 ns to
what simulation sees at the port. The trigger processor synchronizes the level
and is assumed to stop within 10 us, so nothing here is tight.


What these budgets leave out
----------------------------

* The global and edge-clock insertion delays, which the database does not
  hold, apart from RXC, whose tolerance is given above.
* The delay cell insertion at tap 0 and the real tap step of the DELAYF.
* The duty cycle and jitter of our own PLL outputs.
* Simultaneous switching on the SRAM banks, and any board or part measurement.
* The later routed designs (30d5bba seed 1, a486a89 seeds 3 and 4, d58229b
  seeds 10, 13 and 16), whose I/O timing reports pass ``flow/pnr.sh``'s
  checks but from which the budgets were not derived again. Every figure above is from 79dd15f seed 2.
