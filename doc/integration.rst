Integration notes
=================

Adapazari-INTC is the interrupt controller of one 32-core quadrant, and the die carries
four instances of it, one for each quadrant. Each instance is the hardened block
``adapazari_intc``, a 176.58 x 117.72 um rectangle in ASAP7 with about 90,000 cells and 24
SRAM macros, clocked at 1.175 GHz. Its west edge faces the I/O fabric and its east edge
faces the quadrant's mesh stop. The ports, handshakes and registers are specified in
:doc:`interface`, and :doc:`spec` explains how the block works.

Release 2.1 is the layout r14, built from RTL that holds every change of releases 1.1 to
1.4, the two mends of the ECC report of release 2.0 and the report order and scrub hold of
release 2.1, with 777 spare cells placed by the flow. Its outline, banks, pins and bumps
are release 2.0's. Releases 1.1 to 1.4 were ECOs on release 1.0's layout r12, and
:doc:`release_history` gives what each release changed and the run that judged it. Release
2.1 was judged by s12, one whole sign-off from a clean checkout. It ended SIGNOFF OPEN,
with the static drop at sign-off's SRAM count failing on both rails, which the pending list
holds open because the command counts each SRAM at 3.29 mW where the specification counts
0.5 mW. The block is therefore not signed off by the command, and the project's own drop
analysis stands in at the specification's count. Every figure here names the run that made
it.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into
``build/adapazari_intc/handoff``, with a manifest that lists every file with its checksum
and the commit it was built from. Release 2.1 is a new layout, so its GDS, netlists, SPEF,
timing models, abstract and port timing tables all differ from release 2.0's, and its scan
chain order is new. Its outline and pin positions are release 2.0's. The hand-offs of
releases 1.0 to 1.4 are built at commit be4fdd9 and that of release 2.0 at commit 572617a
(``make handoff`` there). The hand-off's sign-off record is s12's.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - The block's layout. The 24 SRAMs are empty cells, because the kit ships no layout
       for ``fakeram7_64x28``. The chip's GDS must take them from the memory's own layout.
   * - LEF abstract
     - Outline, signal pins, the VDD and VSS pins on M9 at the bump straps, and
       obstructions on every layer that the block uses.
   * - Liberty
     - Timing models of the routed block at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), one corner to a file, each written in a timing session of its own.
       The arcs are nominal: the top applies the block's OCV derates to them (below).
   * - netlist
     - The final netlist, once without and once with supply connections.
   * - SPEF
     - Parasitics of the routed layout.
   * - SDC
     - One file for each mode (``func``, ``shift``, ``capture``, ``bist``, ``tap``), with
       the clocks at the block's pins, the port budgets at its boundary and every
       exception with its reason.
   * - scan chain order
     - The 24 chains, element by element from ``scan_in`` to ``scan_out``, with each
       lockup latch and the clock of each element.
   * - TAP instruction map
     - The instructions, codes and data registers tabled under Test below.
   * - sign-off record
     - The sign-off report, its figures and the items still pending.

Each corner's model is written in a timing session that holds that corner alone, since a
session with several corners gives the fast model the slow corner's clock-to-output delays,
which would hide hold misses at the top. ``make handoff`` checks that every clock-to-output
arc falls from SS through TT to FF (s12: 252 arcs, FF at a median 0.77 of TT and TT at 0.71
of SS, the largest 485.0, 355.3 and 281.4 ps) and fails otherwise.

The model writer builds each arc from the cells' delays without the OCV derates, so the
models are nominal, and each mode's SDC in the hand-off sets the block's derates (0.95
early and 1.05 late on cells and nets) for the top to apply to them. The SRAMs' own
derate of 10% cannot reach inside the model, and arcs through them take the 5%. Release
1.0's notes said that the models carried the derates and that none should be applied
again; that was wrong, and a top that followed them timed the block's ports about 5%
optimistic both ways (up to 16.3 ps in hold at FF).

The models and the abstract were read back as the one macro of a small top, one corner a
session, and its port timing compared with the routed block's own timing at the same ports
and the same corner (release 2.1's hand-off after s12, ``timing/port_timing_ss.txt`` and
``timing/port_timing_ff.txt``, model minus block, positive where the model is optimistic):

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - corner
     - check
     - most optimistic
     - most pessimistic
   * - SS
     - setup
     - +4.5 ps, ``link_req_data[8]``
     - -31.8 ps, ``axi_rdata[26]``
   * - SS
     - hold
     - +12.5 ps, ``tdi``
     - -31.8 ps, ``axi_rdata[11]``
   * - FF
     - setup
     - +1.8 ps, ``scan_in[22]``
     - -18.0 ps, ``axi_awready``
   * - FF
     - hold
     - +5.1 ps, ``scan_out[0]``
     - -17.9 ps, ``axi_awready``

