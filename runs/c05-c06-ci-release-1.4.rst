c05 and c06: CI with releases 1.3 and 1.4 in
============================================

``.ci/run`` was run in fresh clones with ``HOME`` set to an empty folder and ``CI=true``. CI
now runs the function checks with coverage and mutants on release 1.4's configuration, the
synchronizer's unit bench, and in the layout leg release 1.3's spare stage and release 1.4's
metal fix with their equivalence, register comparison, ready ports and GDS layer checks. The
frozen releases get lock, design and bench, except release 1.2, which shares its RTL and
bench with release 1.3 and gets lock and design alone: 1.3's bench run serves both.

c05
---

c05 ran on commit 26f998c from 04:27:22 UTC and failed. The model tests (449), the damaged
inputs, the unit bench, the flow, both earlier ECOs, the spare stage (with the layer check
failing on 1.2's GDS against 1.3's, as it must) and the metal fix (13 layers differing, all
metal or cut, release 1.3 differing at the six registers) all passed, and so did the benches
of releases 1.0 and 1.1 and the shipping configuration's bench and coverage. The legs of
releases 1.2 and 1.3 both depended on making release 1.2's patched sources, ran in parallel,
and raced on its stamp file:

.. code-block:: text

   mv: cannot stat 'build/adapazari_intc/eco2/sources.sha256.new': No such file or directory
   make[3]: *** [eco/1.2/eco.mk:15: build/adapazari_intc/eco2/sources.sha256] Error 1

Commit 34e13f5 makes the patched sources once ahead of the legs. The run was stopped at
05:07, 40 minutes in, while the mutant check was still running. It does not time CI: for its
first 35 minutes ``signoff run --only ir`` on s10's build (30 minutes, four threads) and two
hand-off builds ran beside it. ``lock`` had nothing to judge in its clone, where no locked
limits lie beside the checkout, and so in every leg.

c06
---

c06 ran on commit 34e13f5 from 05:07:28 UTC, with a hand-off build (1.5 minutes) beside it
at the start. Every leg that had ended by 05:47 passed: the model tests, the damaged inputs,
the unit bench, the layout leg with the spare stage and the metal fix, and the frozen
releases' legs (bench of 1.0 in 908 s, of 1.1 in 921 s, of 1.3 in 992 s, lock and design of
1.2), which ended about 31 minutes in. The function leg's mutant check on release 1.4's
configuration was still running at 05:47:17, 40 minutes in, so CI with releases 1.3 and 1.4
in takes longer than c04's 36 minutes, and the bound is **not met**. The mutant check sets the
time, as in c03 and c04 (2,143 s there); here it started later, after a bench build and bench
check that ran beside the layout leg and the three frozen benches. This record was written
while c06 still ran, and its end, total time and verdict are not recorded.
