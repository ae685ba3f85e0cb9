Integration notes
=================

This page is for the team that places four Adapazari-INTC instances on the die and wires
them to the I/O fabric and the mesh stops. The ports and registers are in
:doc:`interface`.

Hand-off views
--------------

``make views`` writes the views into ``build/adapazari_intc/views/``: the GDS, a LEF
abstract, Liberty at SS, TT and FF, the final netlist, SPEF and the functional SDC. Each
Liberty view is written in a session with one corner and from constraints without a
driving cell on the clock ports, so the clock-to-output of one corner never reaches
another corner's view. The SRAM macros have a typical Liberty view only, so figures that
rest on them (read-path timing, SRAM power) are estimates, and the block's constraints
derate them by 10%.

Placement at the top
--------------------

The block is 175.77 x 117.18 um. The AXI4-Lite port, both event ports, ``cfg_clk`` and
``cfg_rst_n`` are on the west edge, toward the I/O fabric; ``irq`` and the presenter link
are on the east edge, toward the mesh stop; the TAP, scan and test controls are on the
south edge; ``clk`` and ``rst_n`` enter at the centre of the north edge. Signal pins are on
M4 and M6 at west and east and on M5 and M7 at south and north. The block routes signals on
M1 to M7 only, and M8 and M9 carry its power grid.

Power
-----

The grid is fed from bumps on a 50 um pitch over the block, VDD and VSS in a checkerboard
that starts with VDD at (25, 25) um from the lower left corner, each a 16 um pad on the M9
straps. The block's static drop limit is 2.4% at the heaviest workload's power, which is 3%
at 1.25 times that power. The chip's drop budget must count the block's share on top of
the package and bump drop, because the drops of the levels add.

Clocks and resets
-----------------

``cfg_clk`` must be ``clk`` divided by two at a common source, with its rising edges on
every other rising edge of ``clk``: the two are timed together and nothing between them is
synchronized. Clock the block's ports from the mean arrival that the LEF and Liberty views
state; the port budgets in :doc:`interface` count from it. ``tck`` is asynchronous.

``rst_n`` and ``cfg_rst_n`` are synchronized inside the block on both edges, so each must
be held for at least three cycles of its running clock. ``trst_n`` clears the TAP at once.
Either functional reset may be asserted alone; :doc:`interface` gives the effect of each.

Test
----

Scan runs through 24 chains of 583 or 584 flops between ``scan_in[i]`` and
``scan_out[i]``, with ``test_mode`` and ``scan_en`` at 1 and both core-side clocks at up
to 100 MHz. Every scan flop has only an inverted output, so each flop holds the complement
of the one before it. The chain order, with that note, is in
``build/adapazari_intc/place/chains.txt``. A lockup latch stands wherever a chain passes
between ``clk`` and ``cfg_clk``. The TAP, the reset synchronizers and the ``tck``
synchronizers are not in the chains.

The TAP has no boundary register: it is a block-level port for the memory BIST. Its
IDCODE carries manufacturer code 0, to be replaced by the chip's code at integration. To
run the BIST, shift MBIST_START with a 1, wait at least 800 core cycles, and read
MBIST_STATUS: done in bit 24 and a fail bit per bank in bits 23:0. The event and AXI
ports are not ready while the BIST runs and the table is rewritten to reset values
afterwards, so software must program the table again.