Setup binds at SS and hold at FF. Keep 5.4 ps of hold margin at the block's outputs at FF,
and 4.5 ps of setup margin at SS, when timing the chip with the models (release 1.0 needed
5.4 and 4.5 ps in s06). Flat timing of a block inside its top can read hold a few ps worse
than the block alone, so more margin is better. The three reset inputs are bound by ``set_max_delay`` alone, which
the model turns into a setup arc against the clock, and only the block's own figure holds
for them.

Placement on the die
--------------------

The outline is 176.58 x 117.72 um (20,787 um2), a 3:2 rectangle, and the core rows are
inset 1.08 um from every side. Pins are 0.5 um long on the outline, and none is closer
than 3.08 um to a corner. The pin positions below are those of r14, the layout of release 2.1,
and the same as in r08, r12 and r13. The floorplan script places the pins clear of the M5 to M7 power straps,
and they move only if those straps do.

.. list-table::
   :header-rows: 1
   :widths: 10 48 12 30

   * - edge
     - ports
     - layers
     - position along the edge (um)
   * - west
     - ``ev0_*``
     - M4, M6
     - y 3.15 to 5.82
   * - west
     - AXI4-Lite write channels, then ``cfg_clk`` (y 59.54) and ``cfg_rst_n`` (y 59.73),
       then the read channels
     - M4, M6
     - y 6.03 to 111.71
   * - west
     - ``ev1_*``
     - M4, M6
     - y 111.90 to 114.58
   * - east
     - ``irq[31:0]``, in order from ``irq[0]`` at the south
     - M4, M6
     - y 4.82 to 112.91
   * - east
     - presenter link, requests below responses
     - M4, M6
     - y 25.81 to 91.92
   * - south
     - ``scan_in[i]`` beside ``scan_out[i]``, chain 0 at the west
     - M5, M7
     - x 6.22 to 170.36
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - M5, M7
     - x 56.03 to 69.56
   * - south
     - ``scan_en``, ``test_mode``
     - M5
     - x 87.28, 89.29
   * - north
     - ``clk``, ``rst_n``
     - M5
     - x 87.28, 89.29

The block routes its signals on M1 to M7, and its power grid takes M8 and M9 over the whole
outline. That leaves no layer above the block for chip wiring. Chip signals route around the
block and reach each pin at the edge on the pin's own layer. Nothing of the chip may be
placed inside the outline.

Supply comes from the chip's 50 um bump array, VDD and VSS in a checkerboard, each bump a
16 um pad on the block's M9 straps. The block must sit on the array so that twelve sites
fall on it, four across and three up, with the first site at (13.29, 8.86) um from the
block's lower left corner and VDD on that site. Six sites then carry each net, and one bump
column lies over the west bank column. For a VDD site of the array at (X, Y), the block's
origin is at (X - 13.29, Y - 8.86).

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 13.29
     - x 63.29
     - x 113.29
     - x 163.29
   * - 108.86
     - VDD
     - VSS
     - VDD
     - VSS
   * - 58.86
     - VSS
     - VDD
     - VSS
     - VDD
   * - 8.86
     - VDD
     - VSS
     - VDD
     - VSS

The r12 layout is built for this array, and the drop figures under Power below are those of
r12 on it.

The four instances take 83,148 um2 of the die, and each must meet the bump rule on its own.
Two instances in the same orientation whose origins lie (50a, 50b) um apart need a + b
even, so that both have VDD on their first site. For example, two instances side by side
200 um apart fit the array, while two stacked 150 um apart do not. The twelve sites are
symmetric about both centre lines of the block. Mirroring an instance about the horizontal
axis (MX) therefore keeps its pattern of VDD and VSS sites, because it has an odd number of
rows. Mirroring about the vertical axis (MY), or turning it by 180 degrees, swaps VDD and
VSS on every site. Such an instance needs VSS under its first site. Either kind of
mirroring also moves the pin edges (for example MY puts the I/O fabric ports on the east).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - clock
     - pin
     - period
     - source
   * - ``clk``
     - north, M5, x 87.28
     - 851 ps
     - chip clock, 1.175 GHz
   * - ``cfg_clk``
     - west, M6, y 59.54
     - 1,702 ps
     - ``clk`` divided by two at the same source
   * - ``tck``
     - south, M5, x 56.03
     - 20 ns at least
     - tester, asynchronous to both

