Adapazari-INTC specification
============================

Adapazari-INTC is the interrupt source and presentation controller of one 32-core quadrant.
It holds 1,536 source entries in 24 SRAM banks, sweeps them continuously, and for each
core keeps the most favored pending source. A presenter per core raises the core's
interrupt line and answers its accept, EOI and reject requests. The block is built in
ASAP7 at 1.175 GHz and hardened as one level, ``adapazari_intc``, four instances to a die.

The ports, registers and handshakes are in :doc:`interface`. This page explains how the
block works and why it is built that way, with the sizes and margins derived.

Sources
-------

Source ``n`` (0 to 1535) lives in bank ``n mod 24`` at row ``n div 24``. One sweep row is
therefore 24 consecutive sources, and the sweep visits the sources in ascending order. For
example source 100 is bank 4, row 4, and its XISR is 116.

An entry is 28 bits: 22 data bits (priority, target, mask, trigger, software, and a zero in
the queued position) under a Hsiao SEC-DED (28,22) code. Each data bit has a distinct
odd-weight column of the check matrix: the 20 columns of weight three in lexicographic
order of their bit positions, then the two first columns of weight five. Data bit i has
the i-th column, and bit j of a column is check bit j, stored in entry bit 22 + j, so the
columns run {0,1,2}, {0,1,3}, ..., {3,4,5}, then {0,1,2,3,4} and {0,1,2,3,5}. The check
bits are stored in bits 27:22. The decoder's syndrome is the recomputed check bits XOR the
stored ones:

.. list-table::
   :header-rows: 1

   * - syndrome
     - meaning
     - action
   * - zero
     - no error
     - use the entry
   * - equal to a data column
     - single error in that data bit
     - invert the bit, use the entry, report corrected
   * - one bit set
     - single error in a check bit
     - use the entry, report corrected
   * - anything else
     - two or more errors
     - the source is no candidate, report uncorrectable

The reset value of an entry is priority 0xFF, target 0, mask 1, edge, software 0.

Source state
------------

The dynamic state of a source lives in flops beside the banks, three bits a source in 64
rows of 24: the pending bit P, the active bit A (set from accept to EOI) and the trigger
copy T. Events, accepts and EOIs change them in one cycle and never touch a bank. At 24
lanes the sweep reads every bank in every cycle, so state kept in the SRAM would cost a
read-modify-write and a sweep stall for each event (design review finding 1).

T repeats the entry's trigger bit. It is written with every table write and reset with
the table, so that a deassert can be limited to level sources without reading a bank
(second review, case 4). It costs 1,536 flops, about 4% of the block's area.

.. list-table::
   :header-rows: 1

   * - request
     - effect
   * - event (``evN_assert`` = 1)
     - P set
   * - deassert (``evN_assert`` = 0)
     - P cleared if T = 1 (level), else nothing
   * - accept of source n
     - A set, and P cleared if T = 0 (edge)
   * - EOI of source n
     - A cleared
   * - PENDING write
     - P set where the data has a 1
   * - PENDING_CLEAR write
     - P cleared where the data has a 1
   * - table write of entry n
     - T set to the written trigger bit
   * - table initialization
     - T cleared

Requests that reach the state in one cycle are applied in this order: accept, EOI,
register write, event port 0, event port 1. The link carries one request a cycle, so
accept and EOI never meet. Events come last so that none is lost: an edge event in the
cycle of its source's accept leaves the source queued (P and A), and it is presented again
after EOI.

A source is a candidate in a sweep when P is set, A is clear, the mask bit is clear, the
priority is not 0xFF and the entry is not uncorrectable. A level source keeps P while its
line is asserted, so after EOI it is presented again until the device deasserts it
(design review finding 2). The active bit takes a source out of every sweep from accept to
EOI, whatever its target (finding 4).

Sweep
-----

The scanner reads row ``r`` of every bank in one cycle and steps ``r`` from 0 to 63, so a
sweep takes 64 cycles at ``LANES`` = 24. At ``LANES`` = 12 a row is read in two cycles
(banks 0 to 11, then 12 to 23) and a sweep takes 128. The pipeline at 24 lanes:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 1
     - row counter; the row address goes to every bank
   * - 2
     - SRAM read (218 ps clock to output, typical view only) into the read register beside
       each macro
   * - 3
     - ECC decode and correction per lane, mask with the row's P and A, candidate register
       {priority, target} per lane, priority 0xFF for none
   * - 4
     - broadcast register, one copy for each row of eight trees
   * - 5 to 7
     - per-core tree: target filter, then two compare levels per stage
   * - 8
     - sweep accumulator; at the end of the sweep its result loads into the presenter
   * - 9
     - presenter compare with CPPR and MFRR into the ``irq`` register

