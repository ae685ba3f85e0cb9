Release history
===============

Adapazari-INTC was first released as the r12 layout (release 1.0). Releases 1.1 and 1.2 are
functional ECOs, each on the final database of the release before it. Release 1.3 adds
spare cells and changes no function, and release 1.4 is a fix made in metal alone on those
spares. Release 2.0 is a new layout of RTL that holds all of their changes, release 2.1
is a new layout of RTL that mends the ECC report under a stuck SRAM bit, and release 2.2 is a
new layout of RTL that rewrites every correctable error under any number of them. Each release is
judged on its own sign-off configuration. Releases are listed newest first, and every figure
names the run that gave it (``runs/index.rst``). The ECO steps of releases 1.1 to 1.4 run at
commit be4fdd9.

Release 2.2
-----------

Release 2.2 mends the ECC scrub under two or more entries whose error outlasts the rewrite,
such as a bit stuck in a bank's column, in a new layout, r15, with release 2.0's outline,
banks, pins and bumps. It was judged on ``signoff/adapazari_intc.toml`` in two runs from
clean clones: the whole ``make signoff`` s13 at commit 67c3518, whose own clock tree check
failed on the layout as first routed, and, after the clock tree stage was mended, s14 at
commit 1460eef, every check again on the mended layout but the five that look only at the RTL
and the bench (SIGNOFF FAIL, only because ``goals`` lacked the bench's figures, with ``ir`` open). Run records r15 (the layout), s13 and s14 give the figures.

What changed for the integrator:

- The sweep's report slots are numbered from the core reset, and every 17th is a claim slot,
  whose correctable report waits in a claim hold that the update engine takes first. Every
  correctable error is now rewritten within 17 sweeps when it is alone in the banks read in
  its cycle and within 17 times ``LANES`` sweeps in any case, however many entries keep their
  errors (Interface, AXI4-Lite port). Before, with two or more such entries their scrubs kept
  the engine and the single hold full at the same points of every sweep, and the reports after
  them were never rewritten. No register or flag was added.
- A BIST started while the engine is busy with scrubs waits up to 48 cycles more, and the TAP
  procedure's wait then needs 20 ``tck`` cycles in step 4 in place of 18 (Integration notes,
  Memory BIST).
- Every layout-derived file of the hand-off changed: GDS, netlists, SPEF, timing models,
  abstract, port timing and scan chain order. Outline, pin positions (all 317 pins), ports,
  modes and the reset behaviour are release 2.1's.

.. list-table:: Targets that release 2.2 moved, s14 on r15 (commit 1460eef), function checks from s13
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - measured
     - check
   * - ECC rewrites with stuck SRAM bits
     - the interface's bounds
     - ``ecc_stuck_entries`` and ``ecc_stuck_column`` pass; the ecc run fails on release 2.1's
       RTL with 11 errors
     - bench ``ecc``, model tests
   * - core clock at SS, setup (every mode)
     - 851 ps, slack >= 0
     - +22.5 ps
     - sign-off slack
   * - hold at FF (every mode)
     - slack >= 0
     - +10.1 ps
     - sign-off slack
   * - placed cells
     - about 82,000 (plan)
     - 90,133, of which 777 spare and tie cells
     - placement
   * - static drop at sign-off's count
     - 2.4%
     - 4.7187% VDD, 5.1387% VSS
     - sign-off ``ir``, open on ``tool:`` rows
   * - sign-off in every mode at SS and FF
     - SIGNOFF PASS
     - SIGNOFF OPEN in s13 (ir only); SIGNOFF FAIL in s14 (goals, ir)
     - s13 26 checks pass; s14 21 pass, own checks 8 of 8

Weaknesses found in release 2.2:

- The bench counts every sweep as 74 cycles, the longest that one engine stall in eight
  allows, so its 17-sweep checks allow about 21 sweeps of an idle table and its 408-sweep
  check about 475. It tries only a few of the 17 slot phases, runs at ``LANES`` = 24 alone,
  and its new checks of ``ERRORS`` and of source 1089 did not fail on release 2.1's RTL.
  Its allowance for a held scrub (``SCRUB_CYCLES_MAX``, 32 cycles) predates the claim hold,
  behind which a report in the scrub hold can wait about 48 cycles; the checks that use it
  have several sweeps of slack.
- No test through the ports sees the holds' share of ``STATUS.table_busy``: a scrub waits in a
  hold only while the engine is busy or a table access is due, and a ``STATUS`` read is such
  an access, so the model's tests and the bench pass with that term left out.
- The claim hold is free for every claim because a scrub lasts at most 16 cycles and claim
  slots are 17 apart. The margin is one slot, so a change to the engine's grant spacing or to
  the scrub's steps must keep that rule.
- A table access just before a claim report can leave the claim hold full; the report is then
  dropped and the entry waits for its next turn, up to a further 17 times ``LANES`` sweeps.
- The placement holds the source state's rows in order through its first pass; nothing checks
  that order in the placed design, and the flow was run at one density and one anchor layout.
- The layout as released (after the clock tree fix) has no whole sign-off. s14 left out the
  five function checks, which s13 passed on the same RTL and bench, and its ``goals`` check
  failed because two goals are formulas of the bench's figures. A run of the bench with
  ``goals`` on 1460eef was not made.
- CI takes 3,989 s (c09, beside s14), set by sign-off's mutant check; the aim is 30 minutes.

