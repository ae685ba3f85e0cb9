s14: the layout checks of release 2.2
=====================================

After s13's own clock tree check failed, the clock tree stage was mended (c9894d9) and this
run judged the mended layout. In a fresh clone of commit 1460eef with an empty build folder,
``make final views equiv`` rebuilt the flow to GDS, then ``signoff run
signoff/adapazari_intc.toml --only`` ran every check of the configuration but lock, design,
bench, coverage and mutants, at 8 threads with ``--record`` into a folder of its own, and
``make checks`` ran the own checks on it. It ran from 07:07:44 to 08:30:01 UTC (4,937 s),
beside CI run c09. The final DEF and picture are byte for byte those of the working tree's
last run, r15 as released. The five checks left out look only at the RTL, the bench and
``design.json``, which are the same as in s13, where they passed.

Verdict of the command: **SIGNOFF FAIL**, exit 1. 21 checks pass, ``ir`` is open on its two
``tool:`` rows (4.7187% on VDD and 5.1387% on VSS against 2.4%), and ``goals`` failed: two of
its three goals are formulas of the bench's figures (events per thousand cycles and the worst
latency), and the run measured none, since the bench was left out. This was a fault of the
run's selection, not of the design. s13 passed ``goals`` 3 of 3 on the same RTL and bench,
with 2,000 events a thousand cycles and 136 cycles, and the layout does not enter those
figures. A run of the bench with ``goals`` on this commit was not made in this session. The
own checks pass, 8 of 8: the clock tree check now passes, and the drop analysis at the
specification's count gives 1.25% on VDD and 1.24% on VSS against 3%. The lines are kept as
``s14-report-excerpt.txt``::

    PASS  slack        105 of 105 items passed, 2442 s
    ERROR goals        1 of 3 items passed, 0 s
    OPEN  ir           0 of 2 items passed, 4570 s
    SIGNOFF FAIL adapazari_intc (not signed off): 21 passed; failed: goals; open: ir; ...
    check-clock-tree build/adapazari_intc/final/clock.rpt: PASS clock tree: spread, balance
    and insertion within 50, 15 and 300 ps
    checks: 0 of 8 checks failed

.. image:: pictures/r15-final.png
   :width: 480

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - s13, first layout (67c3518)
     - s14, r15 as released (1460eef)
   * - checks of the layout passed, failed or open
     - 21 passed, ir open
     - 21 passed, ir open, goals failed for want of the bench's figures
   * - worst setup at SS, hold at FF (every mode)
     - +30.4 ps (30.392), +10.1 ps (10.057)
     - +22.5 ps (22.513), +10.1 ps (10.079)
   * - workload power at TT
     - 98.704 mW
     - 98.708 mW
   * - static drop at sign-off's count, VDD and VSS
     - 4.7189%, 5.1389%
     - 4.7187%, 5.1387%
   * - own drop at the specification's count
     - 1.23%, 1.24%
     - 1.25%, 1.24%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - DRC markers of unjudged stock rules
     - 45,651 in 14 rules
     - 44,714 in 14 rules
   * - cells, wire length
     - 90,142, 578,783 um
     - 90,133, 576,780 um
   * - own checks
     - 7 of 8 (clock tree)
     - 8 of 8

``--record`` renewed the 13 figures of the checks that ran in ``runs/signoff.csv``, and the
bench's five stay those of s13. After the run, ``make handoff SIGNOFF_DIR=build/signoff-s14``
in the same clone built the 23 files of release 2.2's hand-off with its manifest at 1460eef
(marked dirty by the renewed ``runs/signoff.csv``), and its sign-off summary names this run's
SIGNOFF FAIL. Each of the 252 clock-to-output arcs falls from SS through TT to FF. Read back
as a macro, the views are at most 4.6 ps optimistic in setup at SS (``link_req_data[28]``)
and 5.5 ps in hold at FF (``scan_out[0]``).

Not run: the bench with ``goals`` on this layout's commit, a whole ``make signoff`` of r15 as
released, and ``signoff run --release``.
