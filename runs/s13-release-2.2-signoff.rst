s13: the whole sign-off of release 2.2's first layout
=====================================================

``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
67c3518 with an empty build folder of its own, from 04:38:01 to 07:02:12 UTC (8,651 s), with
nothing else beside it. It built the flow to GDS (r15 as first routed), the views and the
equivalence proof, then ran the sign-off command (1.6d) on ``signoff/adapazari_intc.toml``
and the project's own checks. Its final DEF and picture are byte for byte those of the last
run in the working tree. The layout is new, so ``--record`` renewed the configuration's
figures in ``runs/signoff.csv``.

Verdict of the command: **SIGNOFF OPEN**, exit 0. 26 checks pass, and only ``ir`` is open, on
its two ``tool:`` rows, tried again on r15 as the pending list asks: 4.7189% on VDD and
5.1389% on VSS against 2.4%, where r14 read 4.7169% and 5.1449%. lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The target failed all the same,
because one own check failed: ``check-clock-tree`` found the ``cfg_clk`` tree's mean insertion
15.5 ps after the ``clk`` tree's at the slow corner, over the 15 ps that the integration notes
publish. The other seven own checks pass, the drop analysis at the specification's count at
1.23% on VDD and 1.24% on VSS against 3%. The summary lines and the own checks' lines are kept
as ``s13-report-excerpt.txt``::

    PASS  slack        105 of 105 items passed, 7219 s
    PASS  mutants      2 of 2 items passed, 7752 s
    OPEN  ir           0 of 2 items passed, 7418 s
    SIGNOFF OPEN adapazari_intc (not signed off): 26 passed; open: ir; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record
    check-clock-tree build/adapazari_intc/final/clock.rpt: FAIL clock tree: cfg_clk is +15.5 ps
    from clk at slow (at most 15) (exit 1)
    checks: 1 of 8 checks failed

The clock tree stage had left ``cfg_clk`` 16.0 ps late already: it added delay buffers of
about 24 ps until the tree came within 8 ps below ``clk``, so the last buffer could overshoot
by up to 16 ps. r14 had overshot by 13.9 ps and ended 12.1 ps late. The stage now stops within
half a buffer's step of the target (c9894d9), and the layout checks were run again on the
mended layout in s14. The function checks of this run (design, bench, coverage, mutants) stand
for release 2.2, since the RTL, the bench and their configuration did not change after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s12, release 2.1 (07728aa)
     - s13, release 2.2's first layout (67c3518)
   * - checks passed, failed or open
     - 26, ir open
     - 26, ir open
   * - worst setup at SS, hold at FF (every mode)
     - +20.7 ps (20.656), +9.4 ps (9.438)
     - +30.4 ps (30.392), +10.1 ps (10.057)
   * - workload power at TT
     - 98.658 mW
     - 98.704 mW
   * - static drop at sign-off's count, VDD and VSS
     - 4.7169%, 5.1449%
     - 4.7189%, 5.1389%
   * - own drop at the specification's count
     - 1.19%, 1.22%
     - 1.23%, 1.24%
   * - bench, coverage (lines, branches)
     - 17 of 17, 844 of 844, 442 of 442
     - 17 of 17, 857 of 857, 451 of 451
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 96.7%, 90.0% (survivors 21, 93, 103)
     - 96.7%, 90.0% (survivors 21, 93, 103)
   * - DRC markers of unjudged stock rules
     - 44,496 in 13 rules
     - 45,651 in 14 rules (LIG.SDT.S.8 new, 7 markers)
   * - placed cells, wire length
     - 89,665, 586,441 um
     - 90,142, 578,783 um
   * - own checks
     - 8 of 8
     - 7 of 8 (clock tree)

The bench ran with the new cases ``ecc_stuck_entries`` and ``ecc_stuck_column`` in its
``ecc`` run, and the new lines and branches of the scanner and the update engine are all
covered. The mutant survivors are the same three as in every release since 1.0, in the same
logic: the update engine's ``table_response_uncorrectable`` stuck at 1, its idle term for a
write waiting between its steps, and the bridge's request toggle. None of the claim hold's
mutants survived. The DRC deck ran on 44 of the die's 216 windows, as in s12, and the seven
markers of LIG.SDT.S.8 fall under a rule that stock blocks break too, which the command does
not judge.

Not run: ``make handoff`` on this layout, which the balance fix replaced, and ``signoff run
--release``.
