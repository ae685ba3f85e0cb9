Adapazari-INTC interface
========================

Adapazari-INTC is seen from outside through five interfaces: two event ports that carry
interrupt messages from the I/O fabric, a presenter link over which the 32 cores of the
quadrant accept and end interrupts, 32 interrupt lines, an AXI4-Lite port for the source
table and configuration, and the test ports (TAP, scan and test controls). This page gives
everything that a testbench or a driver needs: the ports, the timing of each handshake,
the registers, and the outcome wherever two requests meet on one source or resource.

Ports
-----

Every output comes from a register. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 851 ps
   * - ``rst_n``
     - in
     -
     - core reset, active low
   * - ``cfg_clk``
     - in
     -
     - configuration clock, 1,702 ps, rising edges on every other ``clk`` rising edge
   * - ``cfg_rst_n``
     - in
     -
     - configuration reset, active low
   * - ``ev0_valid``, ``ev0_ready``
     - in, out
     - clk
     - event port 0 handshake
   * - ``ev0_source[10:0]``
     - in
     - clk
     - source number, 0 to 1535
   * - ``ev0_assert``
     - in
     - clk
     - 1 asserts the source, 0 deasserts a level source
   * - ``ev1_*``
     -
     - clk
     - event port 1, as port 0
   * - ``link_req_valid``, ``link_req_ready``
     - in, out
     - clk
     - presenter link request handshake
   * - ``link_req_core[4:0]``
     - in
     - clk
     - core whose presenter is addressed
   * - ``link_req_reg[2:0]``
     - in
     - clk
     - presenter register (table below)
   * - ``link_req_write``, ``link_req_data[31:0]``
     - in
     - clk
     - write flag and write data
   * - ``link_rsp_valid``, ``link_rsp_ready``
     - out, in
     - clk
     - response handshake
   * - ``link_rsp_core[4:0]``, ``link_rsp_data[31:0]``
     - out
     - clk
     - core of the request, read data (0 for writes)
   * - ``irq[31:0]``
     - out
     - clk
     - interrupt line of each core, active high
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     - cfg_clk
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - cfg_clk
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - cfg_clk
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     - cfg_clk
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - cfg_clk
     - AXI4-Lite read data
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - tck
     - IEEE 1149.1 test access port; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - clk
     - scan chains; ``scan_out`` is low in the RTL until the chains are stitched
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     -
     - 1 in scan test: resets come straight from the ports; 0 in functional use

Port timing against the clock's mean arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps)
     - output delay (ps)
   * - ``ev0_*``, ``ev1_*``
     - 383
     - 383
   * - ``link_*``
     - 340
     - 340
   * - ``irq``
     -
     - 425
   * - ``axi_*`` (on ``cfg_clk``)
     - 851
     - 851

Clocks and resets
-----------------

``cfg_clk`` is ``clk`` divided by two at its source, so both are timed together and no
signal between them is synchronized. ``tck`` is asynchronous to both.

Each clock has its own reset. ``cfg_rst_n`` is sampled by two flops on ``cfg_clk`` and then
passes one more, so its assertion and its release take effect on the ``cfg_clk`` edge three to
four ``cfg_clk`` cycles after the pin changes. ``rst_n`` is sampled by two flops on ``clk`` and
then passes two more, so its assertion and its release take effect on the ``clk`` edge four to
five ``clk`` cycles after the pin changes. A reset takes effect on the edge on which the flops
behind it first take their reset values (edge E of that reset), and its release on the first
edge on which they leave them (edge R). The clock must run while a reset is asserted.
``trst_n`` clears the TAP at once, with or without ``tck``.

Edge S is the first edge of the reset's own clock that samples the pin low. Edge E comes four
``clk`` edges after it for ``rst_n`` and three ``cfg_clk`` edges after it for ``cfg_rst_n``.
Edges are counted in periods of the reset's own clock: for ``rst_n``, E - 1 is the ``clk`` edge
one ``clk`` period before E, and for ``cfg_rst_n`` it is the ``cfg_clk`` edge one ``cfg_clk``
period before E. For ``rst_n``, edges S and E fall on a ``cfg_clk`` edge or between two of
them alike.

