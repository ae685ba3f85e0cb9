r04 and r05: clock trees and the first routing
==============================================

These runs took the r03 placement (RTL of commit 2fabf2f) through the clock trees,
hold repair, routing and GDS.

The SRAM clock pins were taken off the clock net before the tree was built and hung on
the register tree afterwards, each bank through its own buffer, so the banks are clocked
with the flops and not from a separate macro tree. The ``cfg_clk`` tree was brought up to
the ``clk`` tree's insertion by delay buffers at its root (design review finding 13).

.. list-table::
   :header-rows: 1

   * - clock at SS / FF
     - mean insertion (ps)
     - spread (ps)
   * - clk registers
     - 247 / 145
     - 40 / 23
   * - clk port registers
     - 239 / 141
     - 30 / 20
   * - clk SRAM pins
     - 277 / 159
     -
   * - cfg_clk
     - 262 / 155
     - 2
   * - tck
     - 110 / 62
     - 1

.. list-table::
   :header-rows: 1

   * - figure
     - r04 clock tree
     - r05 routed
   * - setup WNS at SS (ps)
     - +19.8
     - +12.1
   * - hold WNS at FF (ps)
     - +12.0
     - +6.8
   * - global-route overflow (tracks)
     -
     - 2
   * - cells
     - 87,803
     - 88,969
   * - utilization
     - 74.0%
     - 74.5%

About 2,500 hold buffers went in, most at the bank inputs (design review finding 12).
Sign-off's timing on this layout (``--only slack,clocks,electrical,routing``) passed
slack in all 105 items (worst setup +31 ps, worst hold +5.5 ps with extracted
parasitics), clocks and routing, and failed electrical on two counts: 35 pins of the
``scan_en`` tree over the slew limit, because repair skipped a net held by case analysis,
and 67 ports without a buffer.

Open after r05, and taken into the next run:

- global route overflowed by 1 to 7 tracks at the east bank column's pin edge and in
  the 2.6 um gaps between banks, where the placer packs logic;
- the router marked about 1,680 places where the M1 and M2 rails end 2 to 4 nm inside a
  bank's obstruction;
- ten endpoints were reported unconstrained: the AXI address and data bits that the
  specification ignores (inputs that drive nothing) and the first stages of the two reset
  synchronizers, which the constraints bound by a maximum delay;
- the RTL changed after this synthesis (the reset bypass and the BIST status register),
  so equivalence against the current RTL failed until the flow is rebuilt.

.. image:: pictures/final.png
   :width: 480
