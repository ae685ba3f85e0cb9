c01: CI from a fresh clone
==========================

``.ci/run`` was run in a fresh clone (commit of 19:47, with the frozen RTL and the round
two flow) with an empty ``HOME`` and ``CI=true``, as the landing CI runs it. It passed in
about 56 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - model tests
     - 261 passed in 12 s
   * - sign-off lock, design, bench, coverage, mutants
     - all pass; mutants caught 27 of 30 over all modules and 18 of 20 in control logic
   * - synthesis to placement
     - placed setup +49.1 ps at SS, 86,051 cells
   * - early sign-off on the placed DEF
     - lock, placement (taps), exceptions, constrained (40 items) and sdc (49 items) pass
   * - floorplan targets
     - pass
   * - clock trees and routing
     - setup +15.0 ps at SS, hold +7.2 ps at FF, no router violation, 4 tracks of
       global-route overflow listed in ``signoff/pending``
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT, exit 0, with ``scan_en`` held at 0 and the 24 banks compared at their
       pins

The figures equal those of r06 to the last digit, so the flow repeats at its pinned
thread counts.