Release 2.1
-----------

Release 2.1 mends the sweep's ECC report under an SRAM bit that a rewrite cannot clear, in
a new layout, r14, with release 2.0's outline, banks, pins and bumps. It was built and
judged by run s12 (SIGNOFF OPEN, only ``ir`` open): one whole ``make signoff`` from a clean
clone of commit 07728aa on ``signoff/adapazari_intc.toml``. Run records r14 (the layout)
and s12 (its sign-off) give the figures.

What changed for the integrator (Interface, AXI4-Lite port):

- Of the banks read in a cycle the sweep reports one error in an order that turns from
  sweep to sweep, correctable and uncorrectable alike. Every error is reported in any
  ``LANES`` sweeps, and of two in any three. Before, an entry with a stuck bit won the
  report of its row in every sweep and hid every other error read with it.
- A correctable report that the update engine cannot take at once is held, one at a time,
  and scrubbed when the engine is free. Before, the scrub of a stuck entry made the reports
  of the next rows find the engine busy in every sweep, and they were never rewritten.
  ``STATUS.table_busy`` covers a held scrub, and a BIST waits for it.
- When the sweep and a read of the engine report in the same cycle, ``ECC_SOURCE`` takes the
  sweep's report. Before, the read-back of a stuck entry's scrub hid the report five slots
  after it in every sweep.
- Every layout-derived file of the hand-off changed: GDS, netlists, SPEF, timing models,
  abstract, port timing and scan chain order. Outline, pin positions (all 317 pins), ports,
  modes and the reset behaviour are release 2.0's.

.. list-table:: Targets that release 2.1 moved, s12 on r14 (commit 07728aa)
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - measured
     - check
   * - ECC report with a stuck bit
     - the interface's bounds
     - ``ecc_stuck_bit`` passes; it fails on release 2.0's RTL with 11 errors
     - bench ``ecc``, model tests
   * - core clock at SS, setup (every mode)
     - 851 ps, slack >= 0
     - +20.7 ps
     - sign-off slack
   * - hold at FF (every mode)
     - slack >= 0
     - +9.4 ps
     - sign-off slack
   * - placed cells
     - about 82,000 (plan)
     - 89,665, of which 777 spare and tie cells
     - placement
   * - static drop at sign-off's count
     - 2.4%
     - 4.7169% VDD, 5.1449% VSS
     - sign-off ``ir``, open on ``tool:`` rows
   * - sign-off in every mode at SS and FF
     - SIGNOFF PASS
     - SIGNOFF OPEN, only ``ir`` open
     - s12, 26 checks pass, own checks 8 of 8

Weaknesses found in release 2.1:

- With two or more entries whose error outlasts the rewrite, as a bit stuck in a whole bank
  gives, the scrubs of those entries can keep the hold full whenever a given row is
  reported, and a correctable error there is then never rewritten, although it is reported
  and corrected on the fly. A column stuck at bit 3 of bank 3 left 32 of 64 correctable
  entries of bank 16 unrewritten over 200 sweeps (Design review, release 2.1, finding 1).
  Closed in release 2.2 by the claim slots.
- The bench checks the bounds as deadlines of whole sweeps, not the sweep numbers of the
  interface's example, which the ports do not show; those are checked in the model alone.
- The reference model sets no error flag from a scrub's read or a table read, so the
  same-cycle rule of ``ECC_SOURCE`` is tested in the bench alone.
- ``make mutant-units`` fails at this release and at release 2.0: the miters of mutants 21 and
  102 end in counterexamples, since their harness and mutant scripts predate the reset
  changes of releases 1.1 to 1.4. The three survivors of sign-off's mutant check are not
  proved invisible for the current RTL (s12).
- CI takes 3,526 s (c08), 411 s more than c07, set by sign-off's mutant check, whose bench now
  has the case ``ecc_stuck_bit``; the aim is 30 minutes.
- The flow's placement density is 0.75 after 0.80 left the global route 1 to 4 tracks over
  on three netlists of this release, with the second bank column's pin edge the tightest
  place; the margin there is small. In release 2.2 the netlist laid the source state out in
  a ring and overflowed at this density, and anchoring its rows leaves the global route at
  97% at its tightest (r15).

Release 2.0
-----------

Release 2.0 is a new layout, r13, built from RTL that holds every change of releases 1.1 to
1.4 and two mends of the ECC report, with the spare cells of release 1.3 placed by the
flow's own spare stage. It was built and judged by run s11 (SIGNOFF OPEN, only ``ir`` open):
one whole ``make signoff`` from a clean clone of commit 572617a on
``signoff/adapazari_intc.toml``. Run records r13 (the layout) and s11 (its sign-off) give
the figures.

What changed for the integrator:

- The sweep reports, of the banks that it reads in a cycle (a row, or a half-row at
  ``LANES`` = 12), the lowest correctable error, or the lowest uncorrectable one when none is
  correctable. Before, an uncorrectable entry hid every error above it in its row from the
  report and the scrub for good (Interface, AXI4-Lite port).
- ``STATUS.table_busy`` is 1 while a scrub runs. Before, it read 0 through the AXI port in
  every read.
- Every layout-derived file of the hand-off changed: GDS, netlists, SPEF, timing models,
  abstract, port timing and scan chain order. Ports, pin positions, outline, modes and the
  reset behaviour are release 1.4's.
- The ECO scripts and patches of releases 1.1 to 1.4 are outside the build and run at commit
  be4fdd9.