The broadcast bus carries 13 bits a lane (priority and target) and the 6-bit row, 318 bits
at 24 lanes. A tree forms the source number as 24 x row + lane. The trigger bit does not
travel with the candidate, because accept takes it from T. Within a row the tree prefers
the lower lane on equal priorities, and the accumulator replaces its result only on a
strictly lower priority, so a tie goes to the lower source number.

Presentation
------------

The presenter's rules are in :doc:`interface`. Three points need the pipeline to explain.

Accept in one cycle. The link registers a request, and in the next cycle the addressed
presenter computes the answer from its present candidate, CPPR and MFRR, returns it to
the response queue, raises CPPR, clears the candidate and sends the accept to the source
state through one register stage. The registered compare drives only ``irq``. So a second
accept in the next cycle sees the raised CPPR and no candidate (finding 5).

Stale results. A sweep reads a row a few cycles before it presents a result from it. If a
core accepts a source after the sweep read its row and before the result loads, the result
names a source that is now active, and presenting it would deliver one event twice
(finding 3, and the second review's case 1, where the accept falls in the few cycles in
which one sweep is still in the tree pipeline and the next has already read the row). Each
presenter therefore remembers the source it accepted in the current load interval and the
one it accepted in the interval before. A load gives one candidate and accept clears it, so
a core accepts at most one source an interval. At a load, a result equal to either
remembered source is dropped, an accept in the load cycle included; then the current slot
moves to the previous one. The rule is exact when the pipeline delay D from the P and A
sample to the load, plus the delay d from the accept to the A update, is at most one
sweep: an accept in interval (L[t-1], L[t]] then makes only the results of sweeps t and
t+1 stale, because sweep t+2 samples its first row after the A update. In the RTL D is 5
cycles and d is 1, against a sweep of 64 cycles. A result dropped when it need not be only
delays its source by one sweep, since P stays set.

Retarget. A presenter could hold a source's result from a sweep that read the old target
while a later sweep hands the source to its new core (second review, case 2). Every table
write of an unmasked entry is therefore done in two steps. The update engine first stores
the entry with the mask bit set. It waits for a sweep that starts after that write to load
its results, which replaces every presenter's candidate with something else, waits four
cycles for accepts in flight to reach A, and then stores the entry as written. The write
is answered after the second step, about 140 cycles after it started. A masked write is a
single step.

Withdrawn sources. A deassert or a pending clear during a sweep does not reach a result
already in the trees, so such a source can be presented once. Its accept returns it and
its EOI retires it.

Protocol models
---------------

Two Murphi models check the presentation protocol for two sources and two cores on one
lane. ``make model`` runs them outside CI and fails on an error trace, on a missed cover
and on a run longer than five minutes. ``make model-mutants`` runs each model again with
one rule broken and fails unless every such mutant ends in an error trace.

The message model takes each step as one atomic message: an event assert or deassert, a
pending set or clear by register, a table write and the update engine's second step, the
sweep's sample of one row, a result load, and each core's accept, EOI, reject, CPPR write
and MFRR write. Its sweep has two rows with one source each, so the next sweep can sample
its first row before the previous result loads, as in the pipeline. Source 1 is
edge-triggered in one start state and level-triggered in the other. Each presenter keeps
the RTL's stale-result state (the accepted-current and accepted-previous flags and the
previous source) and drops a result whose source it accepted in the current or the
previous load interval. An accept in the load cycle is modelled as an accept just before
the load. The model flags any message that a state does not expect: a source delivered
while it is in service, an edge event delivered twice, or the EOI of a source that is not
active.

The sweep model runs the pipeline cycle by cycle with the implemented delays (D = 5,
d = 1). It has the P and A sample two cycles after a row is issued, the load five cycles
after the last row is sampled, the same stale-result rule with the accept in the load
cycle, the engine's stall and the two-step retarget with its two loads. The sweep is
shortened to six rows, the shortest at which the rule holds. At five rows a source that
software still serves becomes a candidate again. Source 1 is edge-triggered, and a second
run (``intc_sweep_level``) makes it level-triggered.

