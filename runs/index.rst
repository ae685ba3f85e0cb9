Runs
====

Every run that decided something, in order. Setup slack is at SS and hold slack at FF,
both in ``func`` mode, as the flow measures them. Overflow is in global-route tracks and
DRC is the router's own count. Commits name the RTL that the run used.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 9 9 9 9 8 14 12

   * - run
     - what
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - record
   * - r01
     - trial synthesis, LANES 24 and 12
     - synthesis
     - +4 (estimate)
     - 0
     -
     -
     -
     - 83,839 / 67,703
     - :doc:`r01-trial-synthesis`
   * - r02
     - first placement, no setup repair
     - placement
     - -59.8
     -
     -
     -
     -
     - 85,500
     - :doc:`r02-r03-placement`
   * - r03
     - placement with setup repair
     - placement
     - +55.5
     - 0
     -
     - 49 edges
     -
     - 85,830
     - :doc:`r02-r03-placement`
   * - r04
     - clock trees, hold repair
     - clock tree
     - +19.8
     - 0
     - +12.0
     -
     -
     - 87,803
     - :doc:`r04-r05-clock-route`
   * - r05
     - first routing
     - detailed route
     - +12.1
     - 0
     - +6.8
     - 2
     - 0 (1,680 rail ends at banks)
     - 88,969
     - :doc:`r04-r05-clock-route`
   * - r06
     - round two from the frozen RTL
     - GDS
     - +15.0
     - 0
     - +7.2
     - 4
     - 0
     - 88,780
     - :doc:`r06-round-two`
   * - c01
     - CI from a fresh clone
     - routed, equivalence
     - +15.0
     - 0
     - +7.2
     - 4
     - 0
     - 88,780
     - :doc:`c01-ci-dry-run`
   * - r07
     - port buffers kept through repair
     - GDS
     - +15.6
     - 0
     - +8.3
     - 1
     - 0
     - 90,187
     - :doc:`r07-port-buffers`
   * - s01
     - first whole sign-off, on r06
     - sign-off, not finished
     -
     -
     -
     -
     -
     -
     - :doc:`s01-first-signoff`
   * - s02
     - whole sign-off, on r07
     - sign-off, finished
     - +26.7
     - 0
     - +8.4
     - 1
     - 0
     - 90,187
     - :doc:`s02-whole-signoff`
   * - r08
     - M8 and M9 mesh between the bump bands
     - GDS
     - +29.4
     - 0
     - +11.1
     - 0
     - 0
     - 89,663
     - :doc:`r08-grid-mesh`
   * - r09
     - grid attempt 1: twelve bumps, mesh over the whole core
     - GDS
     - +10.3
     - 0
     - +7.8
     - 0
     - 0
     - 89,555
     - :doc:`r09-r12-grid-attempts`
   * - r10
     - grid attempt 2: M7 straps over the banks
     - routed, final check fails
     - +17.8
     - 0
     - +9.7
     - 0
     - 108
     - 89,131
     - :doc:`r09-r12-grid-attempts`
   * - r11
     - grid attempt 3: denser bank M7, seven feed points a strap
     - routed, final check fails
     - +13.9
     - 0
     - +10.5
     - 2
     - 108
     - 89,206
     - :doc:`r09-r12-grid-attempts`
   * - r12
     - release grid, scan chains grouped by clock
     - GDS
     - +10.6
     - 0
     - +11.0
     - 0
     - 0
     - 89,607
     - :doc:`r09-r12-grid-attempts`
   * - c02
     - CI from a fresh clone, release candidate
     - routed, equivalence
     - +10.6
     - 0
     - +11.0
     - 0
     - 0
     - 89,607
     - :doc:`c02-ci-dry-run`
   * - m01
     - proofs of the four surviving RTL mutants
     - undecided
     -
     -
     -
     -
     -
     -
     - :doc:`m01-mutant-proofs`
   * - s03
     - whole sign-off of release 1.0, on r12
     - sign-off, finished, SIGNOFF OPEN
     - +24.2
     - 0
     - +10.5
     - 0
     - 0
     - 89,607
     - :doc:`s03-release-signoff`
   * - c03
     - CI from a fresh clone, eight sign-off threads
     - routed, equivalence
     - +10.6
     - 0
     - +11.0
     - 0
     - 0
     - 89,607
     - :doc:`c03-ci-dry-run`
   * - s04
     - static drop at sign-off's SRAM count tried again, r12
     - sign-off power and ir, OPEN
     - +10.6
     - 0
     - +11.0
     - 0
     - 0
     - 89,607
     - :doc:`s04-ir-retry`
   * - m02
     - surviving mutants: bench case and unit proofs
     - 1 killed, 21, 92, 102 proved
     -
     -
     -
     -
     -
     -
     - :doc:`m02-mutant-cases-and-unit-proofs`
   * - s05
     - whole sign-off after the release, new bench cases, r12
     - sign-off, finished, SIGNOFF OPEN
     - +24.2
     - 0
     - +10.5
     - 0
     - 0
     - 89,607
     - :doc:`s05-whole-signoff`
   * - s06
     - whole sign-off at the last bench commit, r12; hand-off models at FF and with derates
     - sign-off, finished, SIGNOFF OPEN
     - +24.2
     - 0
     - +10.5
     - 0
     - 0
     - 89,607
     - :doc:`s06-whole-signoff`
   * - e01
     - functional ECO of release 1.1 on r12: core reset held two cycles, AXI port closed ahead of it
     - ECO, routed and filled
     - +10.6
     - 0
     - +11.0
     -
     - 0
     - 89,650
     - :doc:`e01-functional-eco`
   * - s07
     - whole sign-off of release 1.1 (e01) on its own configuration, with --record
     - sign-off, finished, SIGNOFF OPEN
     - +24.3
     - 0
     - +10.5
     -
     - 0
     - 89,650
     - :doc:`s07-release-1.1-signoff`
   * - e02
     - functional ECO of release 1.2 on e01: every ready register closes one edge before its reset
     - ECO, routed and filled
     - +10.6
     - 0
     - +11.0
     -
     - 0
     - 89,674
     - :doc:`e02-functional-eco`
   * - s08
     - whole sign-off of release 1.2 (e02) on its own configuration, with --record
     - sign-off, finished, SIGNOFF OPEN
     - +24.4
     - 0
     - +10.5
     -
     - 0
     - 89,674
     - :doc:`s08-release-1.2-signoff`
   * - c04
     - CI from a fresh clone with release 1.2 in (2,158 s): function checks on the shipping configuration
     - routed, both ECOs, equivalence
     - +10.6
     - 0
     - +11.0
     -
     - 0
     - 89,674
     - :doc:`c04-ci-release-1.2`
   * - e03
     - spare cells of release 1.3 on e02: 37 clusters, 777 cells, only tie nets routed
     - spare stage, routed and filled
     - +10.6
     - 0
     - +11.0
     -
     - 0
     - 90,451
     - :doc:`e03-spare-cells`
   * - s09
     - whole sign-off of release 1.3 (e03) on its own configuration, with --record
     - sign-off, finished, SIGNOFF OPEN
     - +24.4
     - 0
     - +10.5
     -
     - 0
     - 90,451
     - :doc:`s09-release-1.3-signoff`
   * - e04
     - metal-only fix of release 1.4 on e03: test-mode bypass of the ports' early reset copies on three spares
     - ECO, metal only, routed
     - +10.6
     - 0
     - +11.0
     -
     - 0
     - 90,451
     - :doc:`e04-metal-fix`
   * - s10
     - whole sign-off of release 1.4 (e04) on its own configuration, with --record; ir rows unlisted
     - sign-off, finished, SIGNOFF FAIL (ir), then ir open alone
     - +24.3
     - 0
     - +10.5
     -
     - 0
     - 90,451
     - :doc:`s10-release-1.4-signoff`
   * - c05
     - CI from a fresh clone with releases 1.3 and 1.4 in: failed on a race between two release legs
     - routed, ECOs, spare stage, metal fix
     - +10.6
     - 0
     - +11.0
     -
     - 0
     - 90,451
     - :doc:`c05-c06-ci-release-1.4`
   * - c06
     - CI from a fresh clone with releases 1.3 and 1.4 in: every finished leg passed, over 40 minutes
     - routed, ECOs, spare stage, metal fix
     - +10.6
     - 0
     - +11.0
     -
     - 0
     - 90,451
     - :doc:`c05-c06-ci-release-1.4`
   * - r13
     - layout of release 2.0: RTL with releases 1.1 to 1.4 folded in and the ECC report mended, spare stage in the flow
     - GDS, sign-off's timing, logic and layout checks
     - +14.8
     - 0
     - +8.3
     - 0
     - 0
     - 89,237
     - :doc:`r13-release-2.0-layout`
   * - s11
     - whole sign-off of release 2.0 (r13), with --record
     - sign-off, finished, SIGNOFF OPEN (ir on tool: rows)
     - +26.5
     - 0
     - +7.1
     -
     - 0
     - 89,237
     - :doc:`s11-release-2.0-signoff`
   * - c07
     - CI from a fresh clone of release 2.0, without the ECO legs: passed in 3,115 s
     - GDS, function checks
     - +14.8
     - 0
     - +8.3
     - 0
     - 0
     - 89,237
     - :doc:`c07-ci-release-2.0`
   * - r14
     - layout of release 2.1: the ECC report under a stuck bit, outline held at release 2.0's, placement density 0.75
     - GDS (seven global routes, the first six over by 1 to 53 tracks)
     - +13.1
     - 0
     - +9.5
     - 0
     - 0
     - 89,665
     - :doc:`r14-release-2.1-layout`
   * - s12
     - whole sign-off of release 2.1 (r14), with --record
     - sign-off, finished, SIGNOFF OPEN (ir on tool: rows)
     - +20.7
     - 0
     - +9.4
     -
     - 0
     - 89,665
     - :doc:`s12-release-2.1-signoff`
   * - c08
     - CI from a fresh clone of release 2.1: passed in 3,526 s
     - GDS, function checks
     - +13.1
     - 0
     - +9.5
     - 0
     - 0
     - 89,665
     - :doc:`c08-ci-release-2.1`
   * - r15
     - layout of release 2.2: claim slots for the ECC scrub, source state anchored through the first placement, cfg_clk balanced within half a buffer
     - GDS (the first global route 15 tracks over; tree stage rerun after s13)
     - +14.9
     - 0
     - +10.2
     - 0
     - 0
     - 90,133
     - :doc:`r15-release-2.2-layout`
   * - s13
     - whole sign-off of release 2.2's first layout, with --record
     - sign-off, finished, SIGNOFF OPEN (ir on tool: rows); own clock tree check failed
     - +30.4
     - 0
     - +10.1
     -
     - 0
     - 90,142
     - :doc:`s13-release-2.2-signoff`
   * - s14
     - layout checks of release 2.2 (r15 as released), --only all but lock, design, bench, coverage and mutants, with --record
     - sign-off, finished, SIGNOFF FAIL (goals, without the bench's figures; ir on tool: rows); own checks 8 of 8
     - +22.5
     - 0
     - +10.1
     -
     - 0
     - 90,133
     - :doc:`s14-release-2.2-layout-signoff`
   * - c09
     - CI from a fresh clone of release 2.2, beside s14: passed in 3,989 s
     - GDS, function checks
     - +14.9
     - 0
     - +10.2
     - 0
     - 0
     - 90,133
     - :doc:`c09-ci-release-2.2`
