r08: M8 and M9 mesh between the bump bands
==========================================

The whole sign-off on r07 (s02) failed only the static drop, 22.8% on VDD and 15.3% on
VSS. The top straps ran only under the bump rows and columns, so across each 50 um gap
between bands the current had to come through M7 and below. r08 adds five VDD and VSS
pairs of M8 and M9 straps in each gap, 6.25 um apart and as wide as the band straps
(1.2 um). Nothing else changed: the same RTL (540fe1b) and synthesized netlist, the flow
of commit 5d9c53d from the floorplan on, built in a scratch folder.

.. image:: pictures/r08-final.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - worst static drop, VDD (sign-off ``ir``)
     - 22.8%, 160 mV
     - 12.7%, 89.2 mV
   * - worst static drop, VSS
     - 15.3%, 107 mV
     - 13.6%, 95.1 mV
   * - mean drop over the cells, VDD and VSS (mV)
     - 29.2, 24.0
     - 18.9, 16.6
   * - power at TT on the workload (sign-off ``power``)
     - 110.5 mW
     - 110.1 mW
   * - global-route overflow (tracks)
     - 1
     - 0
   * - router violations
     - 0
     - 0
   * - routed setup WNS at SS, flow (ps)
     - +15.6
     - +29.4
   * - routed hold WNS at FF, flow (ps)
     - +8.3
     - +11.1
   * - cells after routing
     - 90,187
     - 89,663
   * - equivalence with the RTL
     - EQUIVALENT
     - EQUIVALENT

Sign-off figures for r08 come from runs by check, each with its own output folder:
``--only power,ir`` (power passes, ir fails as above) and ``--only
slack,electrical,clocks,routing,grid,placement,macros``, of which slack (105 of 105, every
mode at SS and FF), electrical (31 of 31), placement, grid, macros and routing pass; clocks
had not finished when the session ended. The rest of the whole run was not repeated on
r08.

Worst drop in each 1 um bin, black none to red 160 mV (VDD left, VSS right), drawn by
``scripts/drop_map.py``:

.. image:: pictures/r08-drop-vdd.png
   :width: 360

.. image:: pictures/r08-drop-vss.png
   :width: 360

The mesh took the VDD drop at the top of the bank columns from 160 to 89 mV. The worst
points are still the banks' supply pins, 24 SRAMs drawing 91 mW in the west third of the
die, and on VSS the south-west corner, which lies below and left of the first band where
no mesh pair runs. Two more pairs below and left of the first band are the next grid
change. The SRAM power as sign-off counts it (3.8 mW each, see s02) stays the larger
cause, so the drop stays open in ``signoff/pending`` with the r08 figures.
