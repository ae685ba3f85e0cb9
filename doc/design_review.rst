Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who saw
only the requirements and the plan. Each finding below came with a failing case worked
through the plan. The plan was fixed before the RTL was written, and every fix is covered
by a testbench case, a model test or a layout run. Testbench cases are named as
``run / case``, where the run is the bench's ``+test=`` plusarg and the case is the label
in ``tb/intc_tb_tests.svh``. A second review of the plan added the cases in the second
table. Results are those of the runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 24 lanes, events to pending sources 0 and 24 (both bank 0) each need a
       read-modify-write of bank 0, so the ports fall to half an event a cycle and the sweep
       stops.
     - high
     - P and A in flops, changed in one cycle by events, accepts and EOIs; the queued
       state is P and A both set. No bank access.
     - ``workload``: both ports every cycle, half the events to pending sources,
       ``events_per_kcycle`` 2000 with interrupts delivered throughout
   * - 2
     - A level source accepted once, its line still high after EOI, is never presented
       again.
     - high
     - Accept clears P only for edge sources; a level source keeps P until deasserted.
     - ``present / F2``
   * - 3
     - EOI at cycle e while the sweep samples the old P at e+2 presents the source a second
       time.
     - high
     - P and A change in the request cycle; a result equal to a source the presenter
       accepted since the load before last is dropped.
     - ``present / F3 and review2-1``; ``random`` scoreboard (each event delivered once)
   * - 4
     - A source retargeted during its handler is presented to the new core before EOI.
     - medium
     - A takes the source out of every sweep from accept to EOI.
     - ``present / F4``
   * - 5
     - A registered XISR reloaded from the old candidate returns the same source to two
       back-to-back accepts.
     - medium
     - Accept answers from the present candidate, CPPR and MFRR; the registered compare
       drives only ``irq``.
     - ``present / F5``
   * - 6
     - March C- leaves every word zero, a valid codeword for priority 0, target 0,
       unmasked: after a BIST every pending source goes to core 0.
     - high
     - BIST holds the ports, stops the sweep, drops the candidates, and the table is
       written back to reset values before the ports open.
     - ``bist / F6``, ``bist / bist-trigger``
   * - 7
     - A synchronous TAP reset never acts with ``tck`` idle at power-up.
     - medium
     - TAP flops with asynchronous clear from ``trst_n``, outside scan; a BIST start is
       ignored while the core is in reset.
     - ``tap / F7``, ``bist / bist-start-in-reset``; four-state reset check with
       ``tck`` held low on RTL and netlists (``make check-reset-x``)
   * - 8
     - ``rst_n`` alone after a write's handshakes loses BVALID; ``cfg_rst_n`` alone
       during a read returns the old read's data to the next read.
     - medium
     - SLVERR for every access owed a response at ``rst_n``; the AXI port stays not ready
       after ``cfg_rst_n`` until the core side is idle.
     - ``reset_core / F8-core``, ``reset_cfg / F8-cfg``, ``reset_core /
       reset-at-handshake``
   * - 9
     - 600 candidate wires through a 5 um face need twice the vertical tracks there.
     - high
     - 13 bits a lane plus the row (318 wires), four copies of the bus, one per row of
       eight trees.
     - Placement and global route at full size: congestion map and overflow in
       ``runs/``
   * - 10
     - Counted edge by edge the latency is 136 to 138 of 140 cycles; a stall inside the
       window passes 140.
     - medium
     - Cycle budget in the specification; at most one stall in eight; the limit is
       measured with the table idle.
     - ``latency``: ``latency_max_cycles`` 136 over every row phase
   * - 11
     - 51 mW over 0.0185 mm2 with same-rail bumps 70.7 um apart gives about 5.6% drop.
     - medium
     - Power estimate; M8 and M9 straps sized from it, full width under every pad, via
       arrays at every crossing; clock gating.
     - Sign-off ``ir`` with the bumps as feed points
   * - 12
     - 36 bank inputs at 50 ps of hold need about 4,300 buffers, and hard halos push them
       away from the pins.
     - medium
     - Counted in the size estimate; no hard keep-out at the pin edge.
     - Hold slack at FF in every mode and the placed cell count in ``runs/``
   * - 13
     - A ``cfg_clk`` tree of about 300 sinks arrives about 200 ps before the ``clk``
       tree, and every crossing needs hold padding.
     - medium
     - The ``cfg_clk`` tree is balanced to the ``clk`` tree's insertion delay.
     - Clock report (skew and insertion per clock) and crossing hold slack in
       ``runs/``
   * - 14
     - A source whose priority equals MFRR was presented, against the rule that a source
       must be more favored than both CPPR and MFRR.
     - low
     - The source must be below MFRR; on a tie the IPI is presented.
     - ``present / F14``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core accepts a source in the few cycles where one sweep is still in the tree
       pipeline and the next has read the row; either reading of "during that sweep"
       lets one result through, and an early EOI brings a second interrupt.
     - high
     - The presenter remembers the sources it accepted in the current and the previous
       load interval and drops a result equal to either (exact while the sample-to-load
       delay plus the A update delay stays under one sweep).
     - ``present / F3 and review2-1`` (accept at every sweep phase, early EOI); model
       test of the case with a one-slot variant failing; sweep model checking
   * - 2
     - Retargeting a pending source that core 0 holds lets the next sweep hand it to core
       1, and both cores accept one event.
     - high
     - An unmasked table write is stored masked first and as written only after a sweep
       that started later has loaded its results.
     - ``present / review2-2``; model test with a one-step variant failing
   * - 3
     - An asynchronously asserted reset reaches a domain's synchronous-reset flops at
       different times, so a request flop can survive while its address and data clear.
     - medium
     - Both edges of ``rst_n`` and ``cfg_rst_n`` pass two plain flops; every
       synchronous reset comes from the last flop as a timed path.
     - ``reset_core / review2-3-core``, ``reset_cfg / review2-3-cfg``
   * - 4
     - The event path cannot see the trigger bit, so a deassert either clears P of an
       edge source or never clears a level source.
     - high
     - A flop copy T of every trigger bit beside P and A, written with the table (1,536
       flops).
     - ``present / review2-4``, ``bist / bist-trigger``
   * - 5
     - A scrub of a corrected old word, queued before a table write, lands after it and
       unmasks a source that software masked.
     - high
     - A scrub carries only the row and bank; the engine re-reads, corrects and writes
       back with nothing between.
     - ``ecc / review2-5``; model test with a write-back-the-copy variant failing

