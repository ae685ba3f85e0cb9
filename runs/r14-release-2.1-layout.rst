r14: the layout of release 2.1
==============================

r14 is the layout of release 2.1, built from the RTL that turns the sweep's ECC report from
sweep to sweep, holds a scrub that finds the update engine busy, and keeps the sweep's
report in ``ECC_SOURCE`` over a read-back in the same cycle (b5d2de6). The constraints are
release 2.0's. The flow changed in two settings, each found from a failed global route
below. The runs were made in the working tree, one stage after another at the settings'
thread counts, and the final figures are those of the same layout rebuilt in the whole
sign-off s12, whose CTS database is byte for byte the one of the last run here.

.. image:: pictures/r14-final.png
   :width: 480

The first run kept r13's flow. The floorplan sized the die from the netlist's cell area,
which release 2.1's synthesis gave 0.2% smaller (12,876 um2 against 12,894), so the die came
out two rows lower, 175.77 x 117.18 um, and every bank, pin and bump moved. Its first global
placement was 11% longer than r13's (539,154 um against 486,192), and the global route
stopped 19 tracks over (``route: global route overflows on 19 tracks``). An integrator
places the block by its outline and pins, which a new netlist must not move, so the outline
is now held at release 2.0's 428 rows (``floorplan_rows``), and the floorplan fails when
those rows hold less than the utilization needs (tried with 300 rows: ``floorplan: 300 rows
give 9929.0 um2 of core, under the 19964.9 um2 that a utilization of 0.66 needs``). With it
the die, the 24 banks and all 317 pins are r13's, which a comparison of the two final DEFs
confirms.

That run left one track over, on M6 at the pin edge of the second bank column beside its top
bank (x 45.6 um, y 106.0 um, capacity 8, usage 9), the corner that was also r13's tightest
area (113% there, 118% here). Over the banks only M6 runs east to west, and nine nets cross
there, three of them the clock roots of source state rows whose flops lie on both sides of
the column. Four changes were tried from that reading, and their global routes decided:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - change (each alone)
     - placement HPWL
     - global route over
     - result
   * - none, outline held
     - 497,258 um
     - 1 track
     - the corner above
   * - M6 held back 0.05 in place of 0.10
     - same placement
     - 1 track
     - capacity there still 8; reverted
   * - the channel between the columns half empty beside the two end banks
     - 537,627 um
     - 3 tracks
     - the crossing moved into the source state; reverted
   * - M6 held back nothing over the banks (RTL with the registers' change from here)
     - 546,229 um
     - 53 tracks
     - the router crowded the columns' edges; reverted, 2 tracks without it
   * - synthesis buffers removed ahead of placement (516)
     - 493,629 um
     - 4 tracks
     - rejected
   * - placement density 0.75 in place of 0.80
     - 514,271 um
     - 0
     - routed, kept

At a density of 0.80 the placer filled the bank mouths and the source state to the limit,
and which of them overflowed changed with the netlist. At 0.75 the cells spread further,
the wire grew 3% over the held-outline run, and the global route came out clean with 0.9% of
the die above 100% (the tightest area 115%, in the source state). Detailed routing ended with
no violation, and the spare stage placed 777 cells as in r13.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r13 (release 2.0)
     - r14 (release 2.1)
   * - synthesized cells
     - 84,042
     - 83,747
   * - placed cells after the spare stage
     - 89,237, of which 777 spare and tie cells
     - 89,665, of which 777 spare and tie cells
   * - setup at SS, hold at FF, by the flow after routing
     - +14.8 ps, +8.3 ps
     - +13.1 ps, +9.5 ps
   * - global route overflow, router DRC
     - 0, 0
     - 0, 0
   * - setup at SS, hold at FF, by sign-off (every mode, s11 and s12)
     - +26.5 ps, +7.1 ps
     - +20.7 ps, +9.4 ps
   * - starting and routed utilization (own check)
     - 65.47%, 74.0%
     - 65.37%, 74.2%
   * - SLVT share (own check)
     - 5.3%
     - 6.6%
   * - scan chains (own scan shift on the final netlist)
     - 24, 14,011 flops
     - 24, 14,028 flops
   * - wire length (sign-off)
     - 571,407 um
     - 586,441 um
   * - farthest cell from a spare cluster
     - 19.45 um
     - 19.40 um

The worst setup path at SS runs from ``u_broadcast.copy_priority[585]`` to the compare tree of
core 2 (+20.7 ps), the kind of path that bound r12 and r13. The worst hold path at FF is a
scan shift path inside the source state, from ``g_row[16].row_trigger[23]`` to the scan input
of ``g_row[15].row_trigger[23]`` (+9.4 ps), which sign-off times in every mode. The 17 flops
more than r13 are the scanner's report start (5) and the engine's scrub hold (12).

Not done: the flow was not run at any other density, and the margin at the second column's
pin edge was not measured at 0.75 beyond the global route's tightest area.
