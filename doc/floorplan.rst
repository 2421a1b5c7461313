provins-daq floorplan
=====================

The floorplan follows the pins. The lanes of each side sit against their own
die edge with their burst buffers and side bridges, and the two merge subtrees
lie between them and the centre. The SRAM controller hugs the top edge under
the SRAM pins. The merge root, page writer, page table, request queue and the
four extractors share the centre, the network stack sits near bank 3 on the
right, and each pair of primitive transmitters sits in the lower corner of its
side. ``flow/floorplan.py`` writes these as regions for nextpnr-ecp5, and
``flow/pnr.sh`` applies only the SRAM region by default.


The die
-------

nextpnr numbers the LFE5U-85F in tiles from x 0 to 126 and y 0 to 95, with
y 0 at the top. Logic spans x 2 to 124 and y 2 to 93, which is 83,640 logic
cells. The 208 block RAMs (DP16KD) sit in four rows at y 22, 46, 70 and 82,
52 in each. The three PLLs are at the upper left (x 1, y 4), the upper right
(x 125, y 4) and the lower right (x 124, y 94).

=============  =====  ============  ==========================================
Edge           Bank   Used tiles    Contents
=============  =====  ============  ==========================================
top, y 0       0, 1   x 4 to 121    SRAM address x 4 to 58, control x 60,
                                    clock x 69, data x 63 to 121
left, x 0      7      y 11 to 38    system clock and two SRAM controls
                                    (y 11), four more SRAM controls (y 14),
                                    lanes 0 to 5 (y 17 to 38), spare pair of
                                    lane 24 (y 38)
left, x 0      6      y 47 to 89    lanes 6 to 11 (y 47 to 53), board reset,
                                    I2C and ``board_id[0]`` (y 56),
                                    ``board_id[1]`` (y 77), primitive pairs 0
                                    and 1 (y 83, 86), lamps (y 89)
right, x 126   2      y 11 to 29    lanes 12 to 17 (y 11 to 17), request link
                                    and spare pair of lane 25 (y 20), busy
                                    (y 29)
right, x 126   3      y 47 to 92    RGMII (y 47 to 53), MDC, MDIO and lane 18
                                    (y 56), PHY reset (y 77), lanes 19 to 23
                                    (y 83 to 92), primitive pairs 2 and 3
                                    (y 83, 86), crystal (y 92)
bottom, y 95   8      x 9 to 15     configuration flash
=============  =====  ============  ==========================================

The pins, banks and I/O standards are those of the Pin and bank plan. Note
that the SRAM pins cover nearly the whole top edge, wider than the SRAM
region below them, and that the right-hand lanes span y 11 to 92 while the
left-hand ones end at y 53.


Regions
-------

``flow/floorplan.py`` runs as nextpnr's ``--pre-place`` script. It assigns
each logic cell, LUT-RAM write cell and block RAM to the first unit pattern its
name matches, counts the sites of each region, and stops the run if any region
would be filled above the fill limit. Flip-flops are left free to follow their
LUTs, because with flops constrained the primitive regions at the die edges
never legalised. Every cell of a carry chain takes the region of the chain's
first cell, so the legaliser can place the chain as one macro. Regions may
overlap, and a cell in two regions is only bound to the one its unit names.

.. list-table::
   :header-rows: 1
   :widths: 13 9 9 37 11 9 12

   * - Region
     - x
     - y
     - Units
     - Logic sites
     - DP16KD sites
     - Default
   * - ``sram_top``
     - 30-96
     - 2-23
     - SRAM controller
     - 10,720
     - 29
     - applied
   * - ``centre``
     - 22-104
     - 8-84
     - merge root, page writer, page table, request queue, extractors
     - 46,480
     - 144
     - not by default
   * - ``left_edge``
     - 2-38
     - 2-93
     - lanes 0 to 11 and 24 with their burst buffers, left summary
       collector, counter bridge, time and settings bridges
     - 25,160
     - 64
     - off
   * - ``right_edge``
     - 88-124
     - 2-93
     - lanes 12 to 23 and 25, the same right-hand units, request receiver
       and its FIFO
     - 25,160
     - 60
     - off
   * - ``left_merge``
     - 24-50
     - 8-80
     - left merge subtree
     - 14,472
     - 36
     - off
   * - ``right_merge``
     - 76-102
     - 8-80
     - right merge subtree
     - 14,472
     - 36
     - off
   * - ``network``
     - 78-124
     - 38-93
     - network stack
     - 19,552
     - 60
     - off
   * - ``prim_left``
     - 2-40
     - 60-93
     - primitive transmitters 0 and 1
     - 9,984
     - 34
     - off
   * - ``prim_right``
     - 86-124
     - 60-93
     - primitive transmitters 2 and 3
     - 9,984
     - 32
     - off

