c09: CI of release 2.2
======================

``.ci/run`` ran in a fresh clone of commit 1460eef with ``HOME`` set to an empty folder,
``CI=true`` and an otherwise empty environment but ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``, from 07:07:46 to 08:14:15 UTC, and passed (exit 0) in 3,989 s. Sign-off run
s14 ran beside it for the whole time, so the figure is longer than an idle machine gives.

The first step passed: the model tests (480), the damaged-input cases, each failing as it
must, and the reset synchronizer's unit bench. The layout leg ran the flow to GDS (its final
DEF byte for byte s14's, r15 as released), early sign-off on the placed design, the floorplan
targets (``check_floorplan: all passed``) and equivalence (exit 0). The function leg ran
sign-off's design, bench, coverage and mutant checks at 8 threads::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 1917 s
    PASS  coverage     3 of 3 items passed, 1920 s
    PASS  mutants      2 of 2 items passed, 3954 s

The mutant check set the time again, at 66 minutes beside s14, against 58 in c08 on an idle
machine; the aim is 30 minutes. The commits after 1460eef change only run records and
documents.