``clk`` and ``cfg_clk`` must come from one source, and at the block's pins every rising
edge of ``cfg_clk`` must coincide with a rising edge of ``clk``. The block times the two
as one domain with no synchronizer between them, so any phase error between the two pins
comes straight out of the margins of the paths that cross. In r12 the smallest hold
slack in ``func`` mode at FF is 27.0 ps on a path from ``clk`` to ``cfg_clk`` and 36.9 ps
from ``cfg_clk`` to ``clk``, after the 8 ps hold uncertainty (``make crossing-slack`` on
the build of s03). So ``cfg_clk`` may reach its pin at most about 27 ps after ``clk`` and
36 ps before it, less the chip's own uncertainty. Setup across the pair has more room
(191.3 ps at SS). The other modes were not measured this way on r12. In scan shift the
two clocks run at 100 MHz with their rising edges together.

The port budgets of :doc:`interface` count from the mean clock arrival at the block's port
registers. The chip's flops that talk to a port should therefore be clocked at that arrival:
the chip's clock must reach the block's pin earlier than those flops by the insertion in the
views column below, midway between early and late (for ``clk`` in r12, 233.6 ps at SS,
173.5 ps at TT and 139.8 ps at FF). The Liberty views are written in the same runs and
count their clock insertion from the pin in the same way.

.. list-table:: Clock arrival at the port registers from the clock pin (ps)
   :header-rows: 1
   :widths: 11 8 10 17 17 17 20

   * - clock
     - corner
     - registers
     - r12 clock tree: mean, spread
     - r12 routed: mean, spread
     - r12 views: early, late
     - s03 on r12: mean, largest offset
   * - ``clk``
     - SS
     - 223
     - 241.6, 36.3
     - 240.3, 37.1
     - 213.3, 254.0
     - 247.1, 18.6
   * - ``clk``
     - TT
     - 223
     - not measured
     - not measured
     - 161.0, 186.1
     - 182.7, 13.9
   * - ``clk``
     - FF
     - 223
     - 143.9, 21.7
     - 142.8, 22.4
     - 128.7, 150.9
     - 146.4, 12.0
   * - ``cfg_clk``
     - SS
     - 90
     - 244.1, 1.3
     - 242.2, 1.7
     - 221.8, 251.7
     - 241.3, 1.2
   * - ``cfg_clk``
     - TT
     - 90
     - not measured
     - not measured
     - 164.9, 187.3
     - 179.3, 1.1
   * - ``cfg_clk``
     - FF
     - 90
     - 144.2, 1.6
     - 143.1, 1.8
     - 131.8, 149.4
     - 142.9, 1.1
   * - ``tck``
     - SS
     - 8
     - 103.7, 0.8
     - 93.2, 0.8
     - 48.1, 56.4
     - 97.0, 1.9
   * - ``tck``
     - TT
     - 8
     - not measured
     - not measured
     - 37.9, 44.4
     - 68.4, 1.9
   * - ``tck``
     - FF
     - 8
     - 55.8, 0.7
     - 51.0, 0.8
     - 32.3, 37.8
     - 52.7, 1.7

The clock tree column is the flow's report after clock tree synthesis, with parasitics
estimated from placement, and the routed column is its report on the routed layout with
extracted parasitics. Both give the mean and spread over the port registers, the spread
being the latest arrival less the earliest, and both count from a BUFx2 that drives the
clock pin, as the block's constraints assume. The flow reports SS and FF alone. The views
column comes from the runs that write the Liberty views, one corner at a time, on the routed
layout with extracted parasitics. It gives the early and late arrival of the rising edge,
with the 5% OCV derate, at the register that the port budgets count from, and there the edge
starts at the pin with no driver in front of it. Most of the gap between the routed and
views columns is that driver's delay. It is largest for ``tck`` (about 41 ps at SS), whose
pin reaches the first buffer of its tree through some 50 um of wire.