The ports that take transfers into the block are ``ev0``, ``ev1``, the link request and the
AXI ``aw``, ``w`` and ``ar`` channels. Outside test mode none of them completes a handshake on
edge E of the reset behind it, or on any later edge until it opens again. Each closes on a
flop that sees its reset at least one cycle ahead of E, so that its ready output is already
low on edge E. The last edge on which each can complete a handshake is:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - port
     - ``rst_n``
     - ``cfg_rst_n``
   * - ``ev0``, ``ev1``
     - E - 1
     - not closed
   * - link request
     - E - 1
     - not closed
   * - AXI ``aw``, ``w``, ``ar``
     - the last ``cfg_clk`` edge before E: E - 2 when E falls on a ``cfg_clk`` edge, E - 1
       when it falls between two
     - E - 1

Each ready output falls on the edge of its last handshake. For example, when ``rst_n`` is
first sampled low on ``clk`` edge 10 and ``cfg_clk`` rises on the even ``clk`` edges, E is
edge 14. The event ports and the link take their last transfers on edge 13 and the AXI port
on edge 12. With both resets asserted, each port closes on whichever of its rows comes first
and stays closed while either reset holds it.

The ready registers of the event ports and the link sample the third flop of the core
reset's chain (the one whose output the last stage samples), so they fall on E - 1, and from
edge E on they are held by the core reset itself. The AXI ready registers close while any of
the three flops after the first stage of the core reset's chain holds the reset, then while
the core reset holds and the table is initialized. For ``cfg_rst_n`` they close while the
second flop of the configuration reset's chain (the one whose output its last stage samples)
holds it, and from edge E on they are held by the configuration reset itself. After either
reset the AXI port also stays closed until the core side has finished any access that it was
serving. A reset that edge S alone sampled low therefore still closes every port without a
gap.

A transfer taken on the last edge or earlier is taken by logic that is not yet in reset.
What becomes of it depends on the port:

* An event or a link request taken after the ``rst_n`` pin fell, up to E - 1, is cleared by
  the core reset, the link request with its response. The reset clears every pending bit
  anyway.
* An AXI access taken before the core reset's edge E is never dropped. It is answered by
  the rule in the next paragraph.
* An AXI access whose address handshake (``aw`` or ``ar``) falls on E - 1 or E - 2 of
  ``cfg_rst_n`` never reaches the core side. A write there has no effect, and neither access
  gets a response. An earlier access is carried out by the core side, and its response is
  dropped unless the master takes it by edge E.

An AXI access taken before the core reset's edge E is answered as follows. The configuration
side takes the core side's answer on a ``cfg_clk`` edge, and ``axi_bvalid`` or
``axi_rvalid`` rises on the next ``cfg_clk`` edge, two ``clk`` cycles later. An answer
taken on a ``cfg_clk`` edge at or before edge E is kept, so it can be presented on the
first ``cfg_clk`` edge after E. An access whose answer was not taken by edge E gets SLVERR,
presented at the earliest on the second ``cfg_clk`` edge after E, because the
configuration side sees the core reset from the first ``cfg_clk`` edge after E until the
table is initialized. A response already presented on the bus stays as it is, unless
``cfg_rst_n`` takes effect before the master takes it.

An access answered with SLVERR this way leaves no lasting effect, because the core reset
clears every register that it could have written and the initialization rewrites every table
entry. There is one exception, a known weakness of the bridge. When the core reset lasts a
single ``clk`` cycle and its edge E falls on a ``cfg_clk`` edge, an access whose address was
taken on the ``cfg_clk`` edge before E (E - 2) reaches the core side on E + 1, after the reset.
It is carried out during the table initialization, a table write once the initialization has
ended, and is still answered with SLVERR. A core reset of one cycle comes from a pulse that the
synchronizer's first stage samples low on one edge alone, or in test mode from a pulse of one
``clk`` cycle.

