e01: the functional ECO of release 1.1
======================================

Release 1.0 could take one AXI access on the first ``cfg_clk`` edge of a core reset. The
AXI ready outputs are registers on ``cfg_clk``, so the value that decides a handshake on one
``cfg_clk`` edge is set on the edge before, two ``clk`` cycles earlier. With the core reset
taking effect two edges after the first synchronizer stage sampled the pin, there was a
phase at which nothing in the block knew of the reset when the ready flops were last set.
No change on the AXI side alone can close the port in time there, so the core side now
takes the reset two ``clk`` cycles later, and the port closes on the synchronized reset
(``eco/README.rst``). This record covers the ECO on release 1.0's database, its patches
and its bench up to commit a0dadea; run record s07 is the sign-off of its result.

Plan
----

``scripts/eco_patch.py`` compared the release's synthesized netlist with the patched one,
register by register, on 12,288 random and biased patterns with register outputs, ports and
macro outputs as shared inputs:

- changed registers (4): ``u_axi_slave.axi_awready``, ``axi_wready``, ``axi_arready`` and
  ``u_core_reset.second_stage``;
- added registers (2): ``u_core_reset.g_hold.hold_stage[0]`` and ``[1]``;
- cells to add (43): the two flops and the input cones of the four changed registers, copied
  from the patched netlist down to registers, ports and the RTL's named cells;
- cells to remove (2): ``u_core_reset._07_`` (the inverter from ``first_stage`` to
  ``second_stage``) and ``_51454_`` (the NOR2 at the old ``axi_awready`` input).

A structural comparison, tried first, called 10,324 registers changed, because synthesis
had restructured unrelated logic (the syndrome adders of the update engine among them), so
the comparison is functional. The goals of the ECO's sign-off configuration were set from
this plan before its sign-off: at most 58 cells added (43, and one delay cell a round at
each of the four changed inputs for four rounds), 2 removed, none moved or resized, and at
most 100 nets rerouted.

The ECO stage
-------------

``make eco-final`` runs ``flow/eco_function.tcl`` on the release's final database: the
edits, placement of the new cells beside their neighbours with every other cell locked,
wires removed from each net that gained or lost a pin, incremental global and detailed
routing, fill and extraction. It took under two minutes. The new paths then kept at least
11 ps of hold at FF (the release's own worst figure) or got a delay cell ahead of the
changed input, one a round: ``axi_arready`` took two.

.. list-table:: Layout before (release r12) and after the ECO, by the flow
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r12
     - e01
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - setup WNS at SS, hold WNS at FF
     - +10.6 ps, +11.0 ps
     - +10.6 ps, +11.0 ps
   * - cells (fill and taps aside)
     - 89,607
     - 89,650
   * - cells added, removed, moved
     -
     - 45, 2, 0
   * - nets rerouted
     -
     - 72
   * - wire length
     - 604,718 um
     - 605,496 um

Slack at the changed register inputs, before and after, on extracted wires (ps):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_axi_slave.axi_arready/D``
     - 272.0
     - 196.5
     - 18.6
     - 22.2
   * - ``u_axi_slave.axi_awready/D``
     - 369.5
     - 304.1
     - 32.9
     - 64.0
   * - ``u_axi_slave.axi_wready/D``
     - 364.6
     - 293.6
     - 45.6
     - 47.0
   * - ``u_core_reset.second_stage/D``
     - 716.3
     - 625.3
     - 24.1
     - 51.7

.. image:: pictures/e01-eco-cells.png
   :width: 480

The added cells (highlighted) stand beside the reset synchronizer and the AXI slave, and
every other cell of r12 is where it was (``pictures/e01-final.png`` is the whole layout).

Equivalence
-----------

``make eco-equiv`` proved the ECO's final netlist equal to the patched RTL (EQUIVALENT,
``scan_en`` at 0). ``make eco-diff`` ran the equivalence checker with registers paired by
name on the release's final netlist against the ECO's, and found them to differ at exactly
the changed registers, with the two added flops unpaired::

    differs   u_axi_slave.axi_arready$_SDFF_PP0_
    differs   u_axi_slave.axi_awready$_SDFF_PP0_
    differs   u_axi_slave.axi_wready$_SDFF_PP0_
    differs   u_core_reset.second_stage$_DFF_P_
    added     u_core_reset.g_hold.hold_stage[0]$_DFF_P_
    added     u_core_reset.g_hold.hold_stage[1]$_DFF_P_
    eco-diff: pass: the release differs at the 4 changed registers alone, and lacks the 2 added ones

On the ECO's netlist against itself the same check fails, as it must::

    eco-diff: FAIL: verdict EQUIVALENT, where the release must differ
    eco-diff: FAIL: no list of differing points

The bench
---------

