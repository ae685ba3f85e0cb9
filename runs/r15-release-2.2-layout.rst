r15: the layout of release 2.2
==============================

r15 is the layout of release 2.2, built from the RTL that gives every 17th report slot of the
sweep a claim hold in the update engine (d7d70c6). The constraints, the outline and the
settings are release 2.1's, and the flow changed in three places: two in the placement stage
and one in the clock tree stage. The runs were made in the working tree at the settings'
thread counts, one stage after another. Each final layout was rebuilt byte for byte from a
clean clone, the first in the whole sign-off s13 and the last in s14.

.. image:: pictures/r15-final.png
   :width: 480

The first run kept r14's flow. Synthesis gave 83,765 cells (18 more than r14, and 19 more
flops), and the outline, banks and 317 pins came out as r14's, held by the floorplan's fixed
row count. The first global placement ended 8% longer than r14's (553,074 um against
514,271), and the global route stopped 15 tracks over (``route: global route overflows on 15
tracks``), with 4.9% of the die above what detailed routing can fill and the tightest area at
(82.1, 85.5) um at 118%. Every net in the congestion report connects flops of the source
state (``row_pending``, ``row_trigger``, ``row_active``). The placement had laid the 64 rows
of the source state out in a ring around (85, 80) um: rows 0 to 20 to the east, 21 to 35 to
the north, 36 to 47 to the west and 48 to 63 to the south, with each lane spread round the
ring (a standard deviation of 13 to 28 um in y). Each lane's read gathers one bit of every
row, so all 24 gathers met in the ring's middle. r14 had put the rows in order from west to
east, row 0 at x 48 um and row 63 near 100 um, with each lane at one height (a deviation of 1
to 11 um), and the gathers ran side by side. Nothing in the flow asked for that order, and
the new netlist lost it.

Two ways of holding the order were tried, each judged at placement or global route:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - change
     - placement HPWL
     - global route over
     - result
   * - none (r14's flow on the new netlist)
     - 553,074 um
     - 15 tracks
     - rows in a ring, gathers meet in its middle
   * - eight placement regions, one for each eight rows, in stripes east of the banks
     - none
     - none
     - placement refused: the placer closes every region to all other cells (GPL-9040), and
       the rest came to 116% of the rows left (GPL-0301); reverted
   * - the source state's flops and clock gates held in row order through the first
       placement and freed for the second
     - 507,204 um
     - 0
     - routed, kept

The kept change anchors row r at 64 um times (r + 0.5) / 64 east of the banks and lane l at
(l + 0.5) / 24 of the core's height, the three flops of a lane two rows apart, for the first
global placement, which places everything else around them. The anchors are then freed, and
the scan stitch, the second global placement and the detailed placement move them as they
need. The rows stay in order: the quarters' mean x is 54.7, 69.1, 84.3 and 100.0 um, and each
lane keeps one height. The global route fills at most 97% of what detailed routing can take,
at (74.1, 109.4) um, and no part of the die is above it, where r14 had 0.9% above and 115% at
its tightest. Detailed routing ended with no violation.

The whole sign-off s13 of that layout then failed the project's own clock tree check: the
``cfg_clk`` tree's mean insertion was 15.5 ps after the ``clk`` tree's at the slow corner,
over the 15 ps that the integration notes publish. The clock tree stage added delay buffers
of about 24 ps at the ``cfg_clk`` root until the tree came within 8 ps below ``clk``, so the
last one could overshoot by up to 16 ps, and here it left the tree 16.0 ps late. The stage
now measures each buffer's step and stops within half a step of the target, early or late
(c9894d9): six buffers of 24.1 ps put ``cfg_clk`` at 239.9 ps against 248.7 ps, and 9.3 ps
early on the final layout. This rerun from the tree onwards is the layout of release 2.2.

The first rerun of the placement also showed a fault of the placement stage's own count: the router writes no
congestion report when nothing overflows, so the stage counted the failed run's report left
in the same folder and printed 100 overflowing gcells for the clean placement. The stage now
deletes the report first (f0580ae). Clean builds were not affected.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r14 (release 2.1)
     - r15 (release 2.2, after the balance fix)
   * - synthesized cells
     - 83,747
     - 83,765
   * - placement HPWL
     - 514,271 um
     - 507,204 um
   * - global route, tightest area and share above 100%
     - 115%, 0.9%
     - 97%, 0.0%
   * - setup at SS, hold at FF, by the flow after routing
     - +13.1 ps, +9.5 ps
     - +14.9 ps, +10.2 ps (+18.7 ps, +10.6 ps before the balance fix)
   * - ``cfg_clk`` against ``clk``, mean insertion at SS, final layout
     - +12.1 ps
     - -9.3 ps (+15.5 ps before the balance fix)
   * - global route overflow, router DRC
     - 0, 0
     - 0, 0
   * - wire length (flow)
     - 587,497 um
     - 577,876 um
   * - cells after the spare stage
     - 89,665
     - 90,133
   * - spare cells, farthest cell from a cluster
     - 777, 19.40 um
     - 777, 19.50 um

Not done: the flow was run at one density and one anchor layout, and nothing checks the rows'
order in the placed design beyond the figures above.