Everything else is left to the placer: the register block, the settings and
time copies in ``provins_top``, the completion tracker, builders and frame
packer, board time, the clock and reset block, and the flash and I2C access.
Both applied regions contain block-RAM row 22 and the centre contains all
four rows, because the first fill check stopped on ``sram_top DP16KD inf %``
and ``centre DP16KD 85.3 %`` before the regions were widened to them.

The fill limit is 0.85 of the sites of each cell type in a region
(``FLOORPLAN_FILL_LIMIT``). Above it the strict legaliser can run out of sites
near a region edge. The script also stops when no cell matches any pattern,
because the netlist names have then changed, and when ``FLOORPLAN_REGIONS``
names a region it does not know.

Fills
~~~~~

The fills below are those of the 7f49b1d netlist, the one of the heat maps
under Congestion, which packs to 63,568 logic cells (76 %). We packed it with
nextpnr-ecp5 and ran the script on the packed design, once with the default
regions and once with all nine (``FLOORPLAN_REGIONS=``). The merge subtrees
fall to the centre when their own regions are off, which is why the centre
holds more in the default run.

=============  ==================  ===============  ===============  =========
Region         Regions applied     Logic cells      LUT-RAM write    DP16KD
=============  ==================  ===============  ===============  =========
sram_top       default             1,303 (12 %)     60 (4 %)         2 (7 %)
centre         default             17,061 (45 %)    188 (4 %)        98 (84.5 %)
left_edge      all                 15,726 (63 %)    42 (1 %)         25 (39 %)
right_edge     all                 16,166 (64 %)    62 (2 %)         25 (42 %)
left_merge     all                 2,563 (18 %)                      16 (44 %)
right_merge    all                 2,503 (17 %)                      16 (44 %)
sram_top       all                 1,303 (12 %)     60 (4 %)         2 (7 %)
centre         all                 11,995 (32 %)    188 (4 %)        66 (57 %)
network        all                 3,089 (16 %)                      6 (10 %)
prim_left      all                 937 (9 %)        32 (3 %)
prim_right     all                 958 (10 %)       32 (3 %)
=============  ==================  ===============  ===============  =========

The centre's block RAMs in the default run were 0.5 % under the limit, and
the eight blocks of the wider slot information then put 106 of its 116 sites
in use (91.4 %), which stopped the default flow before placement. The centre
is therefore widened from x 30 to 96 to x 22 to 104, where the same netlist
(2f57dd4) fills 40.2 % of its logic cells and 106 of 144 block RAM sites
(73.6 %). Before the banked tables were mapped onto block RAM, the same check
on that netlist stopped at 331.6 % of the centre's logic cells.

Running it
~~~~~~~~~~

=====================================  ==========================================
Command                                Regions
=====================================  ==========================================
``make pnr SEED=1``                    ``sram_top``
``FLOORPLAN_REGIONS= make pnr``        all nine
``FLOORPLAN_REGIONS=a,b make pnr``     the regions named
``FLOORPLAN=0 make pnr``               none
``HEATMAP=1 make pnr``                 as above, and router2's congestion maps
                                       written into the seed folder
=====================================  ==========================================


Why only two regions
--------------------

The static placer ignores regions while it spreads the cells and enforces
them only in its final strict legalisation. Every region at a die edge stalled
that step, while the SRAM region under the top edge did not.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run record
     - What it showed
   * - Placer, router and floorplan on the cut netlists
     - With all regions the strict legalisation of 4c496ee ran for more than
       15 minutes without finishing, against under a minute without them.
       HeAP, which honours regions while it solves, stopped at its
       attempt limit and, with the limit off, did not finish its first
       iteration.
   * - Routing at 83, 78 and 72 % of the logic cells
     - The SRAM and centre regions alone raised the sram100 estimate of
       0a798b8 from 65 to 71 MHz to 120 MHz, and the placer still legalised
       in a few minutes.
   * - Routing after the lane flop cuts, and the primitive path
     - The lane, bridge and collector regions stalled legalisation for more
       than 20 minutes. With flops left free the primitive regions
       legalised, but router2 then had 10,864 overused wires at iteration 10
       against 6,679 without them, because the frame bus ran from the packer
       to both die edges.
   * - First routed design, after the primitive frame store
     - 6a9ec6c seed 7 with the SRAM and centre regions routed, with sram100 at
       144.6 MHz. 79dd15f seed 2 without regions routed too, with sram100 at
       91.3 MHz. No run with the SRAM region alone routed.