.. list-table:: Targets that release 2.0 moved, s11 on r13 (commit 572617a)
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - measured
     - check
   * - ECC report order
     - the interface's rule, a row or half-row a cycle
     - bench ``ecc_report_order`` passes, and fails on release 1.4's RTL
     - bench ``ecc``, model tests
   * - ``STATUS.table_busy`` during a scrub
     - 1 while a scrub runs
     - 1 in 20 of 528 reads over 48 scrubs, 0 on release 1.4's RTL
     - bench ``ecc`` (``scrub_busy``)
   * - core clock at SS, setup (every mode)
     - 851 ps, slack >= 0
     - +26.5 ps
     - sign-off slack
   * - hold at FF (every mode)
     - slack >= 0
     - +7.1 ps
     - sign-off slack
   * - spare cells
     - 0.5% to 1% of the cells, every cell within about 20 um
     - 777 cells (0.87%), farthest cell 19.45 um
     - spare stage (r13)
   * - static drop at sign-off's count
     - 2.4%
     - 4.7314% VDD, 5.1199% VSS
     - sign-off ``ir``, open on ``tool:`` rows
   * - sign-off in every mode at SS and FF
     - SIGNOFF PASS
     - SIGNOFF OPEN: only ir open
     - s11, 26 checks pass, own checks 8 of 8

Weaknesses found in release 2.0:

- The bench runs at ``LANES`` = 24 alone, so the report rule at 12 lanes is tested in the
  reference model only, whose 12-lane pipeline delays are taken as the 24-lane ones.
- The bench's case ``ecc_report_order`` cannot tell by a read-back whether an entry with a
  data-bit error was rewritten, since a table read returns the corrected entry; there only
  the uncorrectable report that follows shows the rewrite. It does not exercise two
  correctable errors in one row, a report dropped while the engine is busy, or a table read
  that finds an error.
- ``scrub_busy`` checks that ``table_busy`` is seen during scrubs and reads 0 when the table
  is idle, not the exact cycles, which the interface does not give.
- Hold at FF is +7.1 ps, 3.4 ps under the ECO releases' +10.5 ps, in the event port to
  source state paths.
- An entry with a stuck SRAM bit stays correctable after every rewrite and is reported
  first in every sweep, so an uncorrectable entry read in the same cycle is never reported
  and its source is never presented, and the reports that follow its scrub find the engine
  busy and are never rewritten. The sweep then runs at 7/8 of its rate for good, and the
  latency bound becomes about 154 cycles (Design review, release 2.0, findings 1 to 3). The
  memory BIST finds such a bit at test; in the field it is not handled. Release 2.1 mends
  the report for any number of such entries and the rewrites for one; a whole stuck bank
  still keeps the engine busy.

Release 1.4
-----------

Release 1.4 is release 1.3's layout with the test-mode reset fix made in metal alone on its
spare cells. In test mode the copies of each reset that close the ports ahead of it are now
bypassed, as the domain's reset is, so every port closes and opens with the reset pin, as
the logic behind it does, and no ready register reads a synchronizer flop (finding 13 of the
review of release 1.2). Nothing changes in functional mode. It was built and signed by run
s10: one whole ``make signoff`` from a clean clone of commit 2c24166, which rebuilds
releases 1.0 to 1.3, runs the metal fix on 1.3's final database and judges the result on
1.4's own configuration (``signoff/adapazari_intc_eco4.toml``). Run records e04 (the fix)
and s10 (its sign-off) give the figures, and ``eco/1.4/README.rst`` the change.

What changed for the integrator (Integration notes, Resets and Test):

- In test mode each port takes its last transfer on the reset's own edge E (the AXI port
  under ``rst_n`` on the first ``cfg_clk`` edge at or after it) and opens on release as the
  logic behind it does. Before, the event ports and the link opened three ``clk`` cycles
  late and the AXI port two ``cfg_clk`` cycles late after ``cfg_rst_n``.
- The GDS differs from release 1.3's on 13 layers alone, M1 to M7 and V1 to V6, the masks
  that the fix re-cuts. Three spare cells (an AO22 and two AOI22) are now in use.

.. list-table:: Targets that release 1.4 moved, s10 on e04 (commit 2c24166)
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - measured
     - check
   * - ports in test mode close and open with the bypassed reset
     - the interface's test-mode table, every port, each reset and phase
     - no fault in the 126 attempts of ``reset_test_mode``; 274 faults on release 1.3
     - bench ``reset_core`` (``reset_test_mode``), ``make eco4-bench-on-1.3``
   * - metal-only fix
     - no cell added, removed, moved or resized; base layers unchanged
     - 3 spares used, 21 nets rerouted (at most 24), 13 metal and cut layers differ
     - frozen, goals, ``gds_layers.txt``
   * - core clock at SS, setup (every mode)
     - 851 ps, slack >= 0, keep 1.3's margin
     - +24.3 ps (0.12 ps under s09)
     - sign-off slack
   * - hold at FF (every mode)
     - slack >= 0, keep 1.3's margin
     - +10.5 ps
     - sign-off slack
   * - hand mutants of the patch
     - every one caught
     - 6 of 6, two of them by the synchronizer's unit bench
     - ``make eco4-mutants``
   * - starting utilization
     - 66%
     - 65.57%
     - own utilization check, s10
   * - sign-off in every mode at SS and FF
     - SIGNOFF PASS
     - SIGNOFF FAIL on the ir rows, not yet listed; open once listed (``--only ir``)
     - s10, 27 checks pass, own checks 8 of 8