The response channels (AXI ``b`` and ``r``, link response) are not closed. ``link_rsp_valid``
is a register of the core side, and ``axi_bvalid`` and ``axi_rvalid`` are registers of the
configuration side. Each is cleared on edge E of its own side's reset. A response presented
before edge E can still be taken on edge E, and is then delivered. From edge E on the valid
output is low and every response not yet taken is dropped: the link's queued responses with
the core reset, and the AXI response presented or on its way with the configuration reset.

The slave takes write data before the write address. A write whose halves straddle the
closing therefore has its data taken on or before the last edge, and its address waits until
the port opens again. After ``rst_n`` the write is then served on the initialized table and
answered like any other access, so it takes effect after the reset, as in release 1.1. After
``cfg_rst_n`` the held data is cleared on edge E, and the port takes write data first again
when it opens. A master that kept such a write across ``cfg_rst_n`` would wait for ever with
its address, or pair the address with the data of a later write, so the AXI master must be
reset together with ``cfg_rst_n``.

The ports open on release as in release 1.1. The event ports and the link request raise ready
on edge R of the core reset, so each can take a transfer from edge R + 1 on (the link request
once its queue has room, which it has after a reset). The AXI port opens once both resets are
released, the table is initialized and the core side is idle. Its ready registers rise on the
first ``cfg_clk`` edge on which that holds, and the first handshake can complete on the next.
After ``cfg_rst_n`` alone with the core side idle, that is edge R of ``cfg_rst_n`` and the
``cfg_clk`` edge after it. The release of ``cfg_rst_n`` takes effect one ``cfg_clk`` cycle
later than in release 1.1, as its assertion does.

With ``test_mode`` at 1 the two functional resets bypass their synchronizers, and from release
1.4 so do the copies that close the ports ahead of them. Every flop behind a reset, the ready
registers included, then samples the pin itself. In test mode edge E is the first edge of the
reset's own clock that samples the pin low, and edge R the first that samples it high again.
A ready register is cleared on edge E together with the logic behind it, so in test mode each
port takes its last transfer on edge E, or for the AXI port under ``rst_n`` on the first
``cfg_clk`` edge at or after it. This is the one exception to the rule that no port completes
a handshake on edge E or later until it opens again, because a registered ready output cannot
fall ahead of a pin that no flop samples earlier. The first
handshake after release falls on the edge after the ready registers rise, as in functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - port
     - last handshake, ``rst_n``
     - last handshake, ``cfg_rst_n``
     - first handshake after release
   * - ``ev0``, ``ev1``
     - E
     - not closed
     - R + 1 of ``clk``
   * - link request
     - E
     - not closed
     - R + 1 of ``clk`` (the queue is empty after a reset)
   * - AXI ``aw``, ``w``, ``ar``
     - the first ``cfg_clk`` edge at or after E: E when E falls on a ``cfg_clk`` edge, E + 1
       when it falls between two
     - E (of ``cfg_clk``)
     - the ``cfg_clk`` edge after the ready registers rise

The AXI port reads the core reset through the bridge, so it closes on a ``cfg_clk`` edge. This
holds for a ``rst_n`` pulse that only one ``clk`` edge between two ``cfg_clk`` edges samples
low, too. No ``cfg_clk`` edge sees the pin low then, but the table initialization that the
reset starts closes the port on E + 1. For example, with ``cfg_clk`` rising on the even
``clk`` edges and ``rst_n`` first sampled low on ``clk`` edge 11, E is edge 11. The event
ports and the link take their last transfers on edge 11 and the AXI port on edge 12, whether
the pin is low for one ``clk`` cycle or for many.

In test mode the transfers around a reset end as follows:

* An event or a link request taken on edge E of ``rst_n`` is lost and leaves no trace (no
  pending bit, no response). Earlier ones are cleared by the reset as in functional mode.
