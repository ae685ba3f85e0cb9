s01: first whole sign-off run
=============================

The whole sign-off (``signoff run signoff/adapazari_intc.toml -j 4``) was started on the
r06 layout at 19:47 and had not finished when the session ended at about 21:40; it shared
the machine with the CI dry run (c01), the r07 rebuild and the targeted runs below. The
gate-level simulation spent over an hour compiling the 88,780-cell netlist, and the DRC
deck runs in windows. These checks finished:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement
     - pass
   * - lvs
     - pass, 7 of 7
   * - grid
     - pass, 7 of 7
   * - crossings
     - pass, 15 of 15
   * - macros
     - pass, 7 of 7
   * - equiv
     - pass, 6 of 6
   * - structure
     - fail, 6 of 7: "82 latches not listed under [[allow]] what = latch:
       scan_lockup_0_106 ..."; the lockup latches are now listed, and the check passed on
       r07
   * - antenna, rebuilt, frozen
     - N/A (no antenna rules in the kit; no view or freeze listed)

Not finished, so not judged on this layout by the whole run: timing (slack, clocks,
electrical, sdc, constrained, exceptions, corners, parasitics) in every mode at SS and
FF, gatesim, rtl, routing, power, ir, drc, goals and record. Earlier targeted runs give the
state of some of them:

- on r06, ``--only slack,clocks,electrical,routing,placement,macros,grid``: slack passed
  all 105 items (every mode at SS and FF with extracted parasitics), routing, placement,
  macros and grid passed, and electrical failed only ``port_buffers`` on ``trst_n``;
- on r07, slack (105 of 105), electrical (31 of 31), routing, placement and structure
  pass (see r07);
- the function checks (lock, design, bench, coverage, mutants) pass in CI (c01);
- the equivalence of the routed netlist with the RTL passes in the flow (r06, r07).

The first window of the DRC deck held 1,434 markers, mostly V5.M6.AUX.2 (692), M4.S.5
(218) and V4.M5.AUX.2 (160); whether these are of rules that stock blocks also break was
not judged before the run ended. The whole run is the first task of the next session, on
one machine with nothing else running.