Both models check that no source is the candidate of two cores, that no source is a
candidate while software serves it, that no edge event is accepted twice, and that an
undelivered edge event or an asserted level source keeps P. The message model also checks
that A is set exactly while software serves the source, and that a core holds no
candidate after an accept in the same load interval. The latter is why one flag and one
source number are enough for an interval. Among the covers are a dropped stale result, a
drop for an accept in the previous interval, and a retarget under way while the old
target still holds the source.

.. list-table::
   :header-rows: 1

   * - feature
     - message model
     - sweep model
   * - ECC, scrub, BIST and the presenters' flush
     - left out
     - left out
   * - resets
     - the start from reset only, with every entry masked
     - the start after reset with both sources unmasked on core 0
   * - event ports
     - one, applied at once
     - one, with its register stage
   * - lanes and rows
     - one lane, two rows
     - one lane, six rows
   * - priorities
     - two levels, and 0xFF only as the mask bit
     - two levels, and 0xFF only as the mask bit
   * - IPIs, MFRR and CPPR writes
     - MFRR of 1 or 0xFF, and a CPPR write to 0xFF while no handler runs
     - left out, CPPR starts open (0xFF)
   * - pending set and clear by register
     - included
     - left out
   * - table writes that mask a source
     - included, in one step
     - left out, since the first step of every write masks
   * - handlers in service on one core
     - one (nesting changes only CPPR)
     - two
   * - pipeline timing
     - left out
     - implemented delays, with a retarget wait of one cycle (six in the RTL) and a stall
       allowed once in four cycles (once in eight in the RTL)
   * - AXI port, link queue, ``irq`` register and clock gates
     - left out
     - left out

Neither model checks liveness. Rumur's deadlock check only finds states with no enabled
rule, and every state here has one. The safety properties also accept a rule that drops
more results than it must, which would only delay a source. A rule that drops every result
misses the covers, so the run fails, but one that drops a few more results than the RTL
passes both models. The latency bound is therefore measured by the testbench alone.

The figures below are from ``make model FORMAL_THREADS=2`` on commit 03eccca with the
present message model. The message model is the closest to the five-minute limit.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
   * - ``intc_messages``
     - 5,626,008
     - 96,592,940
     - 208
   * - ``intc_sweep``
     - 3,579,194
     - 28,386,869
     - 147
   * - ``intc_sweep_level``
     - 4,292,152
     - 36,198,509
     - 191

In ``make model-mutants FORMAL_THREADS=2`` on the same tree every mutant ends in an error
trace within 38 s. In each of them a source that software still serves becomes a
candidate again.

.. list-table::
   :header-rows: 1

   * - model
     - broken rule
   * - message
     - every result loads, stale or not
   * - message
     - a result is checked only against the previous interval's accept
   * - message
     - only the current interval is remembered
   * - message
     - the engine's second step follows the first with no sweep between
   * - sweep
     - an accept in the load cycle is neither checked against that load nor remembered
   * - sweep
     - an accept in the load cycle is remembered but not checked against that load
   * - sweep
     - only the current interval is remembered
   * - sweep
     - the first step of a retarget stores the entry as written
   * - sweep
     - the second step counts two loads from the first step, not from a sweep start
   * - sweep
     - after the sweep start the second step waits for one load only

Two rules came out of the models and stand in this specification: the accept and the event
reach the source state with the same delay, so an event in the accept's cycle cannot be
lost, and the second step of a retarget waits for the load of the first sweep whose row 0
is read after the first step.

Update engine
-------------

The update engine does one operation at a time: a table read or write for the AXI port, a
scrub, or the initialization of the whole table. It takes the banks by stalling the sweep
for a cycle, at most one cycle in eight, so the sweep keeps at least 7/8 of its rate under
any table traffic. In a stalled cycle the sweep reads nothing and its row counter holds, so
a table write and a sweep read never meet on an entry: the sweep reads the entry after the
write.

Of the banks read in one cycle the sweep reports one error, and the order in which it
searches them turns from sweep to sweep. A fixed order would let an entry whose error
outlasts its rewrite, such as one over a stuck SRAM bit, win every sweep and hide the
errors read with it for good. The sweep counts its sweeps modulo ``LANES`` and starts the
search at that lane, upwards in even sweeps and downwards in odd ones, so every lane is
searched first once in ``LANES`` sweeps, and of two errors each is reported at least once
in three. The interface (AXI4-Lite port) gives the rule and its bounds. A sweep that
finds a correctable error reports the bank and row alone. The engine re-reads that entry,
corrects it and writes it back, and nothing else writes that entry between the read and
the write, because the engine serves one operation at a time. A scrub therefore cannot
write back an older value over a newer table write (second review, case 5).