The largest offset is the port skew that sign-off measures, the farthest any port register
lies from the mean, and its limit is 5% of the period (42.6 ps for ``clk``, 85.1 ps for
``cfg_clk``). Inside the block, the ``clk`` tree reaches all 13,883 registers at 248.0 ps
mean at SS and 146.8 ps at FF, with a spread of 42.2 and 24.5 ps, and the SRAM clock pins
at 272.9 and 157.7 ps (r12 clock tree).

``tck`` is asynchronous. The block carries the BIST start into ``clk`` and the BIST status
into ``tck`` through its own synchronizers. The tester drives ``tms`` and ``tdi`` from the
falling edge of ``tck`` and samples ``tdo`` on the rising edge, and ``tdo`` changes on the
falling edge. The block allows 5 ns of each 10 ns half period outside it.

Resets
------

Each clock has its own active-low reset, and each can be asserted alone. This section gives
the reset behaviour of release 2.0, which is that of release 1.4. The changes of each
release are listed at the end of the section.

.. list-table::
   :header-rows: 1
   :widths: 12 18 28 42

   * - reset
     - pin
     - path into the block
     - closed while the logic behind it is in reset
   * - ``rst_n``
     - north, M5, x 89.29
     - two flops on ``clk``, for assertion and release, then two more ahead of the core
       side; straight through when ``test_mode`` is 1, with the copies that close the ports
     - event ports and presenter link request not ready from one ``clk`` edge before the
       reset takes effect; AXI port not ready from the last ``cfg_clk`` edge before it
       until the table initialization after release has ended
   * - ``cfg_rst_n``
     - west, M6, y 59.73
     - two flops on ``cfg_clk``, for assertion and release, then one more; straight through
       when ``test_mode`` is 1, with the copies that close the ports
     - AXI port not ready from one ``cfg_clk`` edge before the reset takes effect until the
       core side is idle after release
   * - ``trst_n``
     - south, M5, x 69.56
     - asynchronous clear of every TAP flop
     - TAP held in Test-Logic-Reset, ``tdo`` low

``rst_n`` alone clears the whole core side: the pending, active and trigger bits of every
source, the presenters, the sweep, the link with its queued responses, the error registers,
a running BIST and the BIST status. After release the table is initialized to its reset
values in 64 cycles. ``cfg_rst_n`` alone clears the AXI slave and the configuration side of
the bridge, and nothing on the core side. ``trst_n`` alone resets the TAP to IDCODE, and a
BIST that is running goes on.

Because both edges pass the synchronizers, ``clk`` and ``cfg_clk`` must run while their
resets are asserted. Hold ``rst_n`` low for at least two ``clk`` cycles and ``cfg_rst_n``
for at least two ``cfg_clk`` cycles, so that each is sampled cleanly at least once.
``rst_n`` takes effect on the ``clk`` edge four to five ``clk`` cycles after its pin falls,
and ``cfg_rst_n`` on the ``cfg_clk`` edge three to four ``cfg_clk`` cycles after its pin
falls. Each release takes as long. No event, link request or AXI access is taken on the edge
where the reset behind the port takes effect, or later until the port opens again.
:doc:`interface` (Clocks and resets) gives the last handshake edge of each port at either
phase of ``rst_n`` against ``cfg_clk``, and the first edge after release. For a top this
means:

* An event or a link request taken between the fall of the ``rst_n`` pin and the port's last
  edge is dropped by the reset, the link request with its response. A link response that is
  already presented can still be taken on the reset's edge.
* An AXI access taken before the core reset takes effect is always answered: with its own
  answer if that reached the configuration side by the reset's edge, and with SLVERR
  otherwise. A response already presented stays until it is taken.
* An AXI access whose address is taken on one of the last two ``cfg_clk`` edges before
  ``cfg_rst_n`` takes effect has no effect and gets no response. An earlier access is
  finished on the core side and its response dropped, unless the master took it by the
  reset's edge. A response presented on the bus is withdrawn on that edge.
* The slave takes write data before the write address, and ``cfg_rst_n`` clears data that
  it holds. The AXI master must therefore be reset with ``cfg_rst_n``, or a write whose data
  was taken would leave it waiting for ever with the address. A write whose data was taken
  before the port closed for ``rst_n`` has its address taken after the port opens again,
  and takes effect on the initialized table.