Review of release 1.1
---------------------

The reset change of release 1.1 (the core reset held two more ``clk`` cycles, the AXI port
closed on the synchronized reset ahead of it) was reviewed the same way, from the
requirements, the specification and the interface alone. The reviewer worked both phases of
``rst_n`` against ``cfg_clk``, pulses of one to four samples, both resets together and in
either order, resets during BIST and initialization, and test mode.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A legal two-cycle ``rst_n`` pulse that the first stage samples low on one edge
       alone leaves the second stage low for one ``clk`` cycle between two ``cfg_clk``
       edges, so the port never closes and takes an access one cycle after the core
       reset takes effect.
     - high
     - The port closes while any of the three flops after the first stage holds the
       reset, then on the core reset and the table initialization.
     - ``reset_core / reset-axi`` one-cycle pulses with the port idle; model test with
       the port closed on the second stage alone failing; the mutant with that closing
       fails ``reset_core`` (run record e01)
   * - 2
     - A two-sample pulse with the core reset on a ``cfg_clk`` edge: the second stage is
       high again on that edge, and the documents named nothing that kept the port
       closed before the initialization flag.
     - medium
     - The design already closed on the core reset itself; the interface now says so.
     - ``reset_core / reset-axi`` pulses with the port idle; the mutant without that
       closing fails ``reset_core`` (run record e01)
   * - 3
     - The phase table was keyed on the cycle in which the pin falls, which a metastable
       first sample can move by one cycle.
     - low
     - The table is keyed on the first edge that samples ``rst_n`` low.
     - interface text
   * - 4
     - The BIST start was ignored "while ``rst_n`` is asserted" in one document and
       "while the core is in reset" in the others.
     - low
     - One rule: while the core side is in reset.
     - interface text
   * - 5
     - The documents placed the SLVERR decision for an access in flight in three
       different places.
     - low
     - The interface gives one rule: an answer taken on a ``cfg_clk`` edge at or before
       the reset's edge is kept, a later one is SLVERR.
     - ``reset_core / reset-axi`` response checks
   * - 6
     - Test mode: the documents did not say whether the early reset is bypassed.
     - low
     - The interface says that in test mode the resets bypass the synchronizers and the
       AXI rule does not hold.
     - interface text

Review of release 1.2
---------------------