* An AXI access taken on the port's last edge under ``rst_n`` reaches a core side in reset. It
  has no effect and is answered with SLVERR. An access taken earlier is answered by the rule
  for accesses taken before the core reset's edge E (kept or SLVERR), with E as defined here.
* An AXI access whose address is taken on edge E or E - 1 of ``cfg_rst_n`` has no effect and
  gets no response, and write data taken on E is cleared. One taken on E - 2 gets no
  response, and whether it takes effect depends on the phase of the pin. The core side's copy
  of the request toggle samples ``cfg_rst_n`` on every ``clk`` edge, so the access is carried
  out when the pin is still high on the ``clk`` edge between E - 1 and E, and dropped when it
  is already low there. An earlier access is finished on the core side, and its response is
  dropped unless the master takes it by edge E.
* The response channels, the split write and both resets together behave as in functional
  mode, with E and R as defined here.

The ready registers of the event ports and the link rise on edge R. Those of the AXI port rise
on the first ``cfg_clk`` edge on which both pins are high, the table is initialized and the
core side is idle, which after ``cfg_rst_n`` alone with the core side idle is edge R. A
pattern that must not lose a transfer holds every valid low on the port's last edge.

In test mode ``cfg_rst_n`` must be sampled low by at least one ``cfg_clk`` edge. A shorter
pulse reaches only the core side's copy of the request toggle and can repeat an access
(:doc:`integration`, Test).

In release 1.3 and earlier the copies that close the ports were not bypassed. In test mode
the event ports and the link then opened three ``clk`` cycles after the logic behind them, the
AXI port two ``cfg_clk`` cycles after the configuration side following ``cfg_rst_n``, and the
next value of every ready register depended on synchronizer flops that no scan chain loads.
From release 1.4 no ready register reads a synchronizer flop in test mode.

A reset of one domain alone does the following, with the last edges of functional mode:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - Clears the pending, active and trigger bits of every source, every presenter (CPPR
       0x00, MFRR 0xFF, no candidate, ``irq`` low), the sweep, the link with its queued
       responses, and the error registers. A running BIST is stopped and its status is
       cleared. The event ports and the link request take their last transfers on E - 1
       and raise ready again on edge R. The AXI port takes its last access on the last
       ``cfg_clk`` edge before E, and an access whose answer had not reached the
       configuration side by edge E gets SLVERR.
       After release the table is initialized (every entry masked, priority 0xFF) in 64
       cycles, and the AXI port takes accesses again once that ends. The first AXI
       handshake after the core reset falls on edge R + 66 or R + 67 of ``clk``, by the
       phase of ``cfg_clk``.
   * - ``cfg_rst_n``
     - Clears the AXI slave and the configuration side of the bridge. The AXI port takes its
       last access on E - 1 (of ``cfg_clk``). An access taken on E - 1 or E - 2 is dropped
       with no effect and no response. An access that the core side was serving is finished
       there, and its response is dropped unless the master took it by edge E. After release
       the AXI port stays not ready until the core side is idle. Nothing on the core side is
       cleared.
   * - ``trst_n``
     - Clears the TAP to Test-Logic-Reset with IDCODE in the instruction register. A BIST
       that is running continues.

Event ports
-----------

An event is taken in a cycle where ``evN_valid`` and ``evN_ready`` are both high.
Outside reset and BIST ``evN_ready`` is high in every cycle, so each port takes one event a
cycle. It falls on edge E - 1 of a core reset, one ``clk`` edge before the reset takes effect,
and in test mode on edge E itself (Clocks and resets). An event with ``evN_assert`` at 1 sets
the source's pending bit P. One with ``evN_assert`` at 0 clears P of a level-triggered source
and is ignored for an edge-triggered one. A source number of 1536 or more is dropped and sets
``ERRORS.event_range``. Events never touch the source table, so they are taken during table
initialization too.

An event taken in cycle t and a link request taken in the same cycle t reach the source
state together, in cycle t+2, and then act in the order given under `Where requests
meet`_. A source's P is seen by the sweep from the rows read in cycle t+1 on.

Presenter link
--------------

