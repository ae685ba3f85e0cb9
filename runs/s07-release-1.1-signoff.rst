s07: the whole sign-off of release 1.1
======================================

``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
a0dadea with an empty build folder of its own, from 02:16:28 to 03:47:00 UTC (5,432 s,
the flow's rebuild included). It rebuilt release 1.0 from synthesis to GDS, ran the ECO of
run record e01 on its final database with the ECO's equivalence and ``eco-diff``, then the
sign-off command (1.6d) on the ECO's configuration (``signoff/adapazari_intc_eco.toml``),
then the project's own checks on the ECO's netlist and layout (``make eco-checks``). It is
the first run of that configuration, so ``--record`` wrote its figures to
``runs/signoff.csv``, and its record check compared the run with the figures it wrote.

Verdict: **SIGNOFF OPEN**, exit 0. 28 checks pass, ``ir`` fails on both rows, and both are
on ``signoff/pending`` with a reason that starts with ``tool:``. antenna, rebuilt, levels,
faults and record had nothing to judge (record because this run wrote the figures). The own
checks pass, 8 of 8, and ``make signoff`` exits 0. Before the sign-off command, the ECO's
netlist was proved equal to the patched RTL (EQUIVALENT) and ``eco-diff`` passed with the
four changed registers and the two added flops. The summary lines and the own checks'
lines are kept as ``s07-report-excerpt.txt``.

.. image:: pictures/e01-final.png
   :width: 480

The layout is e01 again: the same 45 cells added and 2 removed as in run record e01, from
the same edits, and the final DEF of release 1.0 rebuilt in this run is r12's file (sha256
ccb64982...).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s06, release 1.0 (ee00396)
     - s07, release 1.1 (a0dadea)
   * - checks passed, open
     - 28, ir
     - 28, ir
   * - worst setup at SS, hold at FF (every mode)
     - +24.2 ps, +10.5 ps
     - +24.3 ps, +10.5 ps
   * - workload power at TT
     - 98.174 mW
     - 98.191 mW
   * - static drop at sign-off's count, VDD and VSS
     - 4.7291%, 5.1133%
     - 4.7296%, 5.1136%
   * - own drop at the specification's count
     - 1.25%, 1.23%
     - 1.25%, 1.23%
   * - placed cells
     - 89,607
     - 89,650
   * - frozen, and the ECO's goals
     - nothing frozen
     - 7 of 7; 45 added, 2 removed, 0 moved, 0 resized, 75 nets rerouted
   * - bench, coverage
     - 12 runs, 100% lines, 419 of 419 branches
     - 12 runs, 100% lines and branches
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 96.7%, 90.0% (survivors 21, 92, 102)
     - 96.7%, 90.0% (survivors 21, 92, 102)
   * - DRC markers of unjudged stock rules
     - 46,361
     - 46,389
   * - own checks
     - 8 of 8
     - 8 of 8

The three survivors of the mutant check are release 1.0's (the engine's uncorrectable
flag, the retarget wait in the engine's idle term, and the bridge's request data load),
which run record m02 proves invisible in functional mode; none lies in the patch. Sign-off
counts 75 nets rerouted where the flow counted 72, since it compares every net's wires with
the start DEF and the router also moved a few neighbours. The setup figure moved by 0.1 ps
and the power by 0.02%, with the new cells; the worst hold figure is the same as release 1.0's.

Two earlier tries of the same run were stopped. The first, at 4e66c9b, failed in
``eco-diff``, which took the real path of its folder before the step had made it, ran the
equivalence checker from the wrong folder and failed as a check that cannot run must; the
fix is cac3450. The second, at 3b0301e, was stopped after 37 minutes, when the hand-made
mutants of the patch (run record e01) had shown that its bench let two of them survive; the
bench of a0dadea catches them, and this run is the first with it.

After the run, ``make handoff`` built release 1.1's 23 hand-off files in the same build,
with release 1.0's beside them. Its first try stopped, as it must, on the sign-off record,
which named adapazari_intc_eco where the script expected the top's name; commit 819b893
gives the record its configuration's name, and the clone took that change and the one
after it (which reads the ECO's own layout among the run's inputs, not the start layout of
[frozen]) as uncommitted edits, so the manifest names a0dadea as modified. The manifest
marks 7 files unchanged since release 1.0 (Integration notes, Hand-off views). The models
read back as a macro are at most 4.5 ps optimistic in setup at SS and 5.4 ps in hold at
FF, as for release 1.0 in s06.

Not run here: a CI run of the commit, and sign-off's release bars (``--release``).