Weaknesses found in release 1.4:

- s10 ended SIGNOFF FAIL because 1.4's ``ir`` rows were missing from the pending list. They
  were added after it, and ``ir`` alone was judged again on s10's build; no whole run was
  made with them (s10).
- Setup at SS is 0.12 ps under release 1.3's margin (s10).
- CI with releases 1.3 and 1.4 in ran over 40 minutes, against c04's 36 (c06).

- Two hand mutants of the core reset's ahead copy are invisible at the ports, by reasoning
  and not by proof. The unit bench of the synchronizer catches them (e04).
- The review of release 1.4 left two findings open: a core reset of one ``clk`` cycle lets an
  AXI write taken two ``cfg_clk`` edges before it take effect after the reset while it is
  answered SLVERR, in functional mode too (finding 5), and in test mode the reset pins carry
  only a maximum delay, with no hold check on the flops that they reset (finding 10).
- The bench case ``reset_test_mode`` does not check that an event or a link request taken on
  edge E leaves no effect, nor the effect of an AXI access on E - 2 of ``cfg_rst_n``, nor
  scan shift or capture, nor a full link queue at reset (e04).

Release 1.3
-----------

Release 1.3 is release 1.2's layout with spare cells, so that later fixes can be made in
metal alone, and with no change of function. It was built and signed by run s09: one whole
``make signoff`` from a clean clone of commit 7743702, which rebuilds releases 1.0 to 1.2,
runs the spare stage on 1.2's final database and judges the result on 1.3's own
configuration (``signoff/adapazari_intc_eco3.toml``). Run records e03 (the stage) and s09
(its sign-off) give the figures, and ``eco/1.3/README.rst`` the stage.

What changed for the integrator: the GDS, netlist, parasitics and timing views carry 777
more cells, 703 RVT spare gates in 37 clusters and 74 tie cells (Specification, Spare cells).
The spares drive nothing, take no clock and are on no scan chain. Ports, pins, outline,
clock tree and the placement of every cell of release 1.2 are unchanged, and the ready
outputs keep their budgets at SS and FF (largest change -13.1 ps, e03).

.. list-table:: Targets that release 1.3 moved, s09 on e03 (commit 7743702)
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - measured
     - check
   * - core clock at SS, setup (every mode)
     - 851 ps, slack >= 0
     - +24.4 ps
     - sign-off slack
   * - hold at FF (every mode)
     - slack >= 0
     - +10.5 ps
     - sign-off slack
   * - spare cells
     - 0.5% to 1% of the cells, every cell within about 20 um
     - 777 cells (0.87%), farthest cell 19.44 um
     - stage, goals
   * - frozen layout of release 1.2
     - unchanged but the spare and tie cells
     - ports, pins, outline, clock tree, placement unchanged
     - frozen, goals (777 added, 321 nets rerouted, at most 1,443)
   * - routed utilization
     - no limit
     - 74.8%
     - own utilization check, s09
   * - static drop at sign-off's count
     - 2.4%
     - 4.7297% VDD, 5.1136% VSS
     - sign-off ``ir``, open on ``tool:`` rows
   * - sign-off in every mode at SS and FF
     - SIGNOFF PASS
     - SIGNOFF OPEN: only ir open
     - s09, 27 checks pass, own checks 8 of 8

Weaknesses found in release 1.3:

- The router redrew parts of 247 nets of release 1.2 around the tie wires. The plan's first
  allowance of one moved net a cluster was too small, and the goal was re-derived as one
  for each tie connection before s09 (e03).
- The clusters in the gaps of the west bank column spread over up to 9.13 um, because one
  row in two there is blocked for the banks' hold buffers.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with a second functional ECO, so that no port takes a
transfer on the edge where its own reset takes effect. It was built and signed by run s08:
one whole ``make signoff`` from a clean clone of commit eafb6ea, which rebuilds release 1.0,
runs release 1.1's ECO on its final database and release 1.2's ECO on 1.1's, and judges the
result on 1.2's own configuration (``signoff/adapazari_intc_eco2.toml``). Later commits of
the release change documents and records only. Run records e02 (the ECO) and s08 (its
sign-off) give the figures.

What changed for the integrator (Integration notes, Resets):

- ``ev0_ready``, ``ev1_ready`` and ``link_req_ready`` fall one ``clk`` edge before the core
  reset takes effect, so the last event or request is taken on edge E - 1 and none on E.
- ``cfg_rst_n`` takes effect three to four ``cfg_clk`` cycles after its pin, one cycle later
  than in release 1.1, and its release likewise. The AXI port's last handshake is one
  ``cfg_clk`` edge before that reset takes effect. An access whose address is taken on one of
  the last two ``cfg_clk`` edges before it has no effect and no response, which the
  documents now state.
- The AXI port under ``rst_n``, the response channels and the opening after ``rst_n`` are as
  in release 1.1.