The reset change of release 1.2 (the event ports and the link close one ``clk`` edge before
the core reset takes effect, and the configuration reset passes one more flop so that the AXI
port closes one ``cfg_clk`` edge before it) was reviewed the same way, from the interface,
the specification, the integration notes and the README alone. The review took ``ev0``,
``ev1``, the link request and the AXI ``aw``, ``w`` and ``ar`` channels through ``rst_n``
alone with its edge E on a ``cfg_clk`` edge and between two, ``cfg_rst_n`` alone, both resets
in either order, pulses sampled once and twice with the ports idle and busy, the release, the
response channels, test mode and BIST. The RTL patch was read afterwards to settle what the
text left open. No finding changes the design, and every fix is in the documents. The checks
named below are those of the bench case ``reset_ports``, which passes on the patched RTL and
fails on release 1.1's (run record e02). Where the case checks only part of a fix, the row
says which part is left to the interface text. The split write stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A link response presented before the core reset's edge E, with ``link_rsp_ready``
       high, completes its handshake on E, and a B or R response does so on the
       configuration reset's edge, against the rule that no port completes a handshake
       on edge E. Whether such a request counts as answered was not said.
     - medium
     - The rule covers the channels that take transfers into the block. The response
       channels are not closed: a response taken on E or earlier is delivered, and the
       reset drops the rest.
     - not checked by the bench: ``reset_ports`` fails on a response without an access and
       on B or R valid during ``cfg_rst_n``, but not on the delivery of a response taken
       on E
   * - 2
     - The event ports' text kept ``evN_ready`` high in every cycle outside reset and
       BIST, so a bench written from it flags the closing on E - 1.
     - medium
     - The text gives the fall on E - 1.
     - ``reset_ports``: every edge is offered, and a handshake is required up to E - 1 and
       refused from E until the port opens
   * - 3
     - The link's text let ``link_req_ready`` fall only while the response queue is full.
     - medium
     - The text adds the fall on E - 1.
     - ``reset_ports``, as for finding 2
   * - 4
     - "The reset then drops it" was said of every transfer taken on the last edge, but an
       AXI access taken before the core reset's edge is answered (kept or SLVERR).
     - medium
     - The outcome is given port by port.
     - ``reset_core / reset-axi`` answer checks
   * - 5
     - ``cfg_rst_n``: the outcome of an access taken on the last edges, of a response
       already presented, and of an answer that the core reset's rule keeps while the
       configuration reset takes effect first, was not stated.
     - medium
     - An access whose address is taken on E - 1 or E - 2 of ``cfg_rst_n`` never reaches
       the core side (no effect, no response). An earlier one is finished there and its
       response dropped unless taken by E. A presented response is withdrawn on E.
     - in part: ``reset_ports`` fails on any response to an access taken on E - 1 or
       E - 2 of ``cfg_rst_n``; that such a write has no effect is a model test
       (``test_axi_write_on_the_last_config_edges_has_no_effect``), and the case of an
       answer kept by the ``rst_n`` rule is not checked
   * - 6
     - A ``cfg_rst_n`` pulse sampled once, with the core side busy: the second flop is high
       again on edge E, and the text named nothing else that held the AXI port closed, so
       by the text it could open while the core side still served the old access (first
       review, finding 8).
     - medium
     - None in the design: the ready registers are cleared by the configuration reset from
       E on, and the port stays closed while the core side is busy. The text names both.
     - in part: ``reset_ports`` one- and two-cycle ``cfg_rst_n`` pulses with the port busy
       refuse every handshake while the port is closed, and bound its opening to 300
       cycles rather than to the core side's idle edge
   * - 7
     - "E minus 1 ``clk`` cycle" read as a cycle or as an edge.
     - low
     - Edges are counted in the reset's own clock, with an example.
     - interface text
   * - 8
     - The release edge was not defined, and "ready from the second cycle after release"
       did not say from which edge. By the stated registers ready rises on the release
       edge R and the first transfer falls on R + 1.
     - low
     - Edge R is defined like E, and each port's first edge is given.
     - ``reset_ports``: a transfer on R + 1 on both event ports and the link, and on the
       AXI port's opening edge
   * - 9
     - The reset table said that the AXI port "stops taking accesses before the reset takes
       effect", without the edge.
     - low
     - The table gives each port's last edge.
     - interface text
   * - 10
     - A write whose data is taken on or before the last edge has its address held off. After
       ``rst_n`` it is served once the port opens, so it takes effect after the reset. After
       ``cfg_rst_n`` the held data is cleared, and a master that kept the write waits for ever
       with its address or pairs it with later data.
     - medium
     - Stated in the interface, and the integration notes require the AXI master to be reset
       with ``cfg_rst_n``. The design is unchanged. Open: whether such a write should be
       refused instead.
     - open: model test ``test_write_straddling_the_closing``; no bench check, since
       ``reset_ports`` restarts such a write and ``reset_axi`` accepts OKAY or SLVERR for it
   * - 11
     - The integration notes and the specification still gave release 1.1's resets: two
       flops and two to three ``cfg_clk`` cycles for ``cfg_rst_n``, the event ports and the
       link closing on E, the AXI port "two ``clk`` cycles before".
     - medium
     - Rewritten for release 1.2, with a table of what a top sees change.
     - ``reset_ports``: ``cfg_rst_n``'s edge E three ``cfg_clk`` edges after S, and the
       port's last handshake before it
   * - 12
     - A BIST start that reaches the core side between the pin's fall and edge E is not
       ignored: it begins a BIST that the reset stops on E.
     - low
     - Stated.
     - interface text only; no bench case
   * - 13
     - Test mode: the flops that close the ports ahead of the reset are not bypassed and
       are outside the scan chains, so after a reset the ports open later than the logic
       behind them.
     - low
     - Stated in the interface and the integration notes (Test). Closed by release 1.4, which
       bypasses those flops in test mode too (Review of release 1.4).
     - interface text; no bench run in test mode. From release 1.4 ``reset_test_mode /
       open-edge``

Review of release 1.4
---------------------

