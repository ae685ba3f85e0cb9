s10: the whole sign-off of release 1.4
======================================

``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
2c24166 with an empty build folder of its own, from 02:37:24 to 04:29:57 UTC (6,753 s, the
flow's rebuild included). For its first 40 minutes the hand mutants of release 1.4 (``make
eco4-mutants``, eight threads) ran beside it, and CI c05 started in its last three minutes,
so its time is longer than s09's. It rebuilt releases 1.0 to 1.3 with their equivalence,
register comparisons and ready ports, then release 1.4's metal fix (run record e04) on 1.3's
final database with its equivalence, register comparison and ready ports. Then it ran the
sign-off command (1.6d) on 1.4's configuration (``signoff/adapazari_intc_eco4.toml``), and
the project's own checks on 1.4's netlist and layout (``make eco4-checks``). It is the first
run of that configuration, so ``--record`` wrote its figures to ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL**, exit 2. 27 checks pass and ``ir`` fails on both rows, with the
same figures as on releases 1.2 and 1.3 (4.7297% and 5.1136% against 2.4%). The pending list
at 2c24166 held the ``tool:`` rows of every earlier configuration but not of 1.4's, so the
command failed ``ir`` instead of holding it open. The rows were added in commit 26f998c, with
the same reason as every earlier release. ``signoff run signoff/adapazari_intc_eco4.toml
--only ir`` on s10's build with that pending list then held both rows open (``OPEN  ir``, 4.7297% and 5.1136%, 1,788 s), and its lines are at
the end of the excerpt. No whole run was made
again with the rows in place, because a whole run takes longer than the time that was left,
so the requirement that one whole ``make signoff`` from a clean checkout ends SIGNOFF PASS or
fails only on listed ``tool:`` rows is not met for release 1.4. antenna, rebuilt, levels,
faults and record had nothing to judge, and ``lock`` had nothing to judge in the clone, as in
s09. The own checks pass, 8 of 8. The summary lines and the own checks' lines are kept as
``s10-report-excerpt.txt``.

.. image:: pictures/e04-final.png
   :width: 480

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s09, release 1.3 (7743702)
     - s10, release 1.4 (2c24166)
   * - checks passed, failed or open
     - 27, ir open
     - 27, ir failed (rows not listed), then open (--only ir)
   * - worst setup at SS, hold at FF (every mode)
     - +24.4 ps (24.396), +10.5 ps (10.537)
     - +24.3 ps (24.280), +10.5 ps (10.546)
   * - workload power at TT
     - 98.193 mW
     - 98.193 mW
   * - static drop at sign-off's count, VDD and VSS
     - 4.7297%, 5.1136%
     - 4.7297%, 5.1136%
   * - own drop at the specification's count
     - 1.25%, 1.23%
     - 1.25%, 1.23%
   * - frozen, and the goals
     - 7 of 7; 777 added, 0 removed, 0 moved, 0 resized, 321 nets rerouted
     - 7 of 7 with base layers kept and no exception; 0 added, 0 removed, 0 moved,
       0 resized, 21 nets rerouted (at most 24)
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
     - 46,462
     - 46,469
   * - own checks
     - 8 of 8
     - 8 of 8

Hold at FF keeps release 1.3's margin. Setup at SS reads 0.12 ps less than in s09 (+24.280
against +24.396 ps); both round to about +24.3 and +24.4 ps, and the margin is not kept to
the last tenth of a picosecond. The worst path is not one that the fix touched, and the run
does not say which rerouted wire moved it. ``frozen`` kept release 1.3's base layers,
placement, clock tree, ports, pins, pin order and outline with no exception, so the fix is
metal alone. ``equiv`` and ``rtl`` passed against the patched RTL, and the bench, coverage and
gate-level runs ran on it, the bench with ``reset_test_mode`` inside ``reset_core``. The
mutant figures equal release 1.2's and 1.3's, with the same three survivors, none of them in
the patch.

Not run in s10: ``--release``, and the earlier targets ``make signoff-1.3`` to ``make
signoff-release``. The hand-off of release 1.4 was built after s10 (``make handoff``, with
s10's sign-off folder).
