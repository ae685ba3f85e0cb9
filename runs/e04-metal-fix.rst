e04: the metal-only fix of release 1.4
======================================

In test mode the flops that close the ports ahead of each reset were not bypassed, so the
ports opened later than the logic behind them and the ready registers read flops that no
scan chain sets (finding 13 of the review of release 1.2). Release 1.4 bypasses them as the
domain's reset is bypassed (``eco/1.4/README.rst``), in metal alone on release 1.3's spare
cells. This record covers the change, its bench case and hand mutants, and the ECO on
release 1.3's final database (e03), up to commit 2c24166. Run record s10 is the sign-off.

The change
----------

The documents came first (commit 5e07be8): the interface gives each port's last and first
handshake in test mode, and the review of release 1.4 worked the change through from them
(Design review, Review of release 1.4). The model follows them and mends its two known gaps,
each with a variant of the old model on which its test fails (449 model tests).

The RTL patch puts an AO22 bypass, built from kit cells like the synchronizer's own, on both
early copies of each reset. In release 1.3's netlist each copy is one net, so the fix is
three gates, listed in ``eco/1.4/change.tcl`` by the pins whose nets they take: an AO22 on
the AND of the core reset's two hold flops, and an AOI22 each at the core reset's third flop
and at the configuration reset's hold flop, inverted as those flops' outputs are. Before any
layout work the three gates were written into a copy of release 1.3's netlist, and that copy
was proved equal to the patched RTL (EQUIVALENT), so the polarities were settled by proof.

The ECO stage
-------------

``make eco4-final`` ran ``flow/metal_eco.tcl`` on release 1.3's final database. Each gate took
the unused spare of its function nearest the centre of the cells it connects:

.. code-block:: text

   gate                   function spare                        master                   distance_um
   eco4_core_ahead        ao22     spare_c14_ao22_1             AO22x1_ASAP7_75t_R       12.52
   eco4_core_early_n      aoi22    spare_c36_aoi22_1            AOI22xp5_ASAP7_75t_R     3.79
   eco4_config_early_n    aoi22    spare_c33_aoi22_1            AOI22xp5_ASAP7_75t_R     5.08

The AO22 joins the core reset beside the synchronizer with the bridge's availability term on
the west side, so the spare nearest the middle of its cells is cluster c14's. No hold repair
was needed: every changed register input kept at least 34.1 ps at FF against the margin of
11 ps. The stage rerouted 20 nets: the three new outputs, the nine input nets that gained a
spare's pin, the two that lost moved loads (``eco_net_2``, ``eco2_net_1``) and the six tie
nets of the three clusters. Compared with release 1.3's DEF, 21 nets differ, one of them
redrawn by the router beside the new wires.

.. list-table:: Layout before (release 1.3, e03) and after the fix, by the flow
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - e03
     - e04
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - setup WNS at SS, hold WNS at FF
     - +10.6 ps, +11.0 ps
     - +10.6 ps, +11.0 ps
   * - cells (fill and taps aside)
     - 90,451
     - 90,451
   * - cells added, removed, moved, resized
     - 777, 0, 0, 0
     - 0, 0, 0, 0
   * - wire length
     - 606,694 um
     - 606,852 um

Slack at the changed register inputs, before and after, on extracted wires (ps):

.. code-block:: text

   setup u_event_port0.ev_ready/D     124.2  125.2     hold  121.3  124.6
   setup u_event_port1.ev_ready/D     102.4  103.3     hold  114.1  120.9
   setup u_link.link_req_ready/D      106.6  106.6     hold   41.0   41.0
   setup u_axi_slave.axi_awready/D    269.3  188.1     hold   76.3   76.1
   setup u_axi_slave.axi_wready/D     247.8  166.2     hold   63.0   63.2
   setup u_axi_slave.axi_arready/D    155.5   74.5     hold   34.3   34.1

The AXI ready inputs lose 81 ps of setup through the AO22 at c14 and the wire to it, and keep
74.5 ps. The change uses metal M1 to M7 and the vias VIA12 to VIA67 (``layers.txt``). The GDS
comparison with release 1.3 (``gds_layers.txt``) finds 13 layers that differ, all metal or
cut: M1 to M7 and V1 to V6. No base layer differs, so a fix like this re-cuts those 13 masks.

.. image:: pictures/e04-eco-cells.png
   :width: 480

