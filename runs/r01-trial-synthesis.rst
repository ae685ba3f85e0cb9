r01: trial synthesis and the lane count
=======================================

The complete RTL (commit 2fabf2f) was synthesized at the slow corner with the
functional constraints at both lane counts that the RTL supports (``make synth`` and
``make synth LANES=12``). Cells exclude the 24 SRAM macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - area (um2)
     - SLVT
     - estimated setup slack (ps)
   * - 24
     - 83,839
     - 14,062
     - 11,050
     - 6.7%
     - +4
   * - 12
     - 67,703
     - 12,019
     - 9,096
     - 6.6%
     - +4

Twelve lanes removes 19% of the cells, not the third the plan expected, because the
source state (about 25,900 cells for 4,608 flops and six request ports) and the 32
presenters do not shrink with the lane count. The trees and the broadcast do.

We set ``LANES`` = 24. At 12 lanes a sweep takes 128 cycles and the worst
event-to-interrupt latency becomes about 265 cycles, against the specification's limit
of 140, so 12 lanes cannot meet a locked target. At 24 lanes the block lands above the
plan's 82,000 placed cells: 85,830 placed after scan and repair (r03) and 89,018 after
the clock trees, hold repair and routing (r05), 9% over. No function was cut to close
the gap.

The worst paths by the ideal-clock report were the pending set and clear register in
``u_regs`` fanning out to all 64 rows of the source state (-78.7 ps before buffering)
and the tree's last compare into its accumulator. Both met once placement buffered and
sized them (r03), so the RTL was left as it is.

Not run here: the equivalence check of this netlist and gate-level simulation.