The patch is ``eco/1.2/rtl.patch``: the ready registers of the event ports and the link
sample the core reset's third flop, and the configuration reset gets one more flop, on which
the AXI ready registers close. The ECO added 24 cells (the flop, a buffer, seven AND gates
and their inverters), removed, moved and resized none, and rerouted 32 nets. Every other
cell, the pins, the outline and the clock tree are release 1.1's, which sign-off's frozen
check confirms. Release 1.1's netlist differs from 1.2's at exactly the seven changed
registers and lacks the added flop (``make eco2-diff``). Every ready output keeps its output
budget at SS and FF, within 13.1 ps of release 1.1's slack (``make eco2-ports``). The bench
case ``reset_ports`` fails on release 1.1's RTL (``make eco2-bench-on-1.1``), and all nine
hand mutants of the patch fail it (``make eco2-mutants``).

Run s08 ended SIGNOFF OPEN after 5,264 s: 28 checks pass, the static drop at sign-off's
SRAM count is open on both rails on the same ``tool:`` reason as before (4.73% and 5.11%
against 2.4%, tried again on 1.2's layout), and the project's own checks pass 8 of 8 on 1.2's
netlist and layout. Setup at SS (+24.4 ps) and hold at FF (+10.5 ps) keep release 1.1's
margins in every mode. Sign-off's frozen check found release 1.1's ports, pins, pin order,
outline, clock tree and placement unchanged, with the new flop as its one exception, and the
goals set from the ECO's plan pass: 24 cells added (at most 38), none removed, moved or
resized, 32 nets rerouted (at most 40). The bench's 12 runs pass on the patched RTL and in
gate-level simulation of both netlists (24 of 24), with 100% of lines and branches, and
sign-off's mutant check catches 96.7% and 90.0% with the same three survivors as release
1.1, none of them in the patch. ``make handoff`` built 1.2's views, and its manifest marks 7
of the 23 files unchanged since release 1.1.

.. list-table:: Targets of the specification, s08 on e02 (commit eafb6ea)
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - measured
     - check
   * - core clock at SS, setup (every mode)
     - 851 ps, slack >= 0
     - +24.4 ps
     - sign-off slack, 105 of 105 at SS, TT and FF
   * - hold at FF (every mode)
     - slack >= 0
     - +10.5 ps
     - sign-off slack
   * - event throughput
     - 2 events a cycle
     - 2,000 per 1,000 cycles
     - bench ``workload``, goals
   * - event-to-interrupt latency
     - 140 cycles
     - 136 cycles
     - bench ``latency``, goals
   * - no handshake on a port from its reset's edge until it opens
     - none, every port, each reset and phase
     - none in the 126 attempts of ``reset_ports``
     - bench ``reset_core`` (``reset_ports``)
   * - ready outputs within their output budgets
     - 383, 340 and 851 ps at SS and FF
     - slack of 113 ps or more at SS and 50 ps or more at FF, setup and hold
     - ``make eco2-ports``, sign-off slack
   * - outline
     - 3:2 rectangle
     - 176.58 x 117.72 um, 20,787 um2
     - size, goals
   * - placed cells
     - about 82,000 (plan)
     - 89,674 after the ECOs
     - placement
   * - SLVT share
     - at most 28%
     - 2.4%
     - own Vt check
   * - scan chains
     - 24, within 10 flops
     - 24 chains, 14,009 flops shifted
     - own scan shift on the final netlist
   * - routing layers
     - signals M1 to M7
     - M2 to M7, none on M8 and M9
     - routing
   * - equivalence, RTL to final netlist
     - equivalent
     - equivalent, scan_en at 0
     - equiv, rtl, make eco2-equiv
   * - ECO: frozen layout of release 1.1
     - unchanged but the excepted cell
     - ports, pins, outline, clock tree, placement unchanged
     - frozen, goals
   * - static drop at 0.5 mW an SRAM
     - 3% at 1.25 times the workload
     - 1.25% VDD, 1.23% VSS
     - own drop analysis (``make eco2-checks``)
   * - static drop at 3.29 mW an SRAM
     - 2.4% at the workload's 98.2 mW
     - 4.73% VDD, 5.11% VSS
     - sign-off ``ir``, open on ``tool:`` rows
   * - sign-off in every mode at SS and FF
     - SIGNOFF PASS
     - SIGNOFF OPEN: only ir open
     - s08, 28 checks pass

Closed in 1.2: a transfer taken on the edge where the port's own reset takes effect, on the
event ports and the link for ``rst_n`` and on the AXI port for ``cfg_rst_n``, a weakness of
release 1.1. Open: the static drop at sign-off's SRAM count (the two ``tool:`` rows, tried
again on 1.2's layout with the figures above), the write whose halves straddle the AXI port's
closing (Design review, release 1.2, finding 10) and the weaknesses below. Only SIGNOFF
PASS signs a block off, so release 1.2 is not signed off by the command either.

Weaknesses found in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The AXI slave takes write data before the address. A write whose data is taken before
  the port closes has its address taken after the port opens again for ``rst_n``, so it
  takes effect after the reset, and for ``cfg_rst_n`` its data is cleared, so the master
  must be reset with it (Integration notes, Resets). Whether such a write should be
  refused instead is open (Design review, release 1.2, finding 10), and no bench case
  checks it.
- The bench case of release 1.2 (``reset_ports``) runs one seed at one clock period. It
  sees each AXI channel's closing in only the six ``cfg_rst_n`` attempts with the port idle,
  checks the AXI port's opening after ``rst_n`` against a calibrated 66 ``clk`` edges, since
  the interface gives no cycle number, and bounds it to 300 cycles after a busy
  ``cfg_rst_n`` pulse. It offers a read every cycle and a write after each read, rather than
  both on every edge, with register accesses only. It does not check what becomes of a
  transfer taken on the last edge, the delivery of a response taken on a reset's edge, the
  link closing with a full response queue, test mode, BIST during a reset or ``trst_n``
  (run record e02).
- The flops that close the ports ahead of each reset (the core reset's two added in release
  1.1 and the configuration reset's added in 1.2) are not on a scan chain and are not
  bypassed in test mode, so after a reset in test mode the ports open later than the logic
  behind them (Design review, release 1.2, finding 13).
- The reference model raises ``axi_bvalid`` and ``axi_rvalid`` one ``cfg_clk`` edge earlier
  than the interface gives, and in test mode closes the AXI port on its chain flops where
  the RTL closes it on the bypassed pin. No model test covers either.
- CI took 36 minutes from a fresh clone (run record c04, 2,158 s), against the aim of about
  30. It runs coverage and mutants on release 1.2's configuration alone, and lock, design
  and bench on the frozen releases. Sign-off's mutant check, which runs the bench on each
  planted mutant, sets that time (2,143 s), and CI keeps it so that the mutant bars are not
  left to the whole sign-off alone.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with one functional ECO, so that the AXI port takes no
access while the core side is in reset. It was built and signed by run s07: one whole ``make
signoff`` from a clean clone of commit a0dadea, which rebuilds release 1.0, runs the ECO on
its final database and judges the result on the ECO's own configuration
(``signoff/adapazari_intc_eco.toml``). Later commits of the release change documents and
records only. Run records e01 (the ECO) and s07 (its sign-off) give the figures.

What changed for the integrator: ``rst_n`` takes effect four to five ``clk`` cycles after
its pin instead of two to three, and no AXI handshake completes on a ``cfg_clk`` edge at or
after the edge where it takes effect, at either phase against ``cfg_clk`` (Integration
notes, Resets). The patch is ``eco/rtl.patch``: two more flops after the core reset
synchronizer, and the configuration bridge closes the port on the synchronized reset two
cycles ahead of the core. The ECO added 45 cells (two flops, 41 gates, two delay cells for
hold), removed 2 and moved none; every other cell, the pins, the outline and the clock tree
are release 1.0's, which sign-off's frozen check confirms. The release netlist differs from
the ECO's at exactly the four changed registers, and lacks the two added flops
(``make eco-diff``).

Run s07 ended SIGNOFF OPEN after 5,431 s: 28 checks pass, the static drop at sign-off's
SRAM count is open on both rails on the same ``tool:`` reason as release 1.0 (4.73% and
5.11% against 2.4%), and the project's own checks pass 8 of 8 on the ECO's netlist and
layout. Setup at SS (+24.3 ps) and hold at FF (+10.5 ps) keep release 1.0's margins in
every mode. Sign-off's frozen check found release 1.0's ports, pins, pin order, outline,
clock tree and placement unchanged but for the four cells that the configuration excepts,
and its goals on the ECO's figures pass: 45 cells added (at most 58), 2 removed (2), none
moved or resized, 75 nets rerouted (at most 100). The bench's 12 runs pass on the patched
RTL and in gate-level simulation of both netlists (24 of 24), with 100% of lines and
branches, and sign-off's mutant check catches 96.7% and 90.0% with the same three
survivors as release 1.0, none of them in the patch (run record m02).

.. list-table:: Targets of the specification, s07 on e01 (commit a0dadea)
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - measured
     - check
   * - core clock at SS, setup (every mode)
     - 851 ps, slack >= 0
     - +24.3 ps
     - sign-off slack, 105 of 105 at SS, TT and FF
   * - hold at FF (every mode)
     - slack >= 0
     - +10.5 ps
     - sign-off slack
   * - event throughput
     - 2 events a cycle
     - 2,000 per 1,000 cycles
     - bench ``workload``, goals
   * - event-to-interrupt latency
     - 140 cycles
     - 136 cycles
     - bench ``latency``, goals
   * - no AXI handshake at or after a core reset's edge
     - none, at either phase
     - none in the 120 resets of ``reset_axi``
     - bench ``reset_core`` (``reset_axi``)
   * - outline
     - 3:2 rectangle
     - 176.58 x 117.72 um, 20,787 um2
     - size, goals
   * - starting utilization
     - 66%
     - 65.34% (74.4% routed)
     - own utilization check
   * - placed cells
     - about 82,000 (plan)
     - 89,650 after the ECO
     - placement
   * - SLVT share
     - at most 28%
     - 2.4%
     - own Vt check
   * - scan chains
     - 24, within 10 flops
     - 24 chains, 14,009 flops shifted
     - own scan shift on the final netlist
   * - routing layers
     - signals M1 to M7
     - M2 to M7, none on M8 and M9
     - routing
   * - equivalence, RTL to final netlist
     - equivalent
     - equivalent, scan_en at 0
     - equiv, rtl, make eco-equiv
   * - ECO: frozen layout of release 1.0
     - unchanged but the excepted cells
     - ports, pins, outline, clock tree, placement unchanged
     - frozen, goals
   * - static drop at 0.5 mW an SRAM
     - 3% at 1.25 times the workload
     - 1.25% VDD, 1.23% VSS
     - own drop analysis (``make eco-checks``)
   * - static drop at 3.29 mW an SRAM
     - 2.4% at the workload's 98.2 mW
     - 4.73% VDD, 5.11% VSS
     - sign-off ``ir``, open on ``tool:`` rows
   * - sign-off in every mode at SS and FF
     - SIGNOFF PASS
     - SIGNOFF OPEN: only ir open
     - s07, 28 checks pass

Closed in 1.1: the AXI port's access in the first ``cfg_clk`` cycle of a core reset, a
weakness of release 1.0. Open: the static drop at sign-off's SRAM count (the two
``tool:`` rows, tried again on the ECO's layout with the figures above) and the weaknesses
below. Only SIGNOFF PASS signs a block off, so release 1.1 is not signed off by the
command either.

Weaknesses found in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench case of release 1.1 (``reset_axi``) runs one seed. It accepts OKAY or SLVERR
  for a write whose halves are taken on either side of the port's closing; allows the port
  to reopen up to 200 cycles after the earliest edge; checks the response channels by
  their codes rather than by the no-handshake rule; and checks the event ports only on the
  reset's edge for the one-cycle pulses. Each of the two hand-made mutants of the patch
  that it catches (run record e01) shows at one phase only, in six resets. The ``bist``
  run's start-at-release case now meets the release in one of its four shifts, and
  ``reset_core``'s first event after release keeps one cycle of margin.
- ``scripts/eco_patch.py`` finds the changed registers by simulating both netlists on
  random patterns, which cannot prove a register unchanged. For release 1.2 the 196,608
  patterns missed the change of ``axi_arready``, which is named by hand (``--changed``),
  and its ``--reuse`` gating rests on the same patterns. The equivalence proof of each
  ECO's netlist against its patched RTL and the register comparisons (``make eco-diff``,
  ``make eco2-diff``) cover that for releases 1.1 and 1.2.

Release 1.0
-----------

Release 1.0 is commit 6683eda, the r12 layout, signed by run s03: one whole ``make signoff``
from a clean clone of that commit, with its own build folder (run record s03). It ended
SIGNOFF OPEN after 7,436 s: 28 checks pass, the static drop at sign-off's SRAM count is open
on both rails, and the project's own checks pass 8 of 8. ``make handoff`` then built the 22
hand-off views from the same build.

After the release, run s05 repeated the whole ``make signoff`` from a clean clone of commit
66f7b9f, which keeps the design of release 1.0 and adds the bench cases and unit proofs of
run record m02. It ended SIGNOFF OPEN in 4,600 s with the same 28 passing checks and the same
figures, the mutant check now at 96.7% and 90.0%, and the own checks 8 of 8. Run s06
repeated it at commit ee00396, whose bench adds the case tap-ir-no-shift: SIGNOFF OPEN in
5,210 s with the flow's rebuild, the same 28 passing checks and figures, 419 of 419
branches, 24 of 24 gate-level runs, and the static drop's ``tool:`` rows tried again with
the same result (run record s06).

The hand-off of release 1.0 said that its timing models carried the block's OCV derates;
they are nominal, and from commit f948077 each mode's boundary SDC sets the derates for the
top to apply. The hand-off then compares the models with the block at FF as well as SS and
checks that their delays fall from SS to FF (s06). With the derates the models read at most
4.5 ps optimistic in setup at SS and 5.4 ps in hold at FF. The design and its views are
unchanged.

Only SIGNOFF PASS signs a block off, so release 1.0 is not signed off by the command. The
two open rows of ``signoff/pending`` are the static drop on VDD and VSS at sign-off's own
SRAM count. Their reason starts with ``tool:``: sign-off counts each of the 24 SRAMs at its
Liberty power, 3.29 mW at 1.175 GHz, and takes no lower figure, where the specification
counts 0.5 mW. Three grid attempts (r09 to r11) brought the figure from 12.7% and 13.6% to
at best 3.70% and 4.14%, and the release grid gives 4.73% and 5.11% against 2.4% (run record
r09 to r12). The lower figures of r10 and r11 came with M7 straps over the banks, which
broke V6 spacing against the core's M7, so the release grid leaves them out. The project's
own drop analysis (``make check-drop``) stands in for the specification's limit: with each
SRAM at 0.5 mW and the workload scaled by 1.25 it gives 1.25% on VDD and 1.23% on VSS
against 3% (s03). Run s04 tried the check again on the rebuilt r12 with the same figures,
and showed that the command refuses a negative ``power.macro_mw``, the one setting that
could lower its SRAM count.

.. list-table:: Targets of the specification, s03 on r12 (commit 6683eda)
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - measured
     - check
   * - core clock at SS, setup (every mode)
     - 851 ps, slack >= 0
     - +24.2 ps
     - sign-off slack, 105 of 105 at SS, TT and FF
   * - hold at FF (every mode)
     - slack >= 0
     - +10.5 ps
     - sign-off slack
   * - event throughput
     - 2 events a cycle
     - 2,000 per 1,000 cycles
     - bench ``workload``, goals
   * - event-to-interrupt latency
     - 140 cycles
     - 136 cycles
     - bench ``latency``, goals
   * - outline
     - 3:2 rectangle
     - 176.58 x 117.72 um, 20,787 um2
     - size, goals
   * - starting utilization
     - 66%
     - 65.55% (74.4% routed)
     - own utilization check
   * - placed cells
     - about 82,000 (plan)
     - 89,607 after routing
     - placement
   * - SLVT share
     - at most 28%
     - 2.4%
     - own Vt check
   * - scan chains
     - 24, within 10 flops
     - 24 of 583 or 584 flops, one lockup latch
     - own scan shift on the final netlist
   * - routing layers
     - signals M1 to M7
     - M2 to M7, none on M8 and M9
     - routing
   * - equivalence, RTL to final netlist
     - equivalent
     - equivalent, scan_en at 0
     - equiv, rtl
   * - static drop at 0.5 mW an SRAM
     - 3% at 1.25 times the workload
     - 1.25% VDD, 1.23% VSS
     - own drop analysis (``make check-drop``)
   * - static drop at 3.29 mW an SRAM
     - 2.4% at the workload's 98.2 mW
     - 4.73% VDD, 5.11% VSS
     - sign-off ``ir``, open on ``tool:`` rows
   * - sign-off in every mode at SS and FF
     - SIGNOFF PASS
     - SIGNOFF OPEN: only ir open
     - s03, 28 checks pass

Closed: slack in every mode at SS, TT and FF, clocks and port skew, electrical limits,
equivalence of the RTL and the final netlist, LVS as sign-off traces it, DRC on the rules
that sign-off judges, the testbench with line and branch coverage of 100%, gate-level
simulation of every bench run, the mutant bars, power, the scan chains grouped by clock,
the BIST write-step and stale-result cases of the interface, and the hand-off views. After
the release, the four mutants that survived s03 were settled without a change to the design:
one is killed by a new bench case and three are proved invisible in functional mode (run
record m02).

Open: the static drop at sign-off's SRAM count (the two ``tool:`` rows above) and the
weaknesses below.

The RTL and the flow of release 1.0 stay frozen, so that ``make`` rebuilds its database
exactly, and ``make signoff-release`` judges it on its own configuration as it was signed.
Later changes come as ECOs on its final database, each with its own sign-off
configuration, as releases 1.1 and 1.2 do.

Size
~~~~

The block is about 90,000 placed cells at ``LANES`` = 24: 89,607 after routing in r12,
from 84,435 synthesized cells (RTL frozen at 540fe1b, run r06). The statement of work
planned about 82,000. That was an estimate, and the first synthesis corrected it (r01):
83,839 cells at 24 lanes and 67,703 at 12, where 12 lanes would take a sweep to 128 cycles
and miss the 140-cycle latency. The flow adds port buffers, a 912-buffer ``scan_en``
tree, 2,226 hold buffers, the clock trees and timing repair. No function was cut to reach
the planned figure, and nothing was padded to reach this one.

Weaknesses found in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The static drop fails sign-off's ``ir`` check at its own SRAM count, as above. A bank M7
  grid that keeps clear of the core's M7 straps (r10 and r11 broke V6 spacing where they
  met) might win back about a point, and was not tried.