A report that finds the engine busy waits in a hold. Without one, the scrub of a stuck entry,
which comes at the same point of every sweep, would make the reports of the next few rows
find the engine busy in every sweep. A single hold is not enough once two or more entries
keep their errors, as under a bit stuck in a bank's column: their scrubs fill the engine and
the hold at the same points of every sweep, and the same reports lose in every sweep. So the
scanner numbers its report slots from reset, and every 17th slot is a claim slot whose
correctable report waits in a claim hold of its own, which the engine takes first. A scrub
takes at most 16 cycles, because the engine gets the banks at most once in eight cycles, so
the claim hold is always empty again when the next claim slot comes. A sweep is 64 or 128
slots, neither a multiple of 17, so the claim slots move from sweep to sweep, and since 17 is
prime to ``LANES`` they also meet every search start. Every correctable error is then
rewritten within 17 times ``LANES`` sweeps without table traffic, however many entries keep
their errors. The interface (AXI4-Lite port) gives the rule and its bounds. Any other report
waits in the scrub hold, and one that finds its holds full is dropped, since a later sweep
finds the error again. The engine counts as busy while a scrub is held, so a BIST waits for
it.

After ``rst_n`` and after a BIST the engine writes the reset value into every row of every
bank at once, 64 cycles with the sweep stopped, and clears T.

Latency
-------

The worst event-to-interrupt latency belongs to an event for a source in row 0 that sets P
one cycle after the sweep sampled row 0. It waits 64 cycles for the row to come round and
63 more for that sweep to end.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - event port register and P set
     - 2
   * - missed row to the end of the next sweep
     - 127
   * - broadcast, three tree stages, accumulator
     - 5
   * - presenter candidate and ``irq`` register
     - 2
   * - spare
     - 4
   * - limit
     - 140

At ``LANES`` = 12 the missed row costs 255 cycles, so the bound is 268. The bound holds
without table traffic. A scrub takes the banks for two cycles, its read and its rewrite. An
entry with a stuck bit stays correctable after every rewrite, so it is scrubbed in every
sweep that reports it. That adds up to four cycles to the window, as many as the spare
above. A bit stuck in a whole bank keeps the engine busy, so that the sweep runs at 7/8 of
its rate and the bound becomes about 154 cycles, or about 301 at ``LANES`` = 12. Each engine stall inside the window adds a
cycle, at most one in eight, so the limit is measured with the table idle (finding 10). It
also assumes that the same core has not accepted the source in the last two load intervals.
Otherwise the stale-result rule can drop the first result once, and the event is presented
one sweep later, at up to about 200 cycles. The testbench measures the worst case over
every row phase with fresh sources (``latency_max_cycles``).

Configuration
-------------

``cfg_clk`` is ``clk`` divided by two at the source, with rising edges together, so the
AXI side and the core side are timed as one and nothing between them is synchronized. The
AXI slave runs on ``cfg_clk`` and serves one access at a time. A toggle handshake in the
bridge carries each access to the register block on ``clk`` and the response back, so the
core side sees each access exactly once whatever the phase of the two clocks.

Resets
------

Each clock has its own reset port. ``rst_n`` and ``cfg_rst_n`` pass two plain flops in
their own domain (``intc_reset_sync``), then ``rst_n`` two more and ``cfg_rst_n`` one more
(see below), so both their assertion and their release are synchronous, and every flop of
the domain is reset by a timed path from the last flop.
An asynchronous assertion would reach the flops of a domain at different times, and a
request flop could miss the reset while its address and data flops took it (second review,
case 3). The synchronizers have no asynchronous clear, so the clock must run while a reset
is asserted. In scan test (``test_mode`` = 1) the port drives the reset directly. From release
1.4 it also drives the early copies that close the ports (below), so no scan flop reads a
synchronizer flop and the ports open with the logic behind them.

The TAP is built from flops with an asynchronous clear from ``trst_n``, as IEEE 1149.1
requires, so it resets with ``tck`` stopped (finding 7). These flops are not scanned.

