s12: the whole sign-off of release 2.1
======================================

``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
07728aa with an empty build folder of its own. It was first started at 4 sign-off threads at
23:11:49 UTC and stopped two minutes later, in the check after the CTS stage; it was started
again at 8 threads at 23:14:30 and ended at 01:15:11 (7,241 s). The flow went on from the
stages that had ended, and its CTS database is byte for byte the one of r14's last run in the
working tree. Beside it ran only the unit proofs of ``make mutant-units`` (two threads, below)
in its first half. It built the flow to GDS (the layout r14), the views and the equivalence
proof, then ran the sign-off command (1.6d) on ``signoff/adapazari_intc.toml`` and the
project's own checks. The layout is new, so ``--record`` renewed the configuration's figures
in ``runs/signoff.csv``.

Verdict: **SIGNOFF OPEN**, exit 0. 26 checks pass, and only ``ir`` is open, on its two
``tool:`` rows, tried again on r14 as the pending list asks: 4.7169% on VDD and 5.1449% on VSS
against 2.4%, where r13 read 4.7314% and 5.1199%. The command still counts each SRAM at its
Liberty power of 3.29 mW. lock, frozen, antenna, rebuilt, levels, faults and record had
nothing to judge; ``lock`` has no locked limits beside a clone, and passes in the working
tree (``--only lock``, 2 of 2). The own checks pass, 8 of 8, with the project's drop analysis
at the specification's count at 1.19% on VDD and 1.22% on VSS against 3%. The summary lines
and the own checks' lines are kept as ``s12-report-excerpt.txt``::

    PASS  slack        105 of 105 items passed, 5941 s
    PASS  mutants      2 of 2 items passed, 6227 s
    OPEN  ir           0 of 2 items passed, 5935 s
    SIGNOFF OPEN adapazari_intc (not signed off): 26 passed; open: ir; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

.. image:: pictures/r14-final.png
   :width: 480

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s11, release 2.0 (572617a)
     - s12, release 2.1 (07728aa)
   * - checks passed, failed or open
     - 26, ir open
     - 26, ir open
   * - worst setup at SS, hold at FF (every mode)
     - +26.5 ps (26.512), +7.1 ps (7.133)
     - +20.7 ps (20.656), +9.4 ps (9.438)
   * - workload power at TT
     - 98.258 mW
     - 98.658 mW
   * - static drop at sign-off's count, VDD and VSS
     - 4.7314%, 5.1199%
     - 4.7169%, 5.1449%
   * - own drop at the specification's count
     - 1.33%, 1.53%
     - 1.19%, 1.22%
   * - bench, coverage (lines, branches)
     - 17 of 17, 812 of 812, 421 of 421
     - 17 of 17, 844 of 844, 442 of 442
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all and control
     - 96.7%, 90.0% (survivors 21, 93, 103)
     - 96.7%, 90.0% (survivors 21, 93, 103)
   * - DRC markers of unjudged stock rules
     - 45,446
     - 44,496
   * - placed cells, wire length
     - 89,237, 571,407 um
     - 89,665, 586,441 um
   * - own checks
     - 8 of 8
     - 8 of 8

The bench ran with the new case ``ecc_stuck_bit`` in its ``ecc`` run, and the new lines and
branches of the scanner, the update engine and the registers are all covered. The mutant
survivors are the same three as in every release since 1.0, in the same logic: the update
engine's ``table_response_uncorrectable`` stuck at 1, its idle term for a write waiting
between its steps, and the bridge's request toggle. None of the new logic's mutants
survived.

``make mutant-units``, outside CI, was run at the same commit and at release 2.0's (1845700),
with the same result at both: the miter of mutant 102 (the bridge's ``request_wdata``) ends in
a counterexample at step 10 and that of mutant 21 at step 73, while mutant 93's proof and the
sweep bound pass. These proofs last passed at m02 on release 1.0's RTL, and the scripts that
make the mutants and the miters' harness predate the reset changes of releases 1.1 to 1.4.
So for the current RTL the three survivors are not proved invisible, which the README now
says.

After the run, ``make handoff`` in the same clone built the 23 files of release 2.1's hand-off
with its manifest at 07728aa (after ``runs/signoff.csv`` was checked out again). Each of the
252 clock-to-output arcs falls from SS through TT to FF. The views read back as a macro are
at most 4.5 ps optimistic in setup at SS (``link_req_data[8]``) and 5.1 ps in hold at FF
(``scan_out[0]``).

Not run: ``signoff run --release``, and a second whole run without ``--record``.
