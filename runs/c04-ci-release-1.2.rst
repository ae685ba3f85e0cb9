c04: CI from a fresh clone with release 1.2 in
==============================================

``.ci/run`` was run in a fresh clone of commit d05ff42 (the code of release 1.2, signed by
s08, and the records up to then), with ``HOME`` set to an empty folder and ``CI=true``, from
22:16:09 to 22:52:08 UTC. It passed in 2,158 s, about 36 minutes. The last CI of the previous
release ran 2,846 s (47 minutes) from a fresh clone. No CI run had been timed on a machine of
its own since c03, and the aim is about 30 minutes. The machine ran nothing else during this
run.

Release 1.1 had added a second bench build, a second bench check and the ECO to CI without
timing them. CI now runs the function checks with coverage and mutants once, on the
configuration that ships (release 1.2, whose sources are ``rtl/`` and ``tb/`` with every
patch applied, so a change to either still shows there). The frozen releases 1.0 and 1.1 get
lock, design and bench, each on its own configuration, with four threads each, after the
layout leg has freed its cores. The layout leg now also builds both ECOs and runs their
equivalence, their register comparisons and the ready-port check.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - step
     - c03 (release 1.0)
     - c04
   * - model tests and damaged inputs
     - pass (262 tests)
     - pass (371 tests in 7 s)
   * - layout leg: flow, early sign-off, floorplan, equivalence, both ECOs
     - 7 min, pass
     - pass, within 14 min
   * - shipping configuration: bench, coverage
     - 1,023 s, 1,028 s
     - 1,035 s, 1,042 s, pass
   * - shipping configuration: mutants
     - 2,136 s, pass
     - 2,143 s, pass
   * - frozen releases: bench of 1.1 and of 1.0, side by side
     -
     - 965 s and 1,002 s, pass
   * - whole run
     - 2,148 s
     - 2,158 s

The mutant check sets the time, as in c03. It runs the bench on each planted mutant after
the bench check, and it took 2,143 s here against 2,136 s in c03, on a machine shared with
other runs, so the load beside it does not set its length. The layout leg ended within 14
minutes, when the frozen releases' lock and design had already printed, and their benches
ended about six minutes before the mutant check. The aim of 30 minutes is still not met.
Taking the mutant check out of CI would meet it, but would leave the mutant bars to the
whole sign-off alone, so CI keeps it.

Every check on a damaged input failed as it must, the ready-port check among them (its
damaged table gives ``ev0_ready`` a slack of -12.5 ps). Not in CI: the hand mutants of the
patch (``make eco2-mutants``, nine bench builds), the bench case on release 1.1's RTL, and
the whole sign-off.