No transfer reaches logic that is in reset. Every ready output is a register, so a ready
output that must be low on the edge where a reset takes effect has to be cleared one edge
earlier, from a flop that sees the reset ahead of the domain. The synchronizer gives that
flop as ``rst_n_early``, the domain's reset one cycle ahead. The ready registers of the
event ports and the link sample the core reset's ``rst_n_early`` and fall one ``clk`` edge
before the core reset takes effect. The AXI ready registers sample the configuration reset's
``rst_n_early`` and fall one ``cfg_clk`` edge before it, which is why the configuration reset
passes one flop more than it needs for synchronization. From the reset's own edge on, each
ready register is held by the reset itself. In test mode nothing samples the pin ahead of the
domain, so every ready register falls on the reset's own edge and a transfer taken on that
edge is lost. We accept this exception in test mode alone, because closing earlier would need
the domain's reset to pass a flop again, which is what the bypass removes. :doc:`interface`
gives each port's edges.

The AXI port has a harder case with the core reset, because its ready flops decide on one
``cfg_clk`` edge what the next edge takes, two ``clk`` cycles ahead. The core reset
synchronizer therefore holds the synchronized reset for two more ``clk`` cycles before the
core side takes it, and the bridge closes the AXI port while either of those two flops holds
it (``rst_n_ahead``), then on the core reset and until the table is initialized. No AXI
handshake then completes on a ``cfg_clk`` edge at or after the edge where the core reset
takes effect, whichever ``clk`` cycle of a ``cfg_clk`` period the pin falls in, even for a
reset that the first stage sampled on one edge alone. After a configuration reset the port
also stays closed until the core side has finished the access that it was serving, so that
the late answer to that access cannot be taken for the next one.

These rules came in steps. Release 1.0 closed the AXI port up to one ``cfg_clk`` cycle after
the core reset, and answered an access taken in that cycle with SLVERR. Release 1.1 added the
two hold flops and ``rst_n_ahead``. In release 1.1 the event ports, the link and, for the
configuration reset, the AXI port still dropped ready on the reset's own edge, so a transfer
could complete on the edge where the logic behind it was cleared. Release 1.2 closes them one
edge earlier. A transfer taken on the last edge is still cleared by the reset one cycle
later, or for AXI answered, as :doc:`interface` describes. The behaviour of each reset alone
is tabled in :doc:`interface` (finding 8).

Memory BIST and TAP
-------------------

The BIST is started by the TAP instruction MBIST_START. The TAP raises its start output
for one ``tck`` period from the falling edge in Update-DR, and a two-flop synchronizer
carries it into ``clk``, where its rising edge starts the BIST. The start is a pulse rather
than a toggle, because ``trst_n`` clears the TAP, and a toggle cleared by ``trst_n`` would
look like a start. It is ignored while the core is in reset or a BIST runs, and a start
that arrives in the cycles before the core reset takes effect begins a BIST that the reset
then stops. The register that finds the rising edge has no reset, so a start that rises
during reset is never acted on after release.

The BIST holds the event and AXI ports not ready, stops the sweep and drops every
presenter's candidate for the whole run, so a result still in the tree pipeline when the
BIST starts is dropped as it loads. It then waits until the update engine has been idle
for 16 cycles, because a stopped sweep still delivers results and ECC reports for about ten
cycles, and each of them can start an engine operation. March C- then runs on all 24 banks
at once at the core clock, with solid backgrounds of all zeros and all ones in the 28-bit
words:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each read is compared in the bank's read register two cycles after it is issued, and each
bank has a sticky fail flag. When the March ends, the engine writes every entry back to its
reset value, because March C- leaves every word at zero, a valid codeword for priority 0,
target 0, unmasked (finding 6). The event ports open again as soon as the BIST ends, since
events never touch the table, and the AXI port opens when the initialization has ended. P
and A keep their values. The TAP reads the done, running and fail bits through
MBIST_STATUS. Done and running cross into ``tck`` through synchronizers, and the fail bits
are captured only while done is set, when they are stable. :doc:`integration` gives the
procedure through the TAP and its cycle counts.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - core
     - ``clk``
     - 851 ps
     -
   * - configuration
     - ``cfg_clk``
     - 1,702 ps
     - same source as ``clk``, timed together
   * - test access
     - ``tck``
     - 20 ns
     - asynchronous