After ``rst_n`` the event ports and the link can take a transfer from the ``clk`` edge
after the one on which the core side leaves reset, and the AXI port opens once both
functional resets are released, the table initialization has ended and the core side has no
access outstanding. A BIST start from the TAP is ignored while the core
is in reset, a start that arrives in the cycles just before the reset takes effect is
stopped by it, and a start that rises during reset is not acted on after release. The three
resets can be released in any order. The TAP flops power up unknown. Assert ``trst_n`` at
power-on (five ``tck`` cycles with ``tms`` high do the same) and hold it low whenever the TAP
is not in use.

Release 1.1 changed the core reset. In release 1.0 the core reset took effect two to three
``clk`` cycles after its pin, and the AXI port could take one access on the first ``cfg_clk``
edge of a core reset, which it answered with SLVERR. A top that counted on the shorter
latency of ``rst_n`` must allow two more ``clk`` cycles before the event ports and the link
drop ready, and two more before the table initialization ends.

Release 1.2 changes what a top sees at the ports as follows. Its ready outputs keep their
output budgets at SS and FF, within 13.1 ps of release 1.1's slack (run record e02).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.1
     - release 1.2
   * - latency of ``cfg_rst_n``, assertion and release
     - two to three ``cfg_clk`` cycles
     - three to four ``cfg_clk`` cycles
   * - last handshake of ``ev0``, ``ev1`` and the link request under ``rst_n``
     - on the edge where the core reset takes effect, and that transfer is lost
     - one ``clk`` edge earlier
   * - last handshake of AXI ``aw``, ``w`` and ``ar`` under ``cfg_rst_n``
     - on the edge where the configuration reset takes effect, and that access is lost
     - one ``cfg_clk`` edge earlier
   * - first AXI handshake after ``cfg_rst_n`` is released, counted from the pin
     - with release 1.1's latency
     - one ``cfg_clk`` cycle later
   * - event ports and link after the ``rst_n`` pin rises in test mode
     - open with the core side
     - open three ``clk`` cycles after the core side
   * - AXI port after the ``cfg_rst_n`` pin rises in test mode
     - opens with the configuration side
     - opens two ``cfg_clk`` cycles after the configuration side
   * - AXI port under ``rst_n``, the response channels, the answers to accesses in flight,
       the opening of the event ports and the link after ``rst_n``, ``trst_n``
     - as described above
     - unchanged

Counted from the pins, the edges where the resets take effect move only for ``cfg_rst_n``.
The last AXI handshake before a configuration reset falls on the same edge as in release
1.1, while the configuration side is reset one ``cfg_clk`` cycle later, and the port opens
one ``cfg_clk`` cycle later after release. The event ports and the link take their last
transfer one ``clk`` edge earlier than in release 1.1.

Release 1.3 adds spare cells and changes no function. Release 1.4 changes test mode alone
(``test_mode`` at 1). The copies of each reset that close the ports ahead of it are bypassed
there too, so every port opens with the logic behind it. With ``test_mode`` at 0 every port,
reset and response behaves as in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item, in test mode
     - release 1.3
     - release 1.4
   * - first handshake of ``ev0``, ``ev1`` and the link request after the ``rst_n`` pin rises
     - R + 4 of ``clk``, three cycles after the core side leaves reset on R
     - R + 1 of ``clk``
   * - first AXI handshake after the ``cfg_rst_n`` pin rises, core side idle
     - R + 3 of ``cfg_clk``, two cycles after the configuration side leaves reset on R
     - R + 1 of ``cfg_clk``
   * - what the ready registers read
     - flops of the reset synchronizers, outside the scan chains
     - the reset pins, through the bypass
   * - last handshake of each port, the outcome of transfers around a reset, the AXI port
       after ``rst_n``
     - as described in :doc:`interface` (Clocks and resets)
     - unchanged

In test mode R is the first edge of the reset's own clock that samples its pin high, and
every port takes its last transfer on the edge where its reset takes effect, or for the AXI
port under ``rst_n`` on the first ``cfg_clk`` edge at or after it. A transfer taken there has
no effect: an AXI access under ``rst_n`` is answered with SLVERR, and the others get no
response. A pattern that must not lose a transfer holds the valid inputs low on that edge.

Power
-----

Sign-off measures power at TT on the testbench's workload run, with both event ports
saturated, the sweep running and back-to-back accepts. Activity is counted from 5,446 to
22,467 ns of the run, from a simulation without cell delays, which leaves glitch power out.