A request is taken when ``link_req_valid`` and ``link_req_ready`` are both high. Each request
gets exactly one response, in the order of the requests, with ``link_rsp_core`` equal to the
request's core. The link takes one request a cycle and answers it in the second cycle after
it is taken, unless responses are held back. The queue holds three responses.
``link_req_ready`` falls while the response queue is full, which happens only when
``link_rsp_ready`` is held low. Outside reset, ``link_req_ready`` is high on an edge exactly
when fewer than three requests taken on earlier edges are still unanswered. It also falls
on edge E - 1 of a core reset (on E in test mode, see Clocks and resets). A request is
answered when its response handshake completes. A request whose response has not been
taken by edge E of ``rst_n`` is dropped with its response, since the link is reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - reg
     - name
     - access
     - read / write
   * - 0
     - XIRR_POLL
     - R
     - returns {CPPR, XISR} that an accept would return now, with no side effect; writes
       are ignored
   * - 1
     - XIRR
     - RW
     - read is accept; write is EOI
   * - 2
     - CPPR
     - RW
     - current processor priority in bits 7:0
   * - 3
     - MFRR
     - RW
     - most favored request register (inter-processor interrupt) in bits 7:0
   * - 4
     - REJECT
     - W
     - any write drops the present candidate; reads return 0
   * - 5 to 7
     -
     -
     - reads return 0, writes are ignored

XIRR holds XISR in bits 23:0 and CPPR in bits 31:24. XISR is 16 + n for source n, 2 for
the inter-processor interrupt (IPI) and 0 for none, as in the XICS presentation
controller of the reference (*XICS presenter and source controller*, the ICP's XIRR and
MFRR registers). A lower priority value is more favored and 0xFF is the least favored.
CPPR resets to 0x00, so a core sees no interrupt until it lowers its priority by writing
CPPR. MFRR resets to 0xFF.

Presentation. Each presenter holds at most one candidate source, loaded from its core's
sweep result once a sweep. The result is the most favored candidate among the sources that
target the core: the lowest priority value, and on equal priorities the lower source
number. Every cycle it decides what is presented:

* the candidate, when its priority is below both CPPR and MFRR;
* otherwise the IPI, when MFRR is below CPPR and not above the candidate's priority (0xFF
  when there is no candidate), so a tie between the candidate and MFRR goes to the IPI;
* otherwise nothing.

``irq[c]`` is high in the cycle after something is presented to core c, and low in the
cycle after nothing is.

Accept (XIRR read) returns {CPPR, XISR} with the CPPR from before the accept. If a source
is presented, CPPR takes its priority, the candidate is cleared and the source becomes
active (A set, and P cleared for an edge source). If the IPI is presented, CPPR takes
MFRR. If nothing is presented, nothing changes and XISR is 0. Accept acts on the state of
the cycle it is served in, so a second accept from the same core in the next cycle sees the
raised CPPR and no candidate.

EOI (XIRR write) sets CPPR to bits 31:24 of the data. When bits 23:0 name a source
(16 to 1551), that source's A is cleared. Any other value changes CPPR alone, so the EOI
of an IPI is a write with XISR 2. The IPI itself is withdrawn by writing MFRR to 0xFF.

Reject (REJECT write) drops the candidate. The source stays pending, so the next sweep
presents it again.

AXI4-Lite port
--------------

Addresses are byte addresses of 32-bit registers; the two low address bits are ignored.
The port serves one access at a time. A read address is taken on the ``cfg_clk`` edge
after one on which it was valid, the port idle and no write data valid or held. Otherwise
a write whose data is valid or held is served first. Responses are OKAY (0), SLVERR (2)
or DECERR (3):

* an address that holds no register gets DECERR, and a write there has no effect, whatever
  its strobes;
* a write with ``axi_wstrb`` other than 4'b1111 gets SLVERR and has no effect;
* a read of a table entry whose check bits show an uncorrectable error gets SLVERR, with
  the entry's stored bits as data and bit 15 showing the queued state;
