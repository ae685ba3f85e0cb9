s11: the whole sign-off of release 2.0
======================================

``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
572617a with an empty build folder of its own, from 17:01:52 to 18:46:37 UTC (6,285 s, the
flow's rebuild included), with nothing else beside it but short builds of the own checks and
a review bench of four threads in its second half. It built the flow to GDS (the layout r13,
whose final DEF is byte for byte the one of the r13 run in the working tree), the views and
the equivalence proof, then ran the sign-off command (1.6d) on
``signoff/adapazari_intc.toml`` and the project's own checks on the final netlist and
layout. The layout is new, so ``--record`` renewed the configuration's figures in
``runs/signoff.csv``, and ``record`` had nothing to compare.

Verdict: **SIGNOFF OPEN**, exit 0. 26 checks pass, and only ``ir`` is open, on its two
``tool:`` rows, which were tried again on r13 as the pending list asks: 4.7314% on VDD and
5.1199% on VSS against 2.4%, where r12's releases read 4.7297% and 5.1136%. The command
still counts each SRAM at its Liberty power of 3.29 mW and takes no lower figure. lock,
frozen, antenna, rebuilt, levels, faults and record had nothing to judge; ``lock`` has no
locked limits beside a clone, and passes in the working tree (``--only lock``, 2 of 2). The
own checks pass, 8 of 8, with the project's drop analysis at the specification's count at
1.33% on VDD and 1.53% on VSS against 3%. The summary lines and the own checks' lines are
kept as ``s11-report-excerpt.txt``::

    PASS  slack        105 of 105 items passed, 4233 s
    PASS  mutants      2 of 2 items passed, 6034 s
    OPEN  ir           0 of 2 items passed, 5755 s
    SIGNOFF OPEN adapazari_intc (not signed off): 26 passed; open: ir; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

.. image:: pictures/r13-final.png
   :width: 480

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s10, release 1.4 (2c24166)
     - s11, release 2.0 (572617a)
   * - checks passed, failed or open
     - 27, ir failed (rows not listed)
     - 26, ir open (frozen and goals of the ECO not in this configuration)
   * - worst setup at SS, hold at FF (every mode)
     - +24.3 ps (24.280), +10.5 ps (10.546)
     - +26.5 ps (26.512), +7.1 ps (7.133)
   * - workload power at TT
     - 98.193 mW
     - 98.258 mW
   * - static drop at sign-off's count, VDD and VSS
     - 4.7297%, 5.1136%
     - 4.7314%, 5.1199%
   * - own drop at the specification's count
     - 1.25%, 1.23%
     - 1.33%, 1.53%
   * - bench, coverage (lines, branches)
     - 17 of 17, 3 of 3 items
     - 17 of 17, 812 of 812, 421 of 421
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 96.7%, 90.0% (survivors 21, 93, 103)
     - 96.7%, 90.0% (survivors 21, 93, 103)
   * - DRC markers of unjudged stock rules
     - 46,469
     - 45,446
   * - placed cells, wire length
     - 90,451, 605,737 um
     - 89,237, 571,407 um
   * - own checks
     - 8 of 8
     - 8 of 8

The mutant survivors are the same three as in every release since 1.0: the update engine's
``table_response_uncorrectable`` stuck at 1, its idle term for a write waiting between its
steps, and the bridge's request toggle, each in the same logic as before. The bench ran with
the new cases ``ecc_report_order`` and ``scrub_busy`` in its ``ecc`` run. Hold at FF is
3.4 ps smaller than in r12's releases, on event port 1's source register into the source
state, and still positive in every mode.

After the run, ``make handoff`` in the same clone built the 23 files of release 2.0's hand-off
with its manifest at 572617a (after ``runs/signoff.csv``, which ``--record`` had changed, was
checked out again). The views read back as a macro are at most 4.5 ps optimistic in setup at
SS (``scan_in[5]``) and 5.3 ps in hold at FF (``scan_out[0]``).

Not run: ``signoff run --release``, and a second whole run without ``--record`` that would
compare the figures.
