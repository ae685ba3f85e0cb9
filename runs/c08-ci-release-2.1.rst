c08: CI of release 2.1
======================

``.ci/run`` ran in a fresh clone of commit 5d59981 with ``HOME`` set to an empty folder and
``CI=true``, from 01:19:21 to 02:18:07 UTC, and passed (exit 0) in 3,526 s. Nothing else ran
beside it.

The first step passed: the model tests (474), the damaged-input cases, each failing as it
must, and the reset synchronizer's unit bench. Then the two legs ran side by side. The
layout leg ran the flow to GDS with the spare stage at the new placement density (its final
DEF byte for byte s12's), early sign-off on the placed design (placement, constrained,
exceptions and sdc pass), the floorplan targets (``check_floorplan: all passed``) and
equivalence (exit 0). The function leg ran sign-off's design, bench, coverage and mutant
checks on ``signoff/adapazari_intc.toml`` at 8 threads::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 1746 s
    PASS  coverage     3 of 3 items passed, 1749 s
    PASS  mutants      2 of 2 items passed, 3495 s

``lock`` had nothing to judge in the clone, which has no locked limits beside it.

The mutant check again set the time, at 58 minutes, seven more than in c07. Its bench has the
case ``ecc_stuck_bit`` more, and the new logic of the scanner, the update engine and the
registers brings mutants of its own. CI is thus further over the 30 minutes it aims at; the
check was not given more threads once the layout leg ended, and no shorter CI was tried.