* an access whose answer has not reached the configuration side when a core reset takes
  effect gets SLVERR (see Clocks and resets);
* a write to a read-only register or field is ignored and gets OKAY.

The register map is declared once, in ``model/regmap.py``, which also generates the RTL
package. Access types are those of the reference (*Python model and Vitis register map*,
Describing the Register Map in Python): read-only (R), read-write (RW),
write-one-to-set (W1S) and write-one-to-clear (W1C).

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 58

   * - register
     - offset
     - access
     - fields
   * - INFO
     - 0x0000
     - R
     - sources[10:0] = 1536, cores_minus_one[20:16] = 31, lanes[28:24] = scan lanes (24)
   * - STATUS
     - 0x0004
     - R
     - init_busy[0], bist_active[1], table_busy[2] (a table access or scrub in progress);
       init_busy reads 0 through this port, and bist_active reads 1 only in a read taken
       as a BIST starts, before the port closes
   * - ERRORS
     - 0x0008
     - W1C
     - ecc_corrected[0], ecc_uncorrectable[1], event_range[2]; sticky
   * - ECC_SOURCE
     - 0x000C
     - R
     - source[10:0] and uncorrectable[31] of the last ECC error found
   * - ECC_INJECT
     - 0x0010
     - RW
     - flip[27:0]: bits inverted in every codeword that a table write stores
   * - PENDING[n]
     - 0x0100 + 4n, n < 64
     - W1S
     - P of sources 24n to 24n + 23 in bits 23:0; writing 1 sets P
   * - PENDING_CLEAR[n]
     - 0x0200 + 4n, n < 64
     - W1C
     - P of the same sources; writing 1 clears P
   * - ACTIVE[n]
     - 0x0300 + 4n, n < 64
     - R
     - A of the same sources
   * - TABLE[n]
     - 0x2000 + 4n, n < 1536
     - RW
     - source entry n (below)

A table entry:

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - bits
     - field
     - access
     - meaning
   * - 7:0
     - priority
     - RW
     - lower is more favored; 0xFF never presents
   * - 12:8
     - target
     - RW
     - core 0 to 31
   * - 13
     - mask
     - RW
     - 1 keeps the source out of every sweep
   * - 14
     - trigger
     - RW
     - 0 edge, 1 level
   * - 15
     - queued
     - R
     - P and A both set: an event arrived while the source was being served
   * - 21:16
     - software
     - RW
     - stored and returned, no effect
   * - 27:22
     - check
     - R
     - SEC-DED check bits as stored

A table read returns the corrected entry with the check bits as stored. A table write of
a masked entry (mask 1) takes effect in one step. A write of an unmasked entry is stored
masked first and as written about two sweeps later (about 140 core cycles), so that no core
can still hold the source under its old target when the new one takes effect; the write
response comes after the second step. Each entry resets to priority 0xFF, target 0,
mask 1, edge, software 0.

Error flags and the last error source are set by the sweep, by the read of a scrub and by
table reads. The sweep checks every entry, masked or not, and reports at most one error for
the banks that it reads in one cycle, which are a whole row at LANES = 24 and half a row
(banks 0 to 11 or 12 to 23, in that order) at LANES = 12. Which of those banks is reported
turns from sweep to sweep, and correctable and uncorrectable errors count alike. The sweeps
are numbered from 0 after each core reset, a sweep that a BIST cuts short included, and
sweep k searches the banks from lane k mod LANES (lane l is bank l, or bank 12 + l in the
second half at LANES = 12): upwards when that lane is even and downwards when it is odd,
wrapping round at the ends, and the first bank found with an error is reported. Each error
is therefore reported at least once in any LANES consecutive sweeps (24 at LANES = 24, 12
at LANES = 12), whatever the other entries of its banks hold, and at least once in any
three when its banks hold one other error. For example, at LANES = 24, with bit 16 of bank
3 stuck at 0 under a source 243 (row 10, bank 3) whose bit 16 is 1, so that its entry is
correctable after every rewrite, and an uncorrectable entry in source 247 of the same row,
source 247 is reported in the sweeps whose number modulo 24 is 1, 4, 6, 7 or odd from 9 to
23, and source 243 in the others. At LANES = 12 the two halves of a row are reported in
separate cycles, so with uncorrectable entries in banks 2 and 17 of row 7 (sources 170 and
185) ``ECC_SOURCE`` reads source 185 after every sweep. A flag set in the same cycle as a write
that clears it stays set. ``ECC_INJECT`` is cleared by ``rst_n``, applies only to table
writes from the AXI port (never to scrubs or initialization), and the trigger copy takes
the trigger bit as written.

