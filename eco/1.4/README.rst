Release 1.4: test-mode reset fix in metal
=========================================

In release 1.3 and earlier the flops that close the ports ahead of each reset were not
bypassed in test mode: the core reset's two flops from release 1.1 and the configuration
reset's flop from release 1.2. After a reset in test mode the ports therefore opened later
than the logic behind them, and the ready registers took their next value from flops that no
scan chain sets (finding 13 of the review of release 1.2). Release 1.4 bypasses them as the
domain's reset is bypassed, so that in test mode every port closes and opens with the reset
pin, as the logic behind it does. Nothing changes in functional mode.

The change is made in metal alone, on release 1.3's spare cells: no cell is added, removed,
moved or resized, and fill is as it was. The sources, scripts and patches of releases 1.0 to
1.3 are unchanged, so ``make`` still rebuilds each of them exactly.

Change
------

``rtl.patch`` applies on top of release 1.2's patches. In ``intc_reset_sync`` the two early
copies of the reset, ``rst_n_ahead`` and ``rst_n_early``, each pass an AO22 bypass built from
kit cells, the same as the domain's reset, selected by ``test_mode``. The interface (Clocks
and resets) gives each port's last and first handshake in test mode.

In release 1.3's netlist the early copies are single nets, so the fix is three gates:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - gate
     - function
     - where
   * - ``eco4_core_ahead``
     - AO22
     - the AND of the core reset's two hold flops, ahead of the AXI port's
       availability term (release 1.1's ECO)
   * - ``eco4_core_early_n``
     - AOI22
     - the core reset's third flop, at the input of the buffer that fans it out to the event
       ports and the link (release 1.2's ECO), inverted as the flop's output is
   * - ``eco4_config_early_n``
     - AOI22
     - the configuration reset's hold flop, at the inverters of the three AXI ready
       registers (release 1.2's ECO), inverted as the flop's output is

Each takes the test-mode select, the reset pin and the inverted select from the nets on the
synchronizer's own bypass gate. ``change.tcl`` lists the gates by the pins of release 1.3
whose nets they take, and the load pins that move to their outputs.

Layout
------

``flow/metal_eco.tcl`` runs on release 1.3's final database. For each gate it takes the
unused spare of the gate's function nearest the centre of the cells that the gate connects
to, releases its tie connections, connects its pins and moves the loads. Only the nets that
changed lose their wires and are routed again; fill is not touched. Hold at the six changed
register inputs must keep the margin of ``flow/settings/eco.tcl`` at FF, and a repair there
may only use spare delay cells. The stage writes which spares it used (``mapped.txt``) and
the metal and via layers of the rerouted nets (``layers.txt``), and ``gds_layers.txt``
compares the GDS with release 1.3's layer by layer and fails if a base layer differs.

``make eco4-final`` runs the stage, its checks, the GDS and the layer comparison;
``make eco4-equiv`` proves 1.4's netlist equal to the patched RTL; ``make eco4-diff`` shows
that release 1.3's netlist differs from it at the six ready registers alone;
``make eco4-ports`` compares the ready outputs with release 1.3's at SS and FF. The bench
case ``reset_test_mode`` (``tb.patch``) runs with ``test_mode`` high, ``make
eco4-bench-on-1.3`` runs it on release 1.3's RTL, where it must fail, and ``make
eco4-mutants`` runs it on each hand mutant of the patch (``mutants/``), where it must fail.
``make signoff`` builds releases 1.0 to 1.4 and signs 1.4 on
``signoff/adapazari_intc_eco4.toml``, whose [frozen] table keeps release 1.3's base
layers, placement, clock tree, ports, pins and outline with no exception. Run record e04
gives the figures, and s10 the sign-off.