- Three mutants still survive sign-off's mutant check, which catches 96.7% of all mutants
  and 90.0% in control logic (run record m02, 93.3% and 90.0% in s03): the engine's
  uncorrectable flag forced on outside its correct state (21), the retarget wait dropped
  from the engine's idle condition (92), and the configuration bridge's request data loaded
  on the wrong cycles (102). ``make mutant-units`` proves each invisible by a miter at the
  boundary of the smallest unit that reads the mutated signal, with the unit's other inputs
  free. The proofs cover functional mode alone. Those of 21 and 102 assume that
  ``cfg_rst_n`` changes only on a ``cfg_clk`` edge, which rests on reading the reset
  synchronizer, and the proof of 92 rests on a proved bound of 7 cycles on the sweep
  pipeline and on reading the top for how its two parts join. The equivalence checker left
  all three undecided, at the ports (m01) and at the unit, so the proofs come from the open
  property checker and carry no certificate. The fourth survivor of s03, the lost reset of
  the BIST compare flag (1), is killed by the bench case bist-start-at-release.
- In test mode the reset bypass lets in a ``cfg_rst_n`` pulse shorter than one ``cfg_clk``
  cycle, which can take the access in flight a second time. The unit proofs found it at the
  boundary of the configuration logic, and it was not reproduced at the block's ports. The
  integration notes (Test) ask for a pulse of at least one whole ``cfg_clk`` cycle.
