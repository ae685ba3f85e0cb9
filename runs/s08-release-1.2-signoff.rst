s08: the whole sign-off of release 1.2
======================================

``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
eafb6ea with an empty build folder of its own, from 20:45:33 to 22:13:17 UTC (5,264 s, the
flow's rebuild included). It rebuilt release 1.0 from synthesis to GDS, ran release 1.1's ECO
on its final database with its equivalence and register comparison, then release 1.2's ECO
(run record e02) on 1.1's final database with its equivalence, register comparison and the
ready ports at SS and FF. Then it ran the sign-off command (1.6d) on 1.2's configuration
(``signoff/adapazari_intc_eco2.toml``), and the project's own checks on 1.2's netlist and
layout (``make eco2-checks``). It is the first run of that configuration, so ``--record``
wrote its figures to ``runs/signoff.csv``, and the record check had nothing to compare.

Verdict: **SIGNOFF OPEN**, exit 0. 28 checks pass, ``ir`` fails on both rows, and both are on
``signoff/pending`` with a reason that starts with ``tool:``. antenna, rebuilt, levels, faults
and record had nothing to judge. The own checks pass, 8 of 8, and ``make signoff`` exits 0.
Before the sign-off command, 1.2's netlist was proved equal to the patched RTL (EQUIVALENT),
``eco2-diff`` passed with the seven changed registers and the added flop, and every ready
output kept its budget at SS and FF. The summary lines and the own checks' lines are kept as
``s08-report-excerpt.txt``.

.. image:: pictures/e02-final.png
   :width: 480

The layout is e02 again: the final DEFs of releases 1.1 and 1.2 rebuilt in this run are
byte for byte those of the working build from which e02 was read (sha256 b4fcf28a... and
de84ccea...), from the same 24 edits.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s07, release 1.1 (a0dadea)
     - s08, release 1.2 (eafb6ea)
   * - checks passed, open
     - 28, ir
     - 28, ir
   * - worst setup at SS, hold at FF (every mode)
     - +24.3 ps, +10.5 ps
     - +24.4 ps, +10.5 ps
   * - workload power at TT
     - 98.191 mW
     - 98.192 mW
   * - static drop at sign-off's count, VDD and VSS
     - 4.7296%, 5.1136%
     - 4.7297%, 5.1136%
   * - own drop at the specification's count
     - 1.25%, 1.23%
     - 1.25%, 1.23%
   * - placed cells
     - 89,650
     - 89,674
   * - frozen, and the ECO's goals
     - 7 of 7; 45 added, 2 removed, 0 moved, 0 resized, 75 nets rerouted
     - 7 of 7; 24 added (at most 38), 0 removed, 0 moved, 0 resized, 32 nets rerouted
       (at most 40)
   * - bench, coverage
     - 12 runs, 100% lines and branches
     - 12 runs, 100% of 809 lines and 419 branches
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 96.7%, 90.0% (survivors 21, 92, 102)
     - 96.7%, 90.0% (survivors 21, 93, 103)
   * - DRC markers of unjudged stock rules
     - 46,389
     - 46,392
   * - own checks
     - 8 of 8
     - 8 of 8

Both margins are kept in every mode: setup at SS reads +24.4 ps against release 1.1's
+24.3 ps, and hold at FF +10.5 ps as before. The three survivors of the mutant check are the
same mutants as in releases 1.0 and 1.1 (the engine's uncorrectable flag at line 326 of the
update engine, the retarget wait in its idle term at line 342, and the bridge's request data
load at line 123 of the configuration bridge), now numbered 93 and 103 because the patched
RTL gives the checker one more mutant ahead of them. Run record m02 proves them invisible in
functional mode, and none lies in the patch. The nine hand mutants of the patch are caught by
the bench (run record e02).

Sign-off's frozen check found release 1.1's ports, pins, pin order, outline, clock tree and
placement unchanged. Its one exception, the new flop of the configuration reset on a
``cfg_clk`` leaf, is the only change that it allowed, and no other name was excepted. The
goals, set from the ECO's plan before this run, pass: sign-off counts 24 cells added and 32
nets rerouted, the flow's figures.

The static drop was tried again on 1.2's layout. The command still counts each SRAM at its
Liberty power of 3.29 mW and gives 4.7297% on VDD and 5.1136% on VSS against 2.4%, as on
release 1.1, and the two rows stay open on their ``tool:`` reason. At the specification's
0.5 mW an SRAM the own analysis gives 1.25% and 1.23% against 3%.

A trial of the sign-off command on the same layout, at an earlier bench, was stopped after
the checks that do not depend on the bench had passed. Its bench, coverage and mutant checks
failed on the earlier draft of the bench, whose ``reset_axi`` case still expected the event
ports and the link to be ready in the cycle before a core reset's edge, as in release 1.1. The bench of eafb6ea is the one that this run passed.

After the run, ``make handoff`` built release 1.2's 23 hand-off files in the same build in
145 s, with release 1.1's beside them as the baseline. Both carry this run's sign-off record,
since release 1.1's run is not redone. The manifest marks 7 files unchanged since release
1.1: the LEF abstract, the scan chain order, the TAP map and test-mode settings, and the
sign-off summary, figures and pending list, which are the same in both for that reason. The
GDS, netlists, SPEF, timing models, port timing tables and the SDC of every mode changed.
The manifest names the commit as eafb6ea with a modified tree, because ``--record`` had just
written ``runs/signoff.csv`` in the clone. The port timing comparison ran at SS and FF: read
back as a macro, the models are at most 4.5 ps optimistic in setup at SS (``scan_in[5]``)
and 5.3 ps in hold at FF (``scan_out[0]``). At the ready outputs they are pessimistic by 4 to
26 ps, and the block's own slacks there are those of ``make eco2-ports``.

Not run here: sign-off's release bars (``--release``). CI of the commit is run record c04.
