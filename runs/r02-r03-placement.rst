r02 and r03: placement
======================

The first placement at full size (floorplan 175.77 x 117.18 um, 65.9% starting
utilization, 24 banks in two columns facing east, scan flops swapped in, 24 chains
stitched by location) had no setup repair after detailed placement. It missed by
59.8 ps at SS on the one-cycle accept path: a presenter's CPPR and MFRR compare, then the
32-way response mux in the link, into the response queue entry
``u_link.entry_data``. The presenters sit in a 20 um strip on the east edge, so the mux
spans the height of the die.

The fix was ``repair_timing -setup`` after detailed placement, mostly RVT to LVT swaps
on that path. r03 then met with margin:

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - setup WNS at SS (ps)
     - -59.8
     - +55.5
   * - setup TNS (ps)
     -
     - 0
   * - placed cells (without taps)
     - about 85,500
     - 85,830
   * - SLVT share
     - 6.9%
     - 8.3%
   * - utilization
     - 72.6%
     - 72.9%

The worst r03 paths are ``u_link.request_data[6]`` to ``u_link.eoi_bank[3]`` (+55.5 ps,
the divide by 24 of an EOI's source number, about 25 levels of logic) and the broadcast
copy into a tree's first compare stage (+58.8 ps).

Global route at placement, M2 to M7 with a 25% derate, leaves 49 gcell edges over
capacity, 1.0% of the die above 100%, tightest at 111% near the top of the east bank
column's pin edge. M4 is 52% used and M6 51%, so the four copies of the candidate bus
fit (design review finding 9). An earlier floorplan that let west pins run over the
banks and had no density limit at the pin edges had 258 to 353 tracks of overflow there.

.. image:: pictures/r03-place.png
   :width: 480

.. image:: pictures/r03-congestion.png
   :width: 480

The pictures are drawn from the placed DEF by ``flow/pictures.tcl``. The floorplan check
(``make check-floorplan``) passed 535 items, and failed as it should on a copy of the DEF
with bank 5 turned to R0 and on a chain file with two flops swapped. The early sign-off
on the placed DEF (``make place-early``) gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing in all five modes.

Not checked at this stage: hold, IR drop and routing.