Release 1.4 bypasses, in test mode, the copies of each reset that close the ports ahead of it,
so that the ports open with the logic behind them and no ready register reads a synchronizer
flop (finding 13 of the review of release 1.2). It was reviewed the same way, from the
interface, the specification and the integration notes alone, with ``test_mode`` at 1,
``scan_en`` at 0 and both functional clocks running. The review took every port through
``rst_n``, ``cfg_rst_n`` and both, at either phase of the pin against ``cfg_clk``, with pulses
of one and two cycles and long ones, idle and busy, and checked each statement against the
rules of functional mode, the integration notes and the Test sections. The RTL patch, the
reset synchronizer, the AXI slave and the bridge were read afterwards to settle what the text
left open. The release changes no behaviour in functional mode. The checks named below belong
to the bench case ``reset_test_mode``, and no run of it is recorded yet. Findings 5 and 10
stay open.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A ``rst_n`` pulse of one ``clk`` cycle sampled between two ``cfg_clk`` edges: no
       ``cfg_clk`` edge samples the pin low, so the AXI row of the test-mode table, keyed on
       "the first ``cfg_clk`` edge that samples ``rst_n`` low", gives no edge. The table
       initialization closes the port on E + 1.
     - medium
     - The AXI port's last handshake under ``rst_n`` is the first ``cfg_clk`` edge at or
       after E, for every pulse length, with an example.
     - ``reset_test_mode / axi-core-close``: both phases, pulses of one and two cycles and
       long ones
   * - 2
     - The test-mode table gave the edge "ready low from" (E + 1), while the functional
       table gives the last handshake edge, so a bench written from both reads E + 1 as a
       transfer edge.
     - medium
     - The test-mode table gives the last handshake and the first handshake after release,
       as the functional one does.
     - ``reset_test_mode / close-edge``: every edge offered, a handshake required up to the
       last edge and refused from the next edge until the port opens
   * - 3
     - "The closing rules above do not hold" left open which of the other rules still hold
       in test mode: the answers to AXI accesses in flight under ``rst_n``, the accesses on
       E - 1 and E - 2 of ``cfg_rst_n``, the response channels and the split write.
     - medium
     - Each outcome is stated for test mode. An event or link request taken on E leaves no
       trace, an AXI access on the last edge under ``rst_n`` has no effect and gets SLVERR,
       earlier ones follow the functional rule with E as defined for test mode.
     - ``reset_test_mode / edge-lost`` and ``reset_test_mode / axi-answers``
   * - 4
     - ``cfg_rst_n`` in test mode: the core side's copy of the request toggle samples the pin
       on every ``clk`` edge, so an access whose address is taken on E - 2 is carried out when
       the pin falls in the last ``clk`` cycle before E and dropped when it falls a cycle
       earlier. The functional text says that such an access never reaches the core side.
     - medium
     - None in the design. The interface gives the outcome for test mode: no response on
       E - 2, E - 1 or E, no effect on E - 1 and E, and an effect on E - 2 that depends on the
       phase.
     - ``reset_test_mode / cfg-last-edges`` (no response on E - 2 to E, no effect on E - 1 and
       E); the effect on E - 2 is left to the interface text
   * - 5
     - A core reset of one ``clk`` cycle whose edge E falls on a ``cfg_clk`` edge (a one-cycle
       ``rst_n`` pulse in test mode, or a pulse that the synchronizer samples once in
       functional mode): an AXI access taken on E - 2 flips the request toggle on E, and the
       core side, out of reset on E + 1, carries it out during the table initialization while
       the configuration side answers SLVERR. The documents said nothing of the effect of an
       access answered SLVERR by a reset.
     - medium
     - None in the design in release 1.4. The interface states that an access answered SLVERR
       by a core reset leaves no lasting effect except in this case, and the integration notes
       list it as a known weakness. Open: a change to the bridge.
     - open: ``reset_test_mode / short-reset-answer`` checks the SLVERR and reports whether
       the write took effect; no check in functional mode
   * - 6
     - In test mode every port completes a handshake on the edge where its reset takes
       effect, against the requirement that no port accepts a transfer while the logic behind
       it is in reset, and the documents did not say so as an exception with its reason.
     - low
     - The specification and the interface state the exception for test mode alone: a
       registered ready output cannot fall ahead of a pin that no flop samples earlier.
     - interface text; the outcome on E by ``reset_test_mode / edge-lost``
   * - 7
     - A ``cfg_rst_n`` pulse that no ``cfg_clk`` edge samples low has no edge E in the
       test-mode table. Only the integration notes gave the minimum pulse, and they said that
       such a pulse repeats the access in flight, while the core side repeats the last access
       whenever the toggle stands at 1, even one answered long before.
     - low
     - The interface requires a ``cfg_clk`` edge to sample the pulse low and refers to the
       integration notes, which now describe the repeat of the last access.
     - interface text; no bench check, since the pulse is not allowed
   * - 8
     - The specification (Resets) still had the early copies come from the synchronizer's
       flops in test mode, the integration notes (Test) had the ready registers read
       synchronizer flops, and the event port and link sections gave the fall on E - 1
       without the test-mode exception.
     - low
     - Rewritten for release 1.4.
     - interface text
   * - 9
     - The integration notes listed no change for release 1.4, and the test-mode rows of
       release 1.2's change table no longer hold.
     - low
     - A table of what a top sees change in release 1.4, in test mode alone, with nothing
       changed in functional mode.
     - ``reset_test_mode / open-edge``: a transfer on R + 1 on both event ports and the link
       and, after ``cfg_rst_n`` alone with the core side idle, on R + 1 of ``cfg_clk`` on the
       AXI port; the case fails on release 1.3's RTL
   * - 10
     - In test mode the reset pins are synchronous resets of every flop behind them and now
       of the ready registers, so edge E exists only if the pin reaches all of them on one
       edge. The constraints bound each pin by a maximum delay of one period of its own clock
       (1,702 ps for ``cfg_rst_n``, which also reaches flops on ``clk``) and check no hold
       from it, and the documents gave the tester no window.
     - medium
     - The integration notes (Test) ask the tester to set the pins with the clocks stopped
       or far from the rising edges of ``clk``, and say that the margin is not verified.
       Open: constraints for the reset pins in test mode.
     - open: no timing check
   * - 11
     - With both resets asserted the text said that each port "follows whichever pin holds
       it", without the closing edge.
     - low
     - The test-mode text refers to the functional rule: each port closes on whichever of its
       rows comes first and stays closed while either reset holds it.
     - ``reset_test_mode / both-resets``: both orders, the AXI port's last edge and its
       opening after the later release

Review of release 2.0
---------------------

