e02: the functional ECO of release 1.2
======================================

In release 1.1 the ready registers of the event ports and the link were cleared by the core
reset itself, and the AXI ready registers by the configuration reset, so every ready output
was still high on the edge where its reset took effect. A transfer completing on that edge
was lost. The patch closes each port one edge earlier, on a flop of its reset's chain that
sees the reset a cycle ahead (``eco/1.2/README.rst``). This record covers the ECO on release
1.1's database, its bench case and its hand mutants, up to commit eafb6ea. Run record s08 is
the sign-off of the result.

Plan
----

``scripts/eco_patch.py`` compared release 1.1's synthesized netlist with the patched one on
196,608 random and biased patterns:

- changed registers (7): ``u_event_port0.ev_ready``, ``u_event_port1.ev_ready``,
  ``u_link.link_req_ready``, ``u_axi_slave.axi_awready``, ``axi_wready``, ``axi_arready`` and
  ``u_config_reset.second_stage``;
- added register (1): ``u_config_reset.g_hold.hold_stage``;
- ``axi_arready`` showed no difference on the patterns, because its change sits behind a wide
  AND term that they reach too rarely. It is named with ``--changed``, and the equivalence
  check of the result decides.

The first trial copied each changed register's whole input cone from the patched netlist.
It added 67 cells, removed 44 (release 1.1's own cones of the AXI ready registers among them)
and rerouted 106 nets. Setup at SS missed by 203.4 ps at ``link_req_ready``, because the
link's queue-room logic was rebuilt from new cells placed away from the queue. The edits now
keep each changed register's old input net and AND it with the new term (``--reuse``), where
the patterns show the new input to be exactly that. The new term gets its own inverter at
each register, and the core reset's third flop gets one buffer (``--leaf-buffer``). The two
steps between were each read at the flow's path report. With the term shared through release
1.1's inverter ``eco_cell_77``, its load moved ``axi_arready`` to -149.9 ps. With one inverter
a register but none at the flop, the flop's own output took the four far loads, and the
result was -210.4 ps.

The plan, from which the goals of ``signoff/adapazari_intc_eco2.toml`` were set before the
sign-off run, is 24 cells added (the flop, the buffer, seven AND gates and 15 inverters and
buffers of the terms), none removed, moved or resized, and about 32 nets rerouted. The goals
allow 38 cells (24, and one delay cell a round at each of the seven changed inputs for two
rounds), none removed, moved or resized, and 40 nets.

The ECO stage
-------------

``make eco2-final`` runs release 1.1's ECO stage (``flow/eco_function.tcl``) on release
1.1's final database. No hold repair was needed. The flow's figures:

.. list-table:: Layout before (release 1.1, e01) and after the ECO, by the flow
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - e01
     - e02
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - setup WNS at SS, hold WNS at FF
     - +10.6 ps, +11.0 ps
     - +10.6 ps, +11.0 ps
   * - cells (fill and taps aside)
     - 89,650
     - 89,674
   * - cells added, removed, moved
     - 45, 2, 0
     - 24, 0, 0
   * - nets rerouted
     - 72
     - 32
   * - wire length
     - 605,496 um
     - 605,863 um

Slack at the changed register inputs, before and after, on extracted wires (ps):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_event_port0.ev_ready/D``
     - 145.2
     - 124.2
     - 108.6
     - 121.3
   * - ``u_event_port1.ev_ready/D``
     - 119.1
     - 102.4
     - 108.8
     - 114.1
   * - ``u_link.link_req_ready/D``
     - 140.7
     - 106.6
     - 26.5
     - 41.0
   * - ``u_axi_slave.axi_awready/D``
     - 304.1
     - 269.3
     - 64.0
     - 76.3
   * - ``u_axi_slave.axi_wready/D``
     - 293.6
     - 247.8
     - 47.0
     - 62.9
   * - ``u_axi_slave.axi_arready/D``
     - 196.5
     - 155.5
     - 22.2
     - 34.2
   * - ``u_config_reset.second_stage/D``
     - 1559.7
     - 1498.4
     - 13.1
     - 41.8

``make eco2-equiv`` proves the ECO's netlist equal to the patched RTL (EQUIVALENT, exit 0,
scan_en at 0). ``make eco2-diff`` compares release 1.1's netlist with it, registers paired by
name: they differ at exactly the seven changed registers, and release 1.1 lacks the added
flop. The checker's log cuts a list of seven short, so the comparison now reads the whole
list from its JSON report (``tools/eco_diff.py``), and fails where the report lists fewer
points than it counts.

Ready outputs
-------------

``make eco2-ports`` reads every port's worst slack on the routed block with its parasitics,
for release 1.1 and for the ECO, each corner in a session of its own, and fails where a ready
output misses its output budget. Every ready output keeps its budget at both corners:

.. list-table:: Slack of the ready outputs, setup and hold (ps)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - port
     - budget
     - SS, 1.1
     - SS, 1.2
     - FF, 1.1
     - FF, 1.2
   * - ``ev0_ready``
     - 383
     - 214.1, 122.6
     - 227.2, 135.6
     - 337.7, 50.3
     - 337.8, 50.4
   * - ``ev1_ready``
     - 383
     - 227.6, 115.0
     - 225.7, 113.2
     - 337.7, 47.8
     - 350.6, 60.6
   * - ``link_req_ready``
     - 340
     - 224.5, 141.5
     - 227.5, 144.8
     - 368.3, 64.8
     - 365.1, 61.7
   * - ``axi_awready``
     - 851
     - 553.0, 209.8
     - 555.5, 214.7
     - 700.6, 90.9
     - 699.9, 91.3
   * - ``axi_wready``
     - 851
     - 577.1, 190.0
     - 579.5, 195.0
     - 710.9, 81.5
     - 710.2, 82.1
   * - ``axi_arready``
     - 851
     - 625.1, 142.3
     - 627.3, 147.5
     - 732.4, 61.8
     - 731.5, 62.6

The ready registers and their output nets were not touched. Where a figure moves, setup and
hold move together by the same amount (13 ps at ``ev0_ready`` at SS), so the change is on the
clock side: the budgets count from the mean clock arrival at the port registers, which the
constraints take from the layout. Sign-off's own port checks are the slack check of s08.

Bench on release 1.1's RTL
--------------------------

The case ``reset_ports`` (``eco/1.2/tb.patch``) passes on the patched RTL, alone and in the
``reset_core`` run, and every run of the bench passes there. ``make eco2-bench-on-1.1`` runs
it on release 1.1's RTL, where it fails, as it must: its summary counts 306 faults, of which
it prints the first 40. Its first lines, from the run at commit 97f92ee in the working build:

.. code-block:: text

   BENCH FAIL cycle 112 (95312): reset_ports: port ev0: handshake on edge 113 while closed, last edge 112, open from edge none yet (reset rst_n, held, pin fell 0.050 ns into cycle 108, which ends on a cfg_clk edge, busy; rst_n edge S 109, E 113, release takes effect on none yet)
   BENCH FAIL cycle 112 (95312): reset_ports: port ev1: handshake on edge 113 while closed, last edge 112, open from edge none yet (...)
   BENCH FAIL cycle 112 (95312): reset_ports: port link request: handshake on edge 113 while closed, last edge 112, open from edge none yet (...)
   BENCH FAIL cycle 206 (175306): reset_ports: port ev0: handshake on edge 207 while closed, last edge 206, open from edge none yet (reset rst_n, held, pin fell 0.511 ns into cycle 202, which ends on a cfg_clk edge, busy; rst_n edge S 203, E 207, ...)

Its summary counts the faults on 1.1 by port: 42 on each of ``ev0``, ``ev1`` and the link
under ``rst_n`` and 42 under both resets, and on AXI ``w`` 42 under ``cfg_rst_n`` and 4 under
both, ``ar`` 7 and 1. The AXI faults show the port opening one ``cfg_clk`` cycle early after
``cfg_rst_n``, as release 1.1's shorter chain does.

Hand mutants
------------

``make eco2-mutants`` builds the bench on nine mutants of the patch and runs ``reset_ports``
on each. All nine are caught: one for each of ``ev0``, ``ev1``, the link and the AXI ``aw``,
``w`` and ``ar`` channels, closing on the reset itself as in release 1.1, and the
configuration reset without its extra flop, event ports and link closing one edge early, and
all three AXI channels closing on the reset itself. The event, link and early-closing mutants
fail on the first ``rst_n`` attempt, each AXI channel mutant in 6 of the 126 attempts (the
``cfg_rst_n`` attempts with the port idle), and the missing flop in 54. With a tenth, no-op
mutant added, the target printed ``noop SURVIVED`` and failed, as it must. This run used the
target with its build folder outside the checkout, at the bench's final text.

Not covered, and left open
--------------------------

- The bench checks each AXI channel's closing in only the six idle ``cfg_rst_n`` attempts.
  In busy attempts, and where ``rst_n`` closes the port first, a channel mutant is not seen.
- The AXI opening after ``rst_n`` is checked against a calibrated 66 ``clk`` edges after the
  release, since the interface gives no cycle number. After a ``cfg_rst_n`` pulse with the
  core side busy, it is bounded to 300 cycles only.
- The AXI offers are a read every cycle with a write after each read, not both on every
  edge, because a waiting write always wins and ``arready`` needs ``wvalid`` low. The AXI
  traffic is register reads and writes only.
- What becomes of a transfer taken on the last edge is not checked by this case. Neither is
  the link closing with its response queue full, test mode, BIST during a reset, or
  ``trst_n``. One seed and one clock period were run.
- The random-pattern comparison missed the change of ``axi_arready``, which is named by hand.
- The config reset's new flop and the core reset's flops added in release 1.1 are not on a
  scan chain.