.. list-table:: Workload power at TT, s03 on r12 (mW)
   :header-rows: 1

   * - part
     - power
   * - 24 SRAMs, as sign-off counts them (3.29 mW each)
     - 79.0
   * - registers
     - 11.6
   * - clock network
     - 5.4
   * - combinational logic
     - 2.3
   * - total, of which 3.1 mW leakage
     - 98.2

The SRAMs dominate, and their power is an estimate, since the macros have no characterized
power. The kit's Liberty for ``fakeram7_64x28`` charges 1.345 pJ on each clock edge and a
little on each other pin, and the sweep clocks every bank in every cycle. That comes to
3.29 mW an SRAM at 1.175 GHz, which is what sign-off counts. The specification counts
0.5 mW an SRAM, which makes the workload 31.2 mW (the same run's power per instance with
each SRAM set to 0.5 mW). Earlier runs (s02 on r07, r08) added a locked 0.5 mW to each
SRAM on top of its Liberty power and read 110.5 and 110.1 mW.

The static drop limit is 3% of the supply at 1.25 times the workload's power, which is
2.4% at that power, or 16.8 mV of the 0.70 V TT supply. The analysis holds each bump's
feed points on the M9 straps at an ideal supply, seven points 2 um apart along each of the
three straps under the bump's 16 um pad, 126 points a net. The package and the bumps are
not in it, and their drop adds to the block's in the chip's budget. Sign-off judges the
drop at its own SRAM count. The project's own analysis (``make check-drop``) solves the
same grid at the same feed points with sign-off's power per instance, each SRAM set to
0.5 mW and everything scaled by 1.25, against 3%.

.. list-table:: Static drop on r12
   :header-rows: 1
   :widths: 30 15 20 20 15

   * - SRAM count
     - scale
     - VDD
     - VSS
     - run
   * - 3.29 mW, sign-off's ``ir``
     - 1.0, limit 2.4%
     - 4.73%, 33.1 mV
     - 5.11%, 35.8 mV
     - s03
   * - 3.29 mW, own analysis
     - 1.0
     - 4.64%, 32.5 mV
     - 5.03%, 35.2 mV
     - s03
   * - 0.5 mW, own analysis
     - 1.25, limit 3%
     - 1.25%
     - 1.23%
     - s03

The worst points are the SRAMs' supply pins in the west bank column. One bump column
stands over it, and its sites alternate between VDD and VSS every 50 um, so each net's
bumps there lie 100 um apart. The grid attempts and their figures are in the run record of
r09 to r12. Earlier figures, at six bumps and 3.79 mW an SRAM, were 22.8% and 15.3% (s02
on r07) and 12.7% and 13.6% (r08).

Test
----

The mode is set by ``test_mode`` and ``scan_en`` and by the clocks the tester gives.
``tck`` runs at up to 50 MHz in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``cfg_clk``
   * - ``func``
     - 0
     - 0
     - 851 ps
     - 1,702 ps
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
   * - ``capture``
     - 1
     - 0
     - 851 ps
     - 1,702 ps
   * - ``bist``, ``tap``
     - 0
     - 0
     - 851 ps
     - 1,702 ps

Scan. With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and
``cfg_rst_n`` reach the flops straight from their pins, and ``scan_en`` opens every clock
gate. Shift with ``scan_en`` at 1 and both clocks at up to 100 MHz with their rising edges
together, and capture with ``scan_en`` at 0 at speed. The scan pins have 40% of the
``clk`` period outside the block in every mode (340 ps at speed, 4 ns in shift), counted
from the mean arrival like the other ports. The TAP, the synchronizer that carries the BIST
status into ``tck`` and the reset synchronizers are not in the chains. The two flops that
carry the BIST start into ``clk`` are in the chains (chains 1 and 2 in r12), and the first
of them samples the TAP's start pulse. From release 1.4 the copies of the resets that close
the ports are bypassed in test mode as well, so no scanned flop reads a synchronizer flop.
Hold ``trst_n`` low during scan test so that the TAP and its BIST start stay cleared.