Release 2.0 changes the sweep's ECC report so that, of the banks read in one cycle, the lowest
correctable error goes ahead of any uncorrectable one, and it extends ``STATUS.table_busy`` to
cover a scrub from the cycle the update engine takes it to its rewrite, or to its check when
the word read back needs none (c42c87f). The change was reviewed from the interface (AXI4-Lite
port) and the specification (Update engine) first, and the scanner, the update engine, the
registers and their wiring in the top were read afterwards. Concrete cases were then run at
``LANES`` = 24 and 12 in a short bench outside the repository, built from the RTL of the banks,
scanner, update engine, registers and BIST, with the presenter trees replaced by a load five
cycles after the last candidates and with the SRAM model's stuck-bit fault. The interface's
examples hold, each at its own lane count: source 880 is reported and rewritten once and 873 is
reported in every later sweep, and ``ECC_SOURCE`` reads 185 after every sweep. At 12 lanes
the two halves of a row are reported in separate cycles, so the report rule never lets an error
in one half hide one in the other, although its rewrite can still be starved (finding 2). ``table_busy`` was compared in every cycle with an open table access or an
engine away from idle on a scrub, over random table traffic with 46 BIST runs (28 of them at 24
lanes with an unmasked write waiting between its steps), 18 core resets and six scrubs whose
read-back was made clean or uncorrectable. It matched at both lane counts, and the comparison
failed on an engine whose scrub ended only at a rewrite. A scrub cannot write an older value
over a newer table write, because it reads the entry again. The full testbench, the AXI path
and the trees were not run. Findings 1 and 2 are faults of the RTL under a hard fault of an
SRAM bit and stay open, with finding 3 that follows from them. Findings 4 to 6 are closed by
the interface's text.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An entry that stays correctable after every rewrite, because a bit of its word is stuck,
       is reported ahead of every uncorrectable entry read in the same cycle. The uncorrectable
       entry is never reported, ``ERRORS.ecc_uncorrectable`` stays clear, and the source is
       never presented. For example, with bit 16 of source 243 (row 10, bank 3) stuck at 0 and
       an uncorrectable source 247 in the same row, 243 is reported in every sweep and 247
       never, over 20 sweeps at either lane count. With bit 3 of bank 3 stuck at 0, every reset entry of bank 3
       is in error, so at 24 lanes no uncorrectable entry anywhere in the table is ever
       reported (source 980 in 10 sweeps), and at 12 lanes none in banks 0 to 11. The
       interface says that the other errors are found in later sweeps. The old rule hid only
       the errors above the stuck entry.
     - high
     - None in the RTL. The report rule must not let one entry win every sweep, for example
       by giving the lowest uncorrectable lane its turn in alternate sweeps, or by flagging a
       scrub whose rewritten word is still in error.
     - closed in release 2.1: the report order turns from sweep to sweep (bench case
       ``ecc_stuck_bit``); shown in simulation at 24 and 12 lanes
   * - 2
     - The scrub of such an entry takes the update engine at the same point of every sweep,
       and the next eight reports find it busy. A correctable error there is
       reported in every sweep and never rewritten. For example, with source 243 stuck,
       source 284 (row 11, bank 20) at 24 lanes and source 255 (row 10, bank 15) at 12 lanes
       were each reported 20 times in 20 sweeps and rewritten never. Errors in report slots
       1 to 8 after the stuck entry were not rewritten in six sweeps, and those in slots 9 to 12
       were rewritten in the first. The interface says that a later sweep reports such an
       entry again, which a reader takes to mean that it is rewritten then.
     - medium
     - None in the RTL. A dropped correctable report needs a way in later, for example one
       held report that the engine takes when it is free.
     - closed in release 2.1 for one stuck entry by a hold of one (bench case
       ``ecc_stuck_bit``), and in release 2.2 for any number by the claim slots (review of
       release 2.1, finding 1)
   * - 3
     - A stuck bit makes the scrub traffic permanent. With bit 3 of bank 3 stuck at 0, 10
       sweeps took 731 cycles instead of 640 at 24 lanes and 1,463 instead of 1,280 at 12
       lanes, since the engine takes a bank in one cycle in eight, and ``table_busy`` was set in
       686 of 731 cycles. By the specification's latency table a sweep of 73 cycles makes the
       worst latency about 154 cycles against the limit of 140. The specification gives the
       bound for an idle table but does not say that a hard fault keeps the table busy.
     - medium
     - None in the RTL. The specification (Latency) should state the effect, or findings 1 and 2
       be fixed so that a stuck entry stops being scrubbed.
     - open in the RTL: sweep time shown in simulation, latency argued from it; the
       specification (Latency) states the effect
   * - 4
     - The scrub's own read-back sets ``ERRORS`` and ``ECC_SOURCE`` again, six cycles after the
       sweep's report. An error found later in the same sweep is then overwritten in
       ``ECC_SOURCE``. For example, a correctable source 480 followed by an uncorrectable 504
       (24 lanes) or 492 (12 lanes) leaves ``ECC_SOURCE`` at 480 with bit 31 clear, while the
       interface says that the flags and the source are set by the sweep and by table reads.
       The same read-back sets ``ERRORS.ecc_corrected`` again after a clearing write taken in
       those six cycles.
     - low
     - None in the RTL. The interface should name the scrub's read among the sources of a
       report and give its delay.
     - closed: the interface (AXI4-Lite port) names the scrub's read and its delay;
       the source shown in simulation, the clearing write argued by reading
   * - 5
     - The interface gives ``table_busy`` as a table access or scrub in progress but not what a
       testbench sees. Every ``STATUS`` read is itself the one access that the port serves, so
       a table access never shows through the port. A scrub sets the bit from the cycle after
       the sweep's report for 9 cycles when it rewrites the word and for 5 when the read-back is
       clean or uncorrectable, longer when its grant waits for a free slot. A write waiting
       between its two steps keeps the bit set across a BIST, where no read can see it.
     - low
     - None needed in the RTL, which matched the rule in every compared cycle. The interface
       should give the window and say that through the port only a scrub shows.
     - closed: the interface gives the window and the port's view; the window shown
       in simulation, the port's view argued by reading
   * - 6
     - "Rewritten corrected shortly after" gives no time, and "finds the update engine busy"
       does not say that a report is also dropped while a table access or the second step of
       a write is waiting, during the table initialization and during a BIST. After a write
       with ``ECC_INJECT``, a testbench cannot tell when a table read must return the corrected
       check bits, since the entry is rewritten about one sweep plus 13 cycles later, and only
       if no such event drops its report.
     - low
     - None in the RTL. The interface should bound the rewrite and list the cases that drop a
       report.
     - closed: the interface lists the cases that drop a report and gives the rewrite
       time; argued by reading

