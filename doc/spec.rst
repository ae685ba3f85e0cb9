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
order of their bit positions, then the two first columns of weight five. The check bits
are stored in bits 27:22. The decoder's syndrome is the recomputed check bits XOR the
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

Two Murphi models check the protocol (``make model``, outside CI, each run under five
minutes). The message model treats events, deasserts, accept, EOI, reject, IPI, table
writes, pending writes and sweep loads as atomic messages for two sources and two cores,
and flags any message that a state does not expect. The sweep model runs the pipeline
cycle by cycle with the implemented delays (D = 5, d = 1), the stale-result rule of the
presenter, the engine's stall and the two-step retarget, over a sweep shortened to six
rows, the shortest at which the rule holds; at five rows it finds a double delivery. Both
check that no source is the candidate of two cores, that no active source is presented,
that no edge event is accepted twice and that no event is lost, and each known fault
(one remembered slot, an uncounted accept in the load cycle, a one-step retarget) gives a
counterexample.

The models leave out ECC, scrub, BIST, resets, the second event port, and more than one
lane. The message model keeps an earlier, tag-based form of the stale-result rule, so the
sweep model is the one that matches the RTL. Liveness is argued from the safety
properties, because a liveness search did not finish. Two rules came out of the models
and stand in this specification: the accept and the event reach the source state with the
same delay, so an event in the accept's cycle cannot be lost, and the second step of a
retarget waits for the load of the first sweep whose row 0 is read after the first step.

Update engine
-------------

The update engine does one operation at a time: a table read or write for the AXI port, a
scrub, or the initialization of the whole table. It takes the banks by stalling the sweep
for a cycle, at most one cycle in eight, so the sweep keeps at least 7/8 of its rate under
any table traffic. In a stalled cycle the sweep reads nothing and its row counter holds, so
a table write and a sweep read never meet on an entry: the sweep reads the entry after the
write.

A sweep that finds a correctable error reports the bank and row alone. The engine re-reads
that entry, corrects it and writes it back, and nothing else writes that entry between the
read and the write, because the engine serves one operation at a time. A scrub therefore
cannot write back an older value over a newer table write (second review, case 5). A
report that finds the engine busy is dropped, and the next sweep finds the error again.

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

The bound holds without table traffic. Each engine stall inside the window adds a cycle,
at most one in eight, so the limit is measured with the table idle (finding 10). It also
assumes that the same core has not accepted the source in the last two load intervals.
Otherwise the stale-result rule can drop the first result once, and the event is
presented one sweep later, at up to about 200 cycles. The testbench measures the worst
case over every row phase with fresh sources (``latency_max_cycles``).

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
their own domain (``intc_reset_sync``), so both their assertion and their release are
synchronous, and every flop of the domain is reset by a timed path from the second flop.
An asynchronous assertion would reach the flops of a domain at different times, and a
request flop could miss the reset while its address and data flops took it (second review,
case 3). The synchronizers have no asynchronous clear, so the clock must run while a reset
is asserted. In scan test (``test_mode`` = 1) the port drives the reset directly.

The TAP is built from flops with an asynchronous clear from ``trst_n``, as IEEE 1149.1
requires, so it resets with ``tck`` stopped (finding 7). These flops are not scanned.

No port takes a transfer while the logic behind it is in reset. The behaviour of each reset
alone is tabled in :doc:`interface` (finding 8).

Memory BIST and TAP
-------------------

The BIST is started by the TAP instruction MBIST_START. The start crosses into ``clk`` as a
toggle through a two-flop synchronizer and is ignored while the core is in reset or a BIST
runs. The BIST holds the event and AXI ports not ready, waits for the update engine to
finish, stops the sweep, drops every presenter's candidate and runs March C- on all 24
banks at once at the core clock. The presenters drop their candidates for the whole run, so
a result still in the tree pipeline when the BIST starts is dropped as it loads:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with solid backgrounds of all zeros and all ones in the 28-bit words. Each bank has a
sticky fail flag. When the March ends, the engine writes every entry back to its reset
value before the ports open, because March C- leaves every word at zero, a valid codeword
for priority 0, target 0, unmasked (finding 6). P and A keep their values. The TAP reads
the done, running and fail bits through MBIST_STATUS; done and running cross into ``tck``
through synchronizers, and the fail bits are read only while done is set, when they are
stable.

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

Sizes
-----

The first synthesis sets ``LANES`` and the outline. The figures below are the plan's and
are replaced by measured ones in the README, each with the run that gave it.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - placed cells
     - about 82,000 at ``LANES`` = 24, with about 4,000 hold buffers at the bank inputs
   * - flops
     - about 15,000, of which 4,608 hold P, A and T
   * - SRAM macros
     - 24 of 14.63 x 6.00 um, 2,107 um2
   * - latency
     - at most 140 cycles, event to interrupt, without table traffic
   * - event throughput
     - 2 events a cycle, both ports, without back-pressure
   * - SLVT share
     - at most 28% of cells
   * - static drop
     - 3% at 1.25 times the heaviest workload, so 2.4% at its power

Floorplan
---------

Data flows from west to east. The outline is a 3:2 rectangle, wider than tall, sized for
66% starting utilization of cells and macros. The banks stand in two columns of twelve at
the west, mirrored so that their pins face east, with each column's read registers and ECC
against its pin edge. The source state flops and candidate registers sit east of the bank
region. The 32 trees stand in four rows of eight across the middle, each row with its own
copy of the candidate bus running east to west on M4 and M6, the only layers besides M2
that run in that direction (finding 9). The presenters and the link stand in a strip along
the east edge, each presenter near its ``irq`` pin. Macros carry halos for hold buffers
but no hard keep-out at the pin edge, because each of the 36 inputs of a bank needs about
50 ps of hold, about five buffers (finding 12).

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

Power grid
----------

Signals use M1 to M7 and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and
M6 straps, M7 straps, and wide M8 and M9 straps in pairs of VDD and VSS. Three pairs run
under each row and column of bumps, and five more fill each 50 um gap between them. A
macro grid of M5 straps reaches each bank's M4 supply pins. Supply comes from bumps on a
50 um pitch over the block, VDD and VSS in a checkerboard starting with VDD at (25, 25) um
from the lower left corner, each a 16 um pad on the M9 straps.

Static drop scales with current, so the limit of 3% at 1.25 times the heaviest workload's
power is 2.4% at that power, which is the sign-off limit. The heaviest workload is both
event ports saturated, full scanning and back-to-back accepts, with each SRAM at 0.5 mW.
The level above this block adds its own drop, so the 2.4% is the block's share of the
whole; the chip's budget must count it.

Test
----

Full scan covers the core and configuration flops in 24 chains, balanced within 10 flops
and stitched in placement order after global placement, with a lockup latch wherever a
chain passes between ``clk`` and ``cfg_clk``. The reset synchronizers and the TAP are left
out of the chains, and no chain ends on a synchronizer's first stage. The ``cfg_clk`` tree
is balanced to the insertion delay of the ``clk`` tree, so the crossings between them need
no hold padding (finding 13). Clock gates take ``scan_en`` on their test enable.
