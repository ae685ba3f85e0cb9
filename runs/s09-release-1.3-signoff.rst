s09: the whole sign-off of release 1.3
======================================

``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
7743702 with an empty build folder of its own, from 00:19:24 to 01:47:49 UTC (5,305 s, the
flow's rebuild included). It rebuilt release 1.0 from synthesis to GDS, ran release 1.1's
ECO and release 1.2's ECO with their equivalence, register comparisons and ready ports, then
release 1.3's spare stage (run record e03) on 1.2's final database with its equivalence and
ready ports. Then it ran the sign-off command (1.6d) on 1.3's configuration
(``signoff/adapazari_intc_eco3.toml``), and the project's own checks on 1.3's netlist and
layout (``make eco3-checks``). It is the first run of that configuration, so ``--record``
wrote its figures to ``runs/signoff.csv``.

Verdict: **SIGNOFF OPEN**, exit 0. 27 checks pass, ``ir`` fails on both rows, and both are on
``signoff/pending`` with a reason that starts with ``tool:``. antenna, rebuilt, levels, faults
and record had nothing to judge. ``lock`` had nothing to judge either: the clone stood where
no locked limits lie beside it. ``signoff run signoff/adapazari_intc_eco3.toml --only lock``
in the working tree, on the same committed limits, passed. The own checks pass, 8 of 8, and
``make signoff`` exits 0. The summary lines and the own checks' lines are kept as
``s09-report-excerpt.txt``.

.. image:: pictures/e03-spares.png
   :width: 480

The layout is e03: the final DEFs of releases 1.2 and 1.3 rebuilt in this run are byte for
byte those of the working build from which e03 was read (sha256 de84ccea... and
a17682a4...).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s08, release 1.2 (eafb6ea)
     - s09, release 1.3 (7743702)
   * - checks passed, open
     - 28, ir
     - 27, ir (lock had nothing to judge in the clone)
   * - worst setup at SS, hold at FF (every mode)
     - +24.4 ps, +10.5 ps
     - +24.4 ps, +10.5 ps
   * - workload power at TT
     - 98.192 mW
     - 98.193 mW
   * - static drop at sign-off's count, VDD and VSS
     - 4.7297%, 5.1136%
     - 4.7297%, 5.1136%
   * - own drop at the specification's count
     - 1.25%, 1.23%
     - 1.25%, 1.23%
   * - placed cells
     - 89,674
     - 90,451
   * - frozen, and the goals
     - 7 of 7; 24 added, 0 removed, 0 moved, 0 resized, 32 nets rerouted
     - 7 of 7; 777 added (exactly 777), 0 removed, 0 moved, 0 resized, 321 nets rerouted
       (at most 1,443)
   * - bench, coverage (items)
     - 17 of 17, 3 of 3
     - 17 of 17, 3 of 3
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 96.7%, 90.0% (survivors 21, 93, 103)
     - 96.7%, 90.0% (survivors 21, 93, 103)
   * - DRC markers of unjudged stock rules
     - 46,392
     - 46,462
   * - own checks
     - 8 of 8
     - 8 of 8

Both margins are kept in every mode, setup at SS reads
+24.4 ps and hold at FF +10.5 ps, as in s08. The router redrew parts of 247 nets of release
1.2 around the tie wires (e03), and none of them moved a worst path. ``frozen`` kept release
1.2's ports, pins, pin order, outline, clock tree and placement, and noted that its exception
(``spare_*``) covers 37 clock-tree changes, the 37 spare flops with their clock pins tied
low. ``equiv`` and ``rtl`` compared 1.3's netlist with release 1.2's synthesized netlist and
patched RTL and passed, so the function is release 1.2's. The spare flops, on no clock, pass
``structure``, ``clocks`` and ``constrained``. The static drop was tried again on 1.3's
layout and gives the same figures as on 1.2's to four places.

The DRC deck left 70 more markers unjudged than on release 1.2, in the same 13 stock rules;
they come with the new cells and wires, and the rules that sign-off judges pass.

Not run in s09: ``--release``, the hand-off (``make handoff-1.3``), and CI; ``make
signoff-1.2`` and the other earlier targets were not run again.
