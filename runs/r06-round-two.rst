r06: second round, rebuilt from the frozen RTL
==============================================

The flow was rebuilt from synthesis of the RTL at commit 540fe1b, which is the RTL freeze
(see below), with fixes for everything that r05 left open.

Causes and fixes:

- The overflow at the banks came from two places. The placer treated the 50% density
  strips at the pin edges as hard blockages, so no hold buffer could sit at a bank pin,
  and the 2.6 um gaps between banks had no limit and were packed full. The floorplan now
  builds keep-outs from whole rows, one row in two, at every pin edge and in every gap,
  found from the bank instances. One row in three pushed the logic into the core and gave
  37 tracks of overflow there.
- The bank is 14.63 um wide, not a whole number of sites, so the rows and their rails
  ended 0 to 4 nm inside the bank obstruction. Rows now stop one site clear, and the 1,680
  router markers are gone.
- ``scan_en`` repair had no margin and never saw extracted wires. Repair now keeps a 10%
  slew margin at the clock tree and global route, and the ECO stage counts slew and
  capacitance on extracted wires with the test controls free.
- Every switching port now gets a buffer. ``buffer_ports`` passes over inputs under case
  analysis, so the test controls are let go for it.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - synthesized cells
     - 83,839
     - 84,435
   * - placed setup WNS at SS (ps)
     - +55.5
     - +49.1
   * - clock-tree setup / hold (ps)
     - +19.8 / +12.0
     - +17.2 / +12.0
   * - global-route overflow (tracks)
     - 2
     - 4
   * - routed setup at SS / hold at FF (ps)
     - +12.1 / +6.8
     - +15.0 / +7.2
   * - router violations
     - 0 and 1,680 rail markers
     - 0
   * - unconstrained endpoints
     - 10
     - 0 (8 unloaded inputs and 2 max-delay pins reported apart)
   * - cells after routing
     - 88,969
     - 88,780
   * - utilization, SLVT share
     - 74.5%, 6.2%
     - 73.8%, 5.5%

The die grew to 176.58 x 117.72 um (65.55% starting utilization) with the new cell
area. The global-route overflow of 4 tracks sits at x = 71 um beside the source-state
read multiplexers and at the top of the east bank column; only one gcell is over
capacity, by one track, and detailed routing finishes with no violation. It stays in
``signoff/pending``.

Sign-off on this layout (``--only slack,clocks,electrical,routing,placement,macros,grid``)
passed placement, grid, macros, routing and all 105 slack items, and failed one
electrical item: ``port_buffers`` on ``trst_n``, whose port buffer timing repair had
removed. The port buffers are now marked to be kept (run r07). Equivalence of the final
netlist with the RTL passed, and ``make checks`` passed all six of the project's own
checks: four-state reset on RTL and netlist, BIST through the TAP on the netlist, scan
shift through all 24 chains, SLVT 5.5%, utilization.

.. image:: pictures/r06-place.png
   :width: 480

.. image:: pictures/r06-congestion.png
   :width: 480

.. image:: pictures/r06-final.png
   :width: 480

RTL freeze
----------

The RTL is frozen at commit 540fe1b: 84,435 synthesized cells with 24 macros at
``LANES`` = 24, on a 176.58 x 117.72 um die. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Coverage runs in CI from
here on.