The case ``reset_axi`` (``eco/tb.patch``) was written from the interface text by
engineers other than the patch's author. On release 1.0's RTL it fails
(``make eco-bench-on-release`` with the bench of a0dadea, 8,564 errors, the first 40
printed; 4,408 with the bench of 4e66c9b). The bench derives
edge E from 1.1's latency, two cycles later than 1.0's, so the ``w`` handshake on its edge
349 came two ``clk`` cycles after 1.0's own core reset had taken effect::

    BENCH FAIL cycle 15 (12765): event port 0 ready in reset
    BENCH FAIL cycle 122 (103822): ready of event ports and link 000 in the cycle before edge E, which must still take transfers (rst_n fell in cycle 118, edge S 119 is a cfg_clk edge, so edge E is 123, ...)
    BENCH FAIL cycle 126 (107226): read 2af4 taken on edge 111, presented on edge 125 answered 2, expected OKAY (...)
    BENCH FAIL cycle 348 (296148): AXI ready 010 before edge 349 while the port is closed (rst_n fell in cycle 344, edge S 345 is a cfg_clk edge, so edge E is 349, ...)
    BENCH FAIL cycle 348 (296148): AXI handshake on w at edge 349 while the port is closed (...)
    BENCH FAIL: 8564 errors in test reset_axi

On the patched RTL every run passes, ``reset_core`` with ``reset_axi`` in it (12 runs,
14.3 s, bench of a0dadea)::

    reset-axi: handshakes on the last edge 3 (cycle ending on cfg_clk) and 3 (cycle beginning on it)
    reset-axi: 37 SLVERR answers, 4 answers held across edge E, 3 split writes, 96 event or link transfers on E
    reset-axi: one-cycle pulses, edge S on a cfg_clk edge and between: 12 and 12 accesses open across E, 12 and 12 SLVERR
    reset-axi: 4 answers kept across edge E, presented up to E + 2 and E + 1 (edge S on a cfg_clk edge and between)
    reset-axi: SLVERR answers presented from E + 4 and E + 3
    reset-axi: idle port, one-cycle pulses 6 and 6, two-cycle pulses 6 and 6 (edge S on a cfg_clk edge and between)
    reset-axi: both resets released together 8 times, rst_n first 8, cfg_rst_n first 8

Mutants of the patch
--------------------

Three mutants of the patch were built by hand, each with the committed bench (``eco/tb.patch``
at 4e66c9b), and run on ``+test=reset_core``, which also runs ``reset_axi``:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - mutant
     - change
     - result
   * - m1
     - the bridge closes the port without ``rst_n_ahead`` (release 1.0's closing, 1.1's
       latency)
     - caught, 18 errors
   * - m2
     - ``rst_n_ahead`` is the first hold flop alone (the first patch's closing)
     - survives
   * - m3
     - the bridge leaves out the core reset itself from the closing
     - survives

m2 and m3 survive because the one-cycle pulses of ``reset_axi`` always keep an access open
across the reset's edge, so the port is busy and its ready outputs are low whatever the
closing does. The bench of a0dadea adds one- and two-cycle pulses with the port idle and a
read and a write offered on every ``cfg_clk`` edge of the closing. With it both fail
``reset_core`` (12 errors each), m2 only with edge S between ``cfg_clk`` edges and m3 only
with edge S on one, so each catch rests on six resets::

    m2: BENCH FAIL cycle 40024 (34060424): AXI handshake on w at edge 40025 while the port is closed (rst_n fell in cycle 40019 for 1 cycle  with the port idle, edge S 40020 is between cfg_clk edges, so edge E is 40024, ...)
    m3: BENCH FAIL cycle 38350 (32635850): AXI handshake on w at edge 38351 while the port is closed (rst_n fell in cycle 38344 for 1 cycle  with the port idle, edge S 38345 is a cfg_clk edge, so edge E is 38349, ...)

Writing those cases turned up a simulator fault: the bench's wait for an idle port,
written as ``pending == null && !flag``, ended while ``pending`` was still set. The wait is
now written with ``!=`` and ``||``, which the simulator takes correctly.

What failed on the way
----------------------

- The first patch closed the port on the second synchronizer stage alone. A review of the
  change, from the documents only, worked a legal two-cycle pulse that the first stage
  samples low on one edge alone: the second stage is then low for one ``clk`` cycle
  between two ``cfg_clk`` edges, and the port takes an access one cycle after the core
  reset. The port now closes while either hold flop holds the reset, then on the core reset
  and the initialization; the model test with the port closed on the second stage alone
  fails in 10 of 36 cases, and the bench's one-cycle pulses with the port idle catch that
  closing (mutant m2 above).
- The first bench read "not yet answered" as "not presented on the bus" and failed five
  times on the patched RTL, where answers taken before the reset were kept. The interface
  now gives the rule exactly (an answer taken on a ``cfg_clk`` edge at or before the
  reset's edge is kept), and the bench checks both sides of that boundary.
- Hold repair over the whole design (``repair_timing -hold`` with an 8 ps margin) added
  630 buffers and resized 30 cells to mend one endpoint 0.8 ps short, so the stage puts a
  delay cell at the changed input alone.
- The bench's new case was a thirteenth run, and sign-off's design check allows twelve, so
  the ``reset_core`` run runs it after its own cases.

Not run here: sign-off's gate-level, mutant and coverage checks of the patched RTL and the
ECO's netlist, which are in s07.
