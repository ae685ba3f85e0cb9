c07: CI of release 2.0
======================

``.ci/run`` ran in a fresh clone of commit 8800a68 with ``HOME`` set to an empty folder and
``CI=true``, from 18:49:18 to 19:41:13 UTC, and passed (exit 0) in 3,115 s. Nothing else ran
beside it but short builds of the hand-off and document edits. It is the first CI run
without the ECO legs of releases 1.1 to 1.4, which are outside the build from release 2.0.

The first step passed: the model tests (460), the damaged-input cases, each failing as it
must, and the reset synchronizer's unit bench (``make unit-sim``). Then the two legs ran side
by side. The layout leg ran the flow to GDS with the spare stage, early sign-off on the
placed design (placement, constrained, exceptions and sdc pass), the floorplan targets and
equivalence (EQUIVALENT), and ended about ten minutes in. The function leg ran sign-off's
design, bench, coverage and mutant checks on ``signoff/adapazari_intc.toml`` at 8 threads::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 1472 s
    PASS  coverage     3 of 3 items passed, 1474 s
    PASS  mutants      2 of 2 items passed, 3089 s

``lock`` had nothing to judge in the clone, which has no locked limits beside it.

The mutant check set the time, at 51 minutes. That is longer than c04's 36 minutes and
than the 30 minutes that CI aims at, although the ECO legs are gone. The bench that it runs
on every mutant is longer than in c04 (the reset cases of releases 1.2 and 1.4 and the new
ECC cases), and its first ten minutes shared the cores with the layout leg. The check was
not given more threads once the layout leg ended, and no shorter CI was tried.