In test mode ``rst_n`` and ``cfg_rst_n`` are synchronous resets of every flop behind them,
the ready registers included, so each must reach all of them on the same rising edge. Set
them while the clocks are stopped, as a scan load does, or change them as far from the rising
edges of ``clk`` as the tester allows. The block's constraints bound each pin by a maximum
delay of one period of its own clock and check no hold from it, so the margin around the
edges is not verified. ``cfg_rst_n`` must also stay asserted for at least one whole
``cfg_clk`` cycle, so that a ``cfg_clk`` edge samples it low. A shorter pulse, which the
bypass lets in between two ``cfg_clk`` edges, clears the core side's copy of the request
toggle but not the toggle itself. The core side then carries out the last access a second
time, whether it is in flight or was answered long before, whenever the toggle stands at 1.
The unit proofs of run record m02 show this at the boundary of the configuration logic. It
was not reproduced at the block's ports.

.. list-table:: Scan chains of r12
   :header-rows: 1
   :widths: 28 18 18 36

   * - chains
     - scan flops
     - lockup latches
     - clocks
   * - 0
     - 583
     - 1
     - 455 on ``clk``, then 128 on ``cfg_clk``
   * - 3, 6, 10, 13, 17, 20
     - 583
     - 0
     - ``clk``
   * - the other 17
     - 584
     - 0
     - ``clk``
   * - all 24
     - 14,009
     - 1
     -

A load takes 584 shift cycles, 5.84 us at 100 MHz, since the lockup latch adds no cycle.
Every scan flop has an inverting output, so each holds the complement of the one before
it. A chain of 583 flops therefore delivers the complement of what was shifted in, and a
chain of 584 delivers it unchanged. The chain order file marks this.

The stitch keeps the flops of each clock together in placement order within each chain,
so that a chain changes clock at most once and holds at most one lockup latch. In r12 only
chain 0 changes clock, and its one lockup latch, on ``clk``, sits between its 455 ``clk``
flops and its 128 ``cfg_clk`` flops.

Memory BIST. The BIST runs March C- on all 24 banks at once at the core clock, and the TAP
reads a done bit and a fail bit for each bank. The block's TAP follows IEEE 1149.1 without
a boundary register. Its instruction register has 4 bits and captures 0001, and data shift
least significant bit first on ``tdi`` and ``tdo``.

.. list-table:: TAP instruction map
   :header-rows: 1
   :widths: 18 10 12 60

   * - instruction
     - code
     - DR bits
     - content
   * - IDCODE
     - 0x1
     - 32
     - 0x10A1C001: version 1, part 0x0A1C, manufacturer code 0; selected after reset
   * - MBIST_START
     - 0x8
     - 1
     - a 1 in Update-DR starts the BIST
   * - MBIST_STATUS
     - 0x9
     - 26
     - captured in Capture-DR: fail[23:0] in bits 23:0, done in bit 24, running in bit 25
   * - BYPASS
     - 0xF, and every other code
     - 1
     - captures 0

The procedure below runs from reset with ``clk`` at 851 ps and the table idle. The cycle
counts are counted from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 44 26 14 10

   * - step
     - TAP states
     - ``tms`` on each rising edge
     - ``tdi``
     - ``tck``
   * - 1
     - ``trst_n`` low, or five cycles to Test-Logic-Reset, then Run-Test/Idle
     - 1 1 1 1 1 0
     -
     - 6
   * - 2
     - Select-DR, Select-IR, Capture-IR, Shift-IR for 4 bits, Exit1-IR, Update-IR,
       Run-Test/Idle
     - 1 1 0 0 0 0 0 1 1 0
     - 0 0 0 1 while shifting (0x8)
     - 10
   * - 3
     - Select-DR, Capture-DR, Shift-DR for 1 bit, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0 1 1 0
     - 1 while shifting
     - 6
   * - 4
     - Run-Test/Idle while the BIST runs
     - 0
     -
     - 18 or more
   * - 5
     - as step 2, loading MBIST_STATUS
     - as step 2
     - 1 0 0 1 (0x9)
     - 10
   * - 6
     - Select-DR, Capture-DR, Shift-DR for 26 bits, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0, 25 times 0, 1, 1 0
     - any
     - 31

The whole procedure takes 81 ``tck`` cycles at least, 1.62 us at 50 MHz. On the core side,
Update-DR in step 3 raises the start for one ``tck`` period from the falling edge, and the
block takes 2 to 3 ``clk`` cycles to synchronize it. The BIST then holds the event and AXI
ports not ready and stops the sweep. It waits until the update engine has been idle for 16
cycles, runs the March for 640 cycles (ten operations on each of 64 words), drains the last
compare in 2 cycles and ends in 1. Done is set 660 ``clk`` cycles after the synchronized
start. With the table idle, the event ports' ready outputs fall on the fourth ``clk`` edge
from the first one that samples the start pulse high, counting that edge as the first, and
stay low for 659 edges. The AXI port opens 65 or 66 cycles after they rise, by the phase
of ``cfg_clk``, when the table initialization that follows has ended. The wait is longer if
the engine is busy at the start: by up to 48 cycles while a scrub runs with both of its holds
full, as a bit stuck in a bank's column keeps it, and by up to 64 cycles during the
initialization after ``rst_n``.