- The GDS passes the DRC rules that sign-off judges, and holds 46,361 markers (in the 44
  of 216 windows that the deck drew) of 13 rules that stock blocks also break (s03), up from
  31,023 in 15 rules on r07 (s02).
- The SRAM views are typical only, so read-path timing and SRAM power are estimates, and
  the GDS carries the SRAMs as empty cells, since the platform ships no layout for
  fakeram7_64x28. The kit has no LVS deck, so sign-off traces metal and vias to the cells'
  pins.
- Setup margin at SS by the flow shrank from +29.4 ps (r08) to +10.6 ps (r12), as the grid
  changes moved the placement (run record r09 to r12). Sign-off reads +24.2 ps.
- The protocol models leave out what the specification lists under Protocol models, and
  argue liveness only from the safety invariants.
- The flow times SS and FF alone (sign-off times TT too), with one set of RC rules for
  every corner.
- The timing models are nominal and take the block's OCV derates at the top, as each mode's
  SDC in the hand-off sets them. Read back as a macro, they are at most 4.5 ps optimistic in
  setup at SS and 5.4 ps in hold at FF (``scan_out[0]``) against the block's own timing
  (run record s06). Release 1.0's notes wrongly said that the models carried the derates;
  without them, the models read up to 16.3 ps optimistic in hold at FF.