The sweep corrects a single-bit error on the fly, sets ``ERRORS.ecc_corrected`` and
``ECC_SOURCE``, and the update engine then rereads the entry and writes it back corrected.
That read sets the flag and ``ECC_SOURCE`` again about six cycles after the sweep's report,
later when the scrub waited, so it can set ``ecc_corrected`` again after a write that
cleared it, and put its own source back after a later report of the same sweep. When the
sweep and the engine report in the same cycle, both set their flags and ``ECC_SOURCE``
takes the sweep's report. A correctable report that the engine cannot take at once, because
it is busy or a table access or the second step of a table write is due to start, waits in
one of two holds. The report slots, one for each cycle in which the sweep's report stage
holds the banks read in a cycle (64 a sweep at LANES = 24, 128 at LANES = 12), are numbered
from 0 after each core reset, across sweeps and BISTs, and a slot whose number is a multiple
of 17 is a claim slot. A report in a claim slot waits in the claim hold, or in the scrub hold
when the claim hold is full, and any other report in the scrub hold. When free, the engine
takes the claim hold first, then the scrub hold, then a report arriving in that cycle, and a
report that arrives as the engine empties its hold may take that hold. A report leads to no
rewrite when it finds the holds that it may use full, or comes during a BIST, and a later
sweep then reports the entry again. A correctable error stored by a table write is otherwise
rewritten about one sweep and 13 cycles after that write, or sooner when a scrub of that
entry was held across the write.

A scrub lasts at most 16 cycles, because the engine takes the banks at most one cycle in
eight, and claim slots are 17 slots apart. While the table takes no access from this port
or the links, every correctable report in a claim slot is therefore rewritten, however many
entries keep their errors through every rewrite, as entries over a stuck SRAM bit do. The
slot numbers advance by 64 or 128 a sweep, and neither is a multiple of 17, so a given slot
is a claim slot in one sweep of every 17. Since 17 is prime to LANES, it is a claim slot in
a sweep that searches from a given lane first once in every 17 times LANES sweeps. Counting
whole sweeps without table access or BIST, every correctable error is thus rewritten within
17 sweeps when no other entry of its banks read in the same cycle is in error, and within
17 times LANES sweeps (408 at LANES = 24, 204 at LANES = 12) in any case, whatever the
number of errors and of entries that keep theirs. The sweeps are consecutive, counted from
the last table access or BIST: a claim report that arrives while a table access keeps the
engine busy can find its hold full and is then dropped, and the entry waits for its next
turn. A claim's scrub reads the entry at most 28 cycles after the report and rewrites it at
most 31 cycles after, so a report in the last rows of a sweep is rewritten early in the
next. Reports outside claim slots are taken whenever a hold is free, so most errors are
rewritten much sooner. With one entry that keeps
its error, a correctable error elsewhere that is the only other correctable one is rewritten
in the first sweep that reports it. In the example above, a correctable source 284 (row 11,
bank 20) is rewritten in the first sweep, although the scrub of source 243 holds the engine
when row 11 is reported. Without source 247, if source 267 (row 11, bank 3) also keeps an
error over the stuck bit, the scrubs of sources 243 and 267 fill the engine and the scrub
hold at the same point of every sweep, and a correctable source 308 (row 12, bank 20) is
reported in every sweep and rewritten in the first sweep in which its slot is a claim slot.