Done reaches ``tck`` through two flops, in 2 to 3 ``tck`` cycles. From the falling edge of
``tck`` in Update-DR of step 3 to the rising edge that leaves Capture-DR in step 6, at least
663 ``clk`` periods and 3 ``tck`` periods must pass. With 851 ps and 20 ns, that takes 18
``tck`` cycles in step 4, because steps 5 and 6 add 13 before the capture, and 20 when the
engine is busy with scrubs at the start (711 ``clk`` periods). A tester that
cannot be sure of these conditions repeats step 6 until done is 1.

Step 6 shifts out fail[0] first and running last. The run is over when done is 1 and
running is 0. Fail bit i is 1 when bank i (``gen_bank[i]``, sources i, i + 24 and so on)
failed. Banks 0 to 11 form the west column from south to north, and banks 12 to 23 the
second column. The block captures the fail bits only while done is set, and they read 0
before. A BIST leaves every table entry at its reset value (masked), and software must
program the table again. The pending and active bits keep their values, and the presenter
link stays open throughout.

The four instances have the same IDCODE, and the chip's test access must tell them apart
by their place in its TAP chain. The manufacturer code is 0 in the RTL package, to be
assigned at chip level. Without a boundary register the chip cannot reach the block's
functional ports through this TAP.

Known weaknesses
----------------

- Sign-off's static drop check fails at its own SRAM count (4.73% on VDD and
  5.11% on VSS against 2.4%, s03), and the command cannot count an SRAM at the
  specification's 0.5 mW. Both rows stand open in the sign-off's pending list with that
  reason. At the specification's count the project's own analysis gives 1.25% and
  1.23% against 3% at 1.25 times the workload.
- The GDS holds the SRAMs as empty cells. The kit has no LVS deck, so sign-off traced the
  metal and vias to the cells' pins and extracted no device. DRC passes the rules that
  sign-off judges, and 46,361 markers of 13 rules that stock blocks also break were not
  judged (s03, 44 of the die's 216 windows).
- The flow times SS and FF alone, and sign-off times TT too. One set of RC rules serves
  every corner.
- Three mutants survive sign-off's mutant check (96.7% and 90.0% caught, run record
  m02). Each is proved invisible in functional mode at the boundary of the logic that reads
  it, and not at the block's ports, where the equivalence checker stayed undecided. The
  crossings check lists the ``rst_n`` and ``trst_n`` schemes with a reason and does not
  verify them.
- In test mode a ``cfg_rst_n`` pulse shorter than one ``cfg_clk`` cycle can repeat the
  last access (Test).
- A core reset that lasts one ``clk`` cycle with its edge on a ``cfg_clk`` edge lets an AXI
  access taken on the ``cfg_clk`` edge before it reach the core side after the reset. The
  access is carried out and answered with SLVERR (:doc:`interface`, Clocks and resets). Such
  a reset comes from a pulse that the synchronizer samples once, or in test mode from a
  one-cycle pulse. It was found by reading the RTL, and no bench case checks it.
- The constraints check no hold from ``rst_n`` and ``cfg_rst_n``, which in test mode are
  synchronous resets (Test).
- The TAP has no boundary register, and its IDCODE carries manufacturer code 0.

.. list-table:: Figures that are estimates
   :header-rows: 1
   :widths: 40 60

   * - figure
     - reason
   * - SRAM power, 3.29 mW from the kit's Liberty and 0.5 mW in the specification
     - the macros have no characterized power
   * - every power and drop figure
     - they rest on the SRAM power, and activity comes from a run without cell delays
   * - workload power at 0.5 mW an SRAM
     - computed from s03's power per instance, not measured
   * - timing of every path through an SRAM
     - the SRAM has a typical view only, derated by 10% at every corner
   * - the 18 ``tck`` cycles of the BIST wait
     - counted from the RTL for an 851 ps ``clk`` and an idle table