.. list-table::
   :header-rows: 1

   * - mode
     - clocks (ps)
     - held
   * - ``func``
     - clk 851, cfg_clk 1,702, tck 20,000
     - test_mode 0, scan_en 0
   * - ``shift``
     - clk and cfg_clk 10,000, tck 20,000
     - test_mode 1, scan_en 1
   * - ``capture``
     - clk 851, cfg_clk 1,702
     - test_mode 1, scan_en 0
   * - ``bist``
     - clk 851, cfg_clk 1,702, tck 20,000
     - BIST selects the bank inputs
   * - ``tap``
     - tck 20,000, clk 851, cfg_clk 1,702
     - TAP access to BIST control and status

Uncertainty is 25 ps for setup and 8 ps for hold on every clock in every mode, and every
path is derated by 5% early and late, the SRAM by 10% since it has only a typical view.

The SRAM clock pins are taken off the clock net while the tree is built and hung on the
register tree afterwards, each bank through its own buffer, so the banks are clocked with
the flops and not from a tree of their own. The ``cfg_clk`` tree is brought up to the
``clk`` tree's insertion by delay buffers at its root, so that the paths between the two
clocks need no hold padding (finding 13). The trees of r12 after the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - SS: mean, spread (ps)
     - FF: mean, spread (ps)
   * - ``clk`` registers
     - 13,883
     - 248.0, 42.2
     - 146.8, 24.5
   * - ``clk`` SRAM clock pins
     - 24
     - 272.9, 12.9
     - 157.7, 7.7
   * - ``cfg_clk`` registers
     - 130
     - 244.0, 1.6
     - 144.2, 1.8
   * - ``tck`` registers
     - 48
     - 103.8, 0.8
     - 55.9, 0.8

``cfg_clk`` thus arrives 4 ps before the mean of ``clk`` at SS and 3 ps before it at FF,
well inside the spread of the ``clk`` tree itself. The smallest hold slack between the two
clocks is 27.0 ps at FF in r12 (``make crossing-slack``, ``func`` mode). The flow reports SS and FF alone.
:doc:`integration` gives the arrivals at the port registers, from which the port budgets
count, at all three corners.

Sizes and margins
-----------------

The statement of work planned about 82,000 placed cells. That was an estimate, and the
first synthesis corrected it (r01): 83,839 cells at ``LANES`` = 24 and 67,703 at 12,
without the 24 macros. Twelve lanes remove 19% of the cells, not the third that was
expected, because the source state and the 32 presenters do not shrink with the lane
count. At 12 lanes a sweep takes 128 cycles, and the worst latency would be about 265
cycles against the limit of 140, so ``LANES`` is 24. The RTL frozen at 540fe1b synthesizes
to 84,435 cells (r06).

The flow then adds what placement, test and timing need. In r12, release 1.0's layout, that
is the port buffers, 912 buffers in the ``scan_en`` tree, 2,226 hold buffers, one lockup
latch, the clock trees and timing repair, which give 86,507 placed cells and 89,607 after
routing. r14, the layout of release 2.1, has 88,888 placed cells after routing and 89,665
with the spare cells. So the block is about 90,000 cells at 24 lanes. No function was cut to reach the
plan's figure, and no cell was added beyond what the flow inserts.

.. list-table::
   :header-rows: 1
   :widths: 28 24 30 18

   * - item
     - target
     - as built
     - run
   * - synthesized cells
     - about 82,000 planned
     - 84,435 (r06, RTL freeze); 83,747 for release 2.1
     - r06, s12
   * - cells after routing
     - about 90,000
     - 88,888, and 89,665 with the spare cells
     - r14
   * - flops
     -
     - 14,028 scanned, of which 4,608 hold P, A and T, and 48 registers on ``tck``
     - r14 (own scan shift)
   * - SRAM macros
     - 24
     - 24 of 14.63 x 6.00 um, 2,107 um2
     -
   * - utilization at the start, routed
     - 66% at the start
     - 65.37%, 74.2%
     - s12 (own utilization check)
   * - SLVT share
     - at most 28% of cells
     - 6.6%
     - s12 (own Vt check)
   * - worst setup slack at SS, hold slack at FF
     - 0 or more in every mode
     - +20.7 ps, +9.4 ps
     - s12 on r14 (the flow: +13.1 ps, +9.5 ps)
   * - latency, event to interrupt
     - at most 140 cycles, table idle
     - 136 cycles
     - s12, bench
   * - event throughput
     - 2 events a cycle
     - 2,000 in 1,000 cycles
     - s12, bench
   * - static drop at 0.5 mW an SRAM
     - 3% at 1.25 times the heaviest workload, so 2.4% at its power
     - 1.19% VDD, 1.22% VSS at 1.25 times
     - s12 on r14, ``make check-drop``
   * - static drop at 3.29 mW an SRAM
     - as above
     - 4.72% VDD, 5.14% VSS
     - s12 on r14, sign-off ``ir`` (open, see ``signoff/pending``)