Through this port ``STATUS.table_busy`` shows only scrubs, because each ``STATUS`` read is
itself the one access that the port serves. A scrub sets it from the cycle after the
sweep's report, for 9 cycles when it writes the word back and for 5 when the word read
again is clean or uncorrectable, longer when it waits in a hold or the engine waits for a
bank. An entry with an uncorrectable error is never presented, and sets
``ERRORS.ecc_uncorrectable``. ``ECC_INJECT`` exists to test this: with it nonzero, every
table write stores the codeword with those bits inverted.

Test access port
----------------

The TAP follows IEEE 1149.1: a 16-state controller, a 4-bit instruction register that
captures 4'b0001 and resets to IDCODE. The block has no boundary register, so only the
instructions below exist and every other code selects BYPASS. Data shifts in on ``tdi``
least significant bit first, and ``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - instruction
     - code
     - DR bits
     - meaning
   * - IDCODE
     - 0x1
     - 32
     - 0x10A1C001: version 1, part 0x0A1C, manufacturer code 0 (assigned at chip level)
   * - MBIST_START
     - 0x8
     - 1
     - Update-DR with 1 starts the memory BIST
   * - MBIST_STATUS
     - 0x9
     - 26
     - captured in Capture-DR: fail[23:0] per bank, done[24], running[25]
   * - BYPASS
     - 0xF
     - 1
     - captures 0

A BIST start is ignored while the core side is in reset or a BIST runs. A start that reaches
the core side between the pin's fall and edge E begins a BIST, which the core reset stops on
edge E, so it is lost as well. A BIST holds the event ports and the AXI port not ready, lets
the table access in progress finish, stops the sweep, drops every presenter's candidate, runs March C- on all 24 banks at once at the core
clock, and then writes every entry to its reset value before the ports open again. P and A
keep their values, and the trigger copies return to edge with the entries. The March begins
once the table has been idle for 16 core cycles, and a table write that waits for the sweep
between its two steps counts as idle. Sweep results already under way when the sweep stops
can still release such a write in that time. It then makes its second step and is answered
before the March, which overwrites its entry like that of any earlier write, so the entry
reads its reset value after the BIST. A write that is still waiting for its second step
when the March begins makes that step after the table initialization, once the sweep runs
again, so its entry holds the written value and the write is answered then. A table access
that the AXI port has taken but not yet passed to the table when the BIST starts is served
after it. Every write is answered exactly once, and the time of its response tells which
case applies. A table write answered while the BIST holds the event ports has been
overwritten by it, and one answered after they open again has taken effect. The done and
fail bits stay until the next start or ``rst_n``. A run takes about 700 core cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests in one cycle
     - outcome
   * - two events on one source
     - applied in port order, port 1 last: assert on both sets P; assert on port 0 and
       deassert of a level source on port 1 leaves P clear; the reverse leaves P set
   * - event and accept of one source
     - the accept acts first, then the event: an edge source ends active with P set
       (queued), so it is presented again after EOI
   * - event and EOI of one source
     - EOI clears A, the event sets P: the source is pending and not active
   * - deassert and accept of one level source
     - the accept sets A, the deassert clears P: the source is active and not pending
   * - pending set or clear by register and an event on one source
     - the register write acts first, the event last
   * - pending set and clear of one bit in one write
     - cannot happen: PENDING and PENDING_CLEAR are separate registers
   * - table write and sweep read of one entry
     - cannot meet: the write takes the bank in a cycle that the sweep skips, and the
       sweep reads the entry afterwards
   * - accept or reject and the sweep result load at one presenter
     - the request acts on the old candidate, then the new result loads; a result equal
       to a source that this presenter accepted since the load before last is dropped,
       and a dropped result leaves the presenter with no candidate
   * - AXI write and read both waiting
     - the write is served first
   * - two link requests
     - cannot meet: the link takes one request a cycle, served in order

A sweep result can arrive after its source has been withdrawn (a deassert or a pending
clear during the sweep). Such a source can be presented once; its accept returns it and
its EOI retires it.