Review of release 2.1
---------------------

Release 2.1 makes the sweep's ECC report turn from sweep to sweep, starting the search at lane k
mod ``LANES`` in sweep k, and gives the update engine a hold of one for a correctable report
that finds it busy. The change was reviewed from the interface (AXI4-Lite port) and the
specification (Update engine, Latency) first, and the scanner, the update engine, the registers,
the BIST controller and their wiring in the top were read afterwards. Cases were then run at
``LANES`` = 24 and 12 in a short bench outside the repository, built like the one of release 2.0
from the RTL of the banks, scanner, update engine, registers and BIST, with the SRAM model's
stuck-bit fault and errors placed directly in the macro contents. The bench compared every sweep
report with the interface's rule, using its own count of the sweeps started since the core
reset, and matched it in 3,956 to 5,925 reports a run over two random runs at each lane count
with 47 to 60 BIST runs and 15 to 17 core resets each. In those runs every scrub matched an
outstanding report in order and no report was lost with the hold empty. Every BIST finished,
none began its March or its end pulse with a scrub held, and no scrub started during a March or
an initialization. Held scrubs were taken in the BIST's wait 13 to 16 times a run. Every scrub
write-back equalled the entry's latest value except once a run, where the bench had given an
entry a double error before a stuck bit in its bank made it a triple error, which SEC-DED can
miscorrect. ``table_busy`` matched an open access, a scrub away from idle or a held scrub (taken
from the engine's own register) in every compared cycle, and fell once the table was quiet. The
interface's example holds at 24 lanes. Source 247 is reported in the sweeps 1, 4, 6, 7 and odd 9
to 23 modulo 24 and 243 in the others, and 284 is rewritten in the first sweep. At 12 lanes 247
is reported in sweeps 1, 4, 6, 7, 9 and 11 modulo 12. A computation of the rule over every pair
and triple of lanes gives a longest gap of two sweeps for two errors and ``LANES`` minus one for
more, so the bounds of three and ``LANES`` reports hold. The latency text was checked by
reasoning only. The full testbench, the AXI path and the trees were not run. Findings 1 and 2
are faults of the RTL against the aim of the change, and findings 3 to 6 are faults of the
interface's text. Finding 2 is mended in the registers, where the sweep's report now takes
``ECC_SOURCE`` when both come in one cycle, and findings 3 to 6 are closed by the interface's
text. Finding 1 was left open in release 2.1 and is closed in release 2.2 by the claim slots.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The hold of one covers exactly one stuck entry. A stuck SRAM column puts every entry of
       its bank that stores the other value in error, so two or more stuck entries are the
       usual case. With bit 16 of bank 3 stuck at 0 under 243 and 267 (rows 10 and 11), source
       308 (row 12, bank 20) at 24 lanes was reported in 47 of 48 sweeps and never rewritten.
       At 12 lanes source 278 (row 11, bank 14) was reported in 23 of 24 sweeps and never
       rewritten. With bit 3 of bank 3 stuck at 0 and every bank 16 entry correctable, 32 of
       the 64 (the odd rows) were never rewritten in 200 sweeps at 24 lanes, although each was
       reported about 99 times. At 12 lanes all 64 were rewritten, but source 487 (row 20,
       bank 7, in the stuck bank's half) was not rewritten in 36 sweeps. Under that column
       the bank 3 scrubs take one bank cycle in eight, 323 rewrites in about 5,150 cycles that
       all read back in error. A sweep then takes 73 cycles at 24 lanes and 146 at 12, and
       ``table_busy`` is set in every cycle. The uncorrectable source 490 (row 20, bank 10) is
       now reported, 34 times in about 72 sweeps at 24 lanes and 12 times in about 36 at 12.
       The BIST still finishes, with bank 3 failing. The interface states its bounds for one
       stuck entry and says nothing about more.
     - medium
     - None in the RTL. The interface should say that the bounds need exactly one stuck entry,
       and that with more of them a correctable error in the report slots that follow can stay
       unrewritten for good, though it is still corrected on the fly and flagged. Otherwise the
       engine needs a way to stop rescrubbing an entry whose rewritten word reads back in error.
     - closed in release 2.2: every 17th report slot is a claim slot with a hold of its own,
       and the interface bounds every rewrite at 17 times ``LANES`` sweeps (bench cases
       ``ecc_stuck_entries`` and ``ecc_stuck_column`` at 24 lanes, model tests at 24 and 12)
   * - 2
     - When the scrub's read-back and a sweep report come in the same cycle, the read-back
       takes ``ECC_SOURCE`` and the sweep's report never shows there. The interface does not
       state this. A stuck entry is scrubbed in every sweep that reports it, and its read-back
       comes in the cycle of the report five slots later, so an error there loses
       ``ECC_SOURCE`` to the same entry in every sweep. With 243 stuck, the uncorrectable
       source 369 (row 15, bank 9) at 24 lanes and 309 (row 12, bank 21) at 12 lanes was
       reported in every sweep, and ``ECC_SOURCE`` named it in no cycle of five sweeps.
       ``ERRORS.ecc_uncorrectable`` was set. Sources in slots 1 to 4 were named for only 10 to
       30 cycles in five sweeps before the read-back put 243 back. Slots 6 and later were
       named for over 300.
     - medium
     - None in the RTL. The interface should give the same-cycle rule and this consequence, or
       the registers should keep a sweep report that meets a read-back for the next free cycle.
     - closed: the sweep's report takes ``ECC_SOURCE`` when both come in one cycle
       (``intc_regs.sv``), and the interface states the rule; bench case ``ecc_stuck_bit``
   * - 3
     - The interface says that a report leads to no rewrite while a table access or the second
       step of a table write is due to start. The RTL holds such a report when the hold is
       empty and scrubs it after the access. In a case that timed a table read against a
       correctable report, two such reports at each lane count were held and rewritten after
       the read. In the random runs 29 to 64 reports a run met a due access, and one to five
       of them found the hold empty and were rewritten. The others found it full and were
       dropped.
     - low
     - None in the RTL. The interface should say that such a report is held like one that finds
       the engine busy, and dropped only when the hold is full.
     - closed: the interface holds such a report like one that finds the engine busy
   * - 4
     - A scrub held for an entry runs after a table write to that entry that is waiting when
       the engine comes free. The scrub then rereads and corrects the word just written, so an
       ``ECC_INJECT`` error is removed 16 cycles after the write's response rather than one
       sweep and 13 cycles after the write. Source 284 was held behind the scrub of 243 and
       written with check bit 22 inverted. A table read 30 cycles after the write's response
       returned check bits 0 instead of the stored 1, at both lane counts. No older value is
       written back.
     - low
     - None in the RTL. The interface should give the earlier rewrite as a case of the
       injected-error timing.
     - closed: the interface gives the earlier rewrite of a scrub held across the write
   * - 5
     - "Within ``LANES`` sweeps in any case" reads as a rewrite bound for every placement, but
       only the report bound holds for every placement. With 243 stuck and correctable errors
       in all 24 banks of rows 11 and 12 at 24 lanes, each row 12 entry was dropped at its
       first report (243's scrub running, a row 11 entry held) and rewritten 24 sweeps later.
       The last one (288) was rewritten 48 sweeps after it was stored. At 12 lanes, with errors in
       banks 12 to 23 of row 10 and banks 0 to 11 of row 11, the last (264) was first reported
       in sweep 12 and rewritten in sweep 24. The bound of C times ``LANES`` sweeps held in both
       cases.
     - low
     - None in the RTL. The interface should say "reported within ``LANES`` sweeps" and keep
       the bound of C times ``LANES`` for rewrites.
     - closed: the interface gives the first-report bound of ``LANES`` sweeps for one other
       correctable error only, and C times ``LANES`` for more
   * - 6
     - The interface numbers the sweeps from 0 after each core reset but does not say what a
       BIST does to the count. The RTL counts a sweep cut short by a BIST start as one sweep,
       and the sweep that starts from row 0 after the initialization takes the next number. A
       testbench needs this to predict the report after a BIST.
     - low
     - None in the RTL. The interface should state it.
     - closed: the interface counts a sweep that a BIST cuts short; the rule shown in
       simulation over 47 to 60 BIST runs a run

Review of release 2.2
---------------------

Release 2.2 numbers the sweep's report slots from the core reset and makes every slot whose
number is a multiple of 17 a claim slot, whose correctable report waits in a claim hold that
the update engine takes ahead of the scrub hold of release 2.1. The change was reviewed from
the interface (AXI4-Lite port) and the specification (Update engine, Latency) first, and the
scanner, the update engine, the BIST controller and their wiring in the top were read
afterwards. Cases were then run at ``LANES`` = 24 and 12 in a short bench outside the
repository, built from the RTL of the banks, scanner, update engine and BIST, with the presenter
trees replaced by a load five cycles after the last candidates, the SRAM model's stuck-at fault
and errors placed directly in the macro contents. The bench counted the reads issued since the
core reset and matched the scanner's claim flag on every report. Two random runs at each lane
count, each with a different stuck column and 300 phases of quiet sweeps with injected errors,
table reads and writes, BISTs (23 to 35 a run) and core resets (23 to 31 a run), gave 705 to
15,517 claim reports a run. No claim report found the claim hold full unless a table access had
been open in the 40 cycles before it. Near table traffic 162 did so in the 24-lane run whose
column puts every reset entry of its bank in error. No scrub lasted more than 16 cycles,
and the bound was reached. With the table quiet a claim was rewritten at most 31 cycles after
its report. Every scrub write-back equalled the entry's latest value, no hold was full after a
core reset or when a March began, every BIST finished, and no scrub started during a March or
an initialization. A correctable error alone in its banks was rewritten within 17 sweeps. The
worst placement, an error whose other lanes are uncorrectable behind three stuck entries in the
rows before, was rewritten in exactly the sweep that the rule predicts in 12 of 12 trials at
each lane count, after up to 408 sweeps at 24 lanes and 204 at 12, so that bound is reached.
Under bit 3 of bank 3 stuck at 0 all 64 correctable bank 16 entries of finding 1 of release 2.1
were rewritten, within 56 sweeps at 24 lanes and 17 at 12. With 243 stuck and 247
uncorrectable, source 284 was rewritten in the first sweep that reported it in 30 of 30 trials,
so the bound of release 2.1 for one stuck entry still holds. The claim hold check failed, as it
should, on an engine that takes the scrub hold first. The latency text was checked by reasoning
from the measured sweep times. The full testbench, the model, the AXI path and the trees were
not run. No fault of the RTL was found against the aim of the change. The findings below are
gaps in the text of the interface, the specification and the integration notes, and each is
closed by the text.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The interface's new example adds a stuck source 267 to the example above it and says that
       the scrubs of 243 and 267 fill the engine and the scrub hold at the same point of every
       sweep. In that example the uncorrectable source 247 shares row 10 with 243 and is
       reported in about half the sweeps, in which 243 is not scrubbed. Source 308, written with
       check bit 1 inverted in sweep 1, was then rewritten in sweep 1 through the scrub hold,
       not in a claim slot. Without 247 it was dropped in sweeps 1 and 2 and rewritten in sweep
       3, its first claim slot. The bound holds in both cases, but the example does not show
       what it describes.
     - low
     - None in the RTL. The interface should take 247 out of this example, or say that it
       holds without 247.
     - closed by the text: the example now holds without 247; shown in simulation at 24
       lanes
   * - 2
     - The bounds of 17 and 17 times ``LANES`` sweeps count whole sweeps without table access or
       BIST, and hold only for consecutive ones. A table access does not move the slot count,
       so the one sweep in 17 times ``LANES`` in which an entry's slot is a claim slot and its
       lane is searched first stays where it is. An access open just before that report can
       leave the claim hold full, and with a stuck column the scrub hold is full as well, so
       the report is dropped (162 claim reports in one random run at 24 lanes). The
       entry then waits another 17 times ``LANES`` sweeps, and a count that skips the sweeps
       with an access can pass the bound. A BIST changes the slot count of the sweep it cuts
       short, and its initialization clears every error that is not stuck.
     - low
     - None in the RTL. The interface should state the bounds for consecutive sweeps without
       table access, counted again after a BIST, and say that a claim report lost to a table
       access waits a further 17 or 17 times ``LANES`` sweeps.
     - closed by the text: the interface counts consecutive sweeps from the last table access
       or BIST and says that a lost claim waits for its next turn; lost claim reports shown in
       simulation, the lost sweep argued by reading
   * - 3
     - A claim report waits up to 16 cycles for the scrub under way, and its own scrub then takes
       up to 16 more, so the rewrite comes up to 31 cycles after the report (31 measured under a
       stuck column at both lane counts). An error reported in the last rows of the 17th or the
       17 times ``LANES``-th sweep is therefore rewritten in the next sweep. The scrub's own read,
       which sets ``ERRORS`` and ``ECC_SOURCE`` again, comes up to 28 cycles after the report,
       where the interface says about six, later when the scrub waited. A testbench needs both
       figures to place its deadline and to predict ``ECC_SOURCE``.
     - low
     - None in the RTL. The interface should give the delay from a claim report to its rewrite
       and to the scrub's read.
     - closed by the text: the interface gives 28 and 31 cycles; the rewrite delay shown in
       simulation, the read delay argued by reading
   * - 4
     - Under a stuck column the engine takes a bank every eighth cycle, as in release 2.1, and
       the claim hold does not change that. Whole sweeps took at most 74 cycles at 24 lanes and
       147 at 12. The specification's figure of about 154 cycles holds at 24 lanes (2 + 146 + 5
       + 2, since 146 cycles with one stall in eight read 127 rows). It gives none for 12 lanes,
       where the same count gives about 301 cycles against the 268 of an idle table.
     - low
     - None in the RTL. The specification (Latency) should give the 12-lane figure under a stuck
       column.
     - closed by the text: the specification gives about 301 cycles; sweep times shown in
       simulation, latency argued from them
   * - 5
     - A BIST waits until the engine is idle, which now needs both holds empty, so under a stuck
       column it waits for the scrub under way and two held scrubs, up to 48 cycles, before its
       16 quiet cycles. From the start to the end pulse 659 cycles were measured with the table
       idle and up to 705 at 24 lanes and 699 at 12 under a stuck column, about 46 cycles (two
       ``tck`` periods) more. The integration notes (Memory BIST) size the wait of step 4 for
       660 cycles with the table idle and say only that the wait is longer with a busy engine,
       while a stuck column, the fault that the BIST is run to find, keeps the engine busy.
     - low
     - None in the RTL. The integration notes should give the longest wait with both holds
       full, or size step 4 for it.
     - closed by the text: the notes give up to 48 cycles more and 20 ``tck`` cycles in step 4;
       shown in simulation at 24 and 12 lanes