The measured latency of 136 cycles is the sum of the latency table without its spare, so the
four spare cycles are still free. The utilization grows from 65.37% to 74.2% with the cells
that the flow adds, the tap cells and the spare cells (r14).

Floorplan
---------

The outline follows from the synthesized netlist. Its 84,435 cells take 11,106 um2 and the
24 banks 2,107 um2, 13,213 um2 in all, which at 66% needs 20,020 um2 of core. The core is
174.42 x 115.56 um (428 rows of 0.27 um), 20,156 um2 or 65.55%, and a margin of 1.08 um on
every side gives the die of 176.58 x 117.72 um, exactly 3:2 (r06, the same in r12). From
release 2.1 the floorplan holds those 428 rows whatever the netlist's area, so the outline,
banks and pins stay where the chip placed them, and it fails if they fall short of the
utilization (r14, 65.37% at the start).

.. image:: ../runs/pictures/r12-final.png
   :width: 480

The r12 layout above shows the data flow from west to east. The banks stand in two columns
of twelve at x = 1.08 and 31.91 um, mirrored so that their pins face east, at a pitch of
8.64 um from y = 8.64 um, which leaves 2.64 um between banks. Each column's read registers
and ECC sit against its pin edge, and the bank region ends at x = 46.54 um. The source state
flops and candidate registers sit east of the bank region. The 32 trees stand in four rows
of eight across the middle, each row with its own copy of the candidate bus running east to
west on M4 and M6, the only layers besides M2 that run in that direction (finding 9). The
presenters and the link stand in a strip 20 um wide along the east edge, each presenter near
its ``irq`` pin.

Each bank input needs about 50 ps of hold, about five buffers (finding 12), so there is no
hard keep-out at a bank's pin edge. The floorplan keeps one row in two free at every pin
edge and in every gap between banks instead. Hold buffers can then stand at the pins, and
the placer cannot pack the gaps (r06). Rows stop one site clear of each bank's sides,
because the bank's width is no whole number of sites. The banks are placed on a 2.16 um grid
common to the rows and the M4 tracks, so every bank pin lies on a track.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - AXI4-Lite, event ports, ``cfg_clk``, ``cfg_rst_n``
   * - east
     - ``irq``, presenter link
   * - south
     - TAP, scan, ``scan_en``, ``test_mode``
   * - north, centre
     - ``clk``, ``rst_n``

Spare cells
-----------

The layout carries spare gates, so that a small fix can be made in metal alone. They are
planned here and placed by the flow's spare stage on the routed and filled layout
(``flow/spares.tcl``, plan ``flow/settings/spares.tcl``), which puts them on free sites and
moves no other cell.

Every spare is RVT. A cluster holds the gates from which the fixes seen so far could have
been built. Releases 1.1 and 1.2 gated a register's old input with an AND of a new term,
through inverters at the scan flops' inverted outputs, with a buffer where a term fans out,
and every reset synchronizer's bypass is an AO22. A cluster therefore holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - for
   * - ``INVx1``
     - 3
     - polarity, mostly at the scan flops' QN outputs
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - general logic
   * - ``AND2x2``, ``OR2x2``
     - 2, 1
     - gating a register's old input with a new term
   * - ``AO22x1``, ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - multiplexers, such as a test-mode bypass
   * - ``XOR2xp5``
     - 1
     - parity and compare
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
     - fan-out and long wires
   * - ``HB2xp67``
     - 1
     - hold delay
   * - ``DFFHQNx1``
     - 1
     - a register
   * - ``TIELOx1``
     - 2
     - ties for the cluster's inputs

That is 19 spares and 2 tie cells, 21 cells a cluster.