So the default keeps the two regions that help sram100 and legalise quickly.
The lane regions wait for a placer that honours them in reasonable time or for
lanes small enough to leave the legaliser room.


Congestion
----------

No netlist after 79dd15f has routed. Most unrouted runs reached their lowest
overuse within 40 router2 iterations and then climbed again.

=======================================  =====================================
Run                                      Where the overuse sat
=======================================  =====================================
0a798b8                                  x 6 to 30 and x 84 to 114, y 18 to
                                         66, among the lanes, collectors,
                                         counter bridges and merge subtrees
45518aa, seed 2; ba94d76, seed 3         the lower middle, around the
                                         primitive path
6a9ec6c, seed 3 (lowest point)           x 40 to 56, y 74 to 85, around the
                                         register block and settings bridges
79dd15f, seed 3                          x 60 to 90, y 27 to 48, among the
                                         extractors, the right subtree and the
                                         settings bridges
7f49b1d, seed 3                          x 56 to 80, y 16 to 56, among the
                                         extractors, request queue, register
                                         block, page table and settings
=======================================  =====================================

The first four rows are from the run records named above. The last is a
router2 run of 7f49b1d on seed 3 with ``HEATMAP=1``. Its log does not record
which regions were applied. After placement, whose annealing took 1,446 s,
the wire was 515,197 and the estimates were core80 70.0, word80 71.4 and
71.5, sram100 117.8, tx125 101.6, rx125 115.3 and sys40 65.9 MHz. router2 came down to its lowest overuse
of 1,817 wires at iteration 18 and climbed to 4,229 by iteration 32, where
the log ends.

We summed its heat maps of iterations 20, 24 and 32. The coordinate map counts
about twice the overused wires that the router prints, so its figures are given
as shares.

======================================  =====  =====  =====
Iteration                               20     24     32
======================================  =====  =====  =====
overused wires (router log)             1,900  2,116  4,229
coordinate map total                    3,804  4,241  8,487
share in x 56 to 80, y 16 to 56         75 %   78 %   77 %
share in x 40 to 87, all y              89 %   93 %   96 %
share in x below 40 or from 88          11 %   7 %    4 %
share on two-tile wires (H02, V02)      41 %   42 %   45 %
share on six-tile wires (H06, V06)      24 %   27 %   27 %
======================================  =====  =====  =====

The densest 8 x 8 tiles are at x 62 to 69, y 40 to 47, with 13 % of the map
at iteration 20, and the hottest tile is (67, 44) at every iteration. The net
map shares out the overuse by the unit that drives or owns each net.

======================================  =====  =====  =====
Nets of                                 20     24     32
======================================  =====  =====  =====
extractors and their ports              15 %   18 %   22 %
request queue and its dispatch          18 %   18 %   19 %
register block, status chain and
housekeeping bus                        18 %   18 %   17 %
page table and its outputs              13 %   14 %   14 %
settings and their copies               12 %   11 %   12 %
lanes                                   7 %    4 %    1 %
everything else                         17 %   16 %   17 %
======================================  =====  =====  =====

The single nets with the most overuse at iteration 32 were the logic on the
register request valid (49), the page table's clear (41), the store's copy of
the core80 reset (33), several decode nets of the register block's address
regions (19 to 29 each) and the logic behind ``busy_p`` (20 and 23). The lane
edges are nearly clear, so the lane changes of the earlier records hold. The
register block and the settings copies belong to no region, yet about 30 % of
the overuse is on their nets, so they crowd the same centre as the
extractors, queue and page table, whose buses to each other and to the SRAM
controller already fill it. These figures are from a netlist 56 commits older
than the head.


Open points
-----------

- Without the centre region (SRAM region alone) the placed wire of 2f57dd4
  fell to 494,306 and 480,907 on seeds 3 and 4 and router2's lowest overuse
  to 623 and 593 wires, against 1,264 to 1,817 with the centre on 7f49b1d.
  The overuse still sits around the SRAM region, among the extractors, the
  queue and the page table, and still climbs after its lowest point (run
  record "Area changes against routing congestion, and the carry and RAM
  mapping faults"). Without any region seed 5 reached 516 and seed 6 1,015.
  The default flow now applies the SRAM region alone.
- The lane and primitive regions have not been applied to a design that
  routed, so what they would give is not known.
- The register block and settings copies have no region. A region for them
  away from the extractors has not been tried.
- The heat maps come from one seed of one netlist, and the run was stopped
  before routing finished.