The picture marks the three spares that the fix used (``make eco4-picture``).

Equivalence and ports
---------------------

``make eco4-equiv`` proved 1.4's netlist equal to the patched RTL (EQUIVALENT, ``scan_en`` at
0). ``make eco4-diff`` paired release 1.3's netlist with 1.4's by register and found them to
differ at exactly the six ready registers whose input the change reaches (``ev_ready`` of both
event ports, ``link_req_ready`` and the three AXI ready registers), with ``test_mode`` free.
``make eco4-ports`` kept every ready output within its budget at SS and FF; the largest change
is +12.9 ps at ``ev0_ready`` at SS, where e03 had moved it by -13.1 ps.

Bench case and mutants
----------------------

The case ``reset_test_mode`` (``eco/1.4/tb.patch``) was written from the interface text by
someone other than the patch's author. It runs with ``test_mode`` high, ``scan_en`` low and
both functional clocks, makes 126 attempts over ``rst_n``, ``cfg_rst_n`` and both, at both
phases, held and in pulses of one and two cycles, idle and busy, and checks each port's last
and first handshake. It passes on release 1.4's RTL, and every run of the bench passes there.
``make eco4-bench-on-1.3`` runs it on release 1.3's RTL, where it fails with 274 faults; its
first lines:

.. code-block:: text

   BENCH FAIL cycle 134 (114034): reset_test_mode: port ev0: offered and not ready on edge 135 outside its closure, last edge 117, open from edge 135 (test mode, reset rst_n, held, pin fell 0.050 ns into cycle 116, which ends on a cfg_clk edge, busy; rst_n edge E 117, R 134)
   BENCH FAIL cycle 134 (114034): reset_test_mode: port ev1: offered and not ready on edge 135 outside its closure, last edge 117, open from edge 135 (...)
   BENCH FAIL cycle 134 (114034): reset_test_mode: port link request: offered and not ready on edge 135 outside its closure, last edge 117, open from edge 135 (...)

Six hand mutants of the patch (``eco/1.4/mutants``) break each bypass: the core reset's early
copy, its ahead copy, the configuration reset's early copy, a swapped select, and the early
and ahead copies taken one flop late. The case caught four. The two of the ahead copy
survived it: that copy is read only by the bridge's availability term, which also takes the
core reset and the table initialization, and the initialization holds the AXI port closed in
the cycles where a late ahead copy would differ. No port shows them, by that reasoning; it is
not proved. They got a better test, a unit bench of the synchronizer
(``eco/1.4/reset_sync_tb.sv``, ``make eco4-unit``), which checks that in test mode every
output is the pin and outside it each output follows its flops. It fails on release 1.3's
synchronizer (``make eco4-unit-on-1.3``, 21 faults) and passes on 1.4's, and ``make
eco4-mutants`` now runs it beside the case on every mutant:

.. code-block:: text

   ahead_first_stage        caught    BENCH FAIL cycle 55000: reset_sync_unit: rst_n_ahead of hold 1 after the pin is 1, expected 0 (test_mode 1, pin 0)
   config_early_bypass      caught    BENCH FAIL cycle 4712 (4009912): reset_test_mode: port AXI ar: first handshake after the closure on edge 4713, not on the first edge...
   core_ahead_bypass        caught    BENCH FAIL cycle 55000: reset_sync_unit: rst_n_ahead of hold 1 after the pin is 1, expected 0 (test_mode 1, pin 0)
   core_early_bypass        caught    BENCH FAIL cycle 134 (114034): reset_test_mode: port ev0: offered and not ready on edge 135 outside its closure, last edge 117, open...
   early_first_stage        caught    BENCH FAIL cycle 134 (114034): reset_test_mode: port ev0: offered and not ready on edge 135 outside its closure, last edge 117, open...
   early_select_swapped     caught    BENCH FAIL cycle 134 (114034): reset_test_mode: port ev0: offered and not ready on edge 135 outside its closure, last edge 117, open...
   6 mutants, 0 survived

The first unit bench compared the outputs only half a cycle after each clock edge, when the
first stage already holds the pin, and the mutant that takes the ahead copy from the first
stage survived it. The bench now also compares them just after every pin change. ``make
eco4-mutants`` took 2,394 s, beside s10. It was seen to fail on a no-op mutant (a comment-only patch): it
reported that mutant as surviving and exited non-zero.