The clusters are spaced so that every standard cell lies within 20 um of one, so a fix
that uses a spare adds at most about 20 um of wire to each net it touches. Six columns of five cover the standard-cell area:
one in the channel between the bank columns (x = 23.8 um, its middle) and five east of the
banks, 27.5 um apart from x = 55 um to x = 165 um. The last one stands in the presenters'
strip, 10.5 um from the east edge. The rows are 23.11 um apart, the core's height over five,
from y = 12.64 um. The farthest point of a grid cell is then at most
sqrt(13.75^2 + 11.56^2) = 18.0 um from a cluster, and 19.4 um between the channel column
and the first column east of the banks. The rows in the gaps of the west bank column get
five clusters of their own at x = 8.4 um, below, above and in three gaps of the column, which
also serve the AXI slave and the event ports on the west edge. Two more stand beside the
core reset's synchronizer and beside the TAP and the BIST controller. The configuration
reset's synchronizer lies at the west bank column, and one of the five west clusters stands
beside it. The clusters at the two synchronizers are planned at the cell that drives each
reset, so they follow the placement. The 37 clusters hold 703 spares and 74 tie cells, 777
cells, 0.87% of the block's 89,665 placed cells in r14.

The spare stage runs on the routed and filled layout and writes the final database. It
takes for each cluster the free sites nearest its planned point, found by a query of the
rows, the placed cells and the placement blockages, with fill counted as free. The cells
of a cluster must lie within 10 um of its centre, half the reach. Each spare's inputs go
to one of the cluster's two tie cells in turn and its outputs stay open. Spares and ties
are fixed in place and marked dont_touch, and they are on no scan chain and no clock tree.
Every other cell is locked during the stage, fill is taken out only under a new cell and
made again beside it, and only the 74 tie nets are routed, where the router may move a
neighbouring wire beside each of the 1,369 spare inputs. The stage fails when a standard
cell lies more than 20 um from every cluster's centre.

The table of clusters with their planned and placed centres and cells by function is written
by the stage (``make final``, ``spares.txt``) and kept with the run record of each layout.

Power grid
----------

Signals use M1 to M7 and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and
M6 straps every 5.4 um, M7 straps every 10.8 um, and M8 and M9 straps of 1.5 um in VDD and
VSS pairs every 5 um over the whole core. A macro grid of M5 straps every 2.4 um crosses
each bank's M4 supply pins, and the rails' via stacks up to M5 stand on the M3 and M4
tracks. Supply comes from the chip's 50 um bump array. Twelve sites fall on the block, four
across and three up, VDD on the first at (13.29, 8.86) um from the lower left corner and
VDD and VSS in a checkerboard from there, each a 16 um pad over three pairs of straps. The
drop analysis feeds each strap under a pad at seven points 2 um apart (r12, see the run
record of r09 to r12 for the three grid attempts that led here).

Static drop scales with current, so the limit of 3% at 1.25 times the heaviest workload's
power is 2.4% at that power, 16.8 mV of the 0.70 V TT supply, and that is the sign-off
limit. The heaviest workload is both event ports saturated, full scanning and back-to-back
accepts. The specification counts each SRAM at 0.5 mW, an estimate. The kit's Liberty
charges 1.345 pJ on each clock edge and a little on each other pin, and since the sweep
clocks every bank in every cycle that is 3.29 mW an SRAM at 1.175 GHz, which is what
sign-off counts. In s03 on r12 the workload drew 98.2 mW at that count, 79.0 mW of it
in the SRAMs of the west third, and at 0.5 mW an SRAM it is 31.2 mW, computed
from the same run's power per instance. The level above this
block adds its own drop, so the 3% is the block's share of the whole, and the chip's
budget must count it. :doc:`integration` gives the measured drops with their feed points.

Test
----

Full scan covers the core and configuration flops in 24 chains, balanced within 10 flops
and stitched in placement order after global placement. In r12 the chains hold 14,009 scan
flops, 583 or 584 a chain. The scan flops have an inverting output, so each flop holds the
complement of the one before it. A lockup latch (DLLx1) stands wherever a chain passes
between ``clk`` and ``cfg_clk``. Each chain keeps the flops of one clock together in
placement order, so that a chain crosses between the clocks at most once: all 128
``cfg_clk`` flops stand at the tail of chain 0, which crosses once and holds the one
lockup latch of the block (r12; r08's stitch by location alone crossed 88 times).

The reset synchronizers and the TAP are left out of the chains, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test enable, and with
``test_mode`` at 1 the functional resets and their early copies come straight from their
pins, so no scan flop depends on a synchronizer flop (release 1.4). The ``cfg_clk``
tree is balanced to the insertion of the ``clk`` tree, so the crossings between them need
no hold padding (finding 13). The scan shift through every chain and the BIST through the
TAP are simulated on the final netlist by the project's own checks, run on r12 in s03.
