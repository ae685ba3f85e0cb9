Release 1.2 ECO: no port takes a transfer on its reset's first edge
===================================================================

Work in progress: this folder does not yet make a release. Release 1.1 remains the current
release.

In release 1.1 the event ports and the link dropped ready on the ``clk`` edge where the core
reset takes effect, and the AXI port on the ``cfg_clk`` edge where the configuration reset
takes effect, so a transfer completing on that edge was taken by logic already in reset and
lost. The patches here apply on top of release 1.1's (``eco/*.patch``), to copies of ``rtl/``
and ``tb/``, and the ECO runs on release 1.1's final database.

Change
------

``rtl.patch`` gives ``intc_reset_sync`` an output ``rst_n_early``, the domain's reset one
cycle ahead of it. The ready registers of both event ports and of the link request sample
the core reset's third flop, so they fall one edge before the reset takes effect. The
configuration reset passes one more flop (three to four ``cfg_clk`` cycles from the pin, one
more than in release 1.1), and the AXI ready registers close on that flop. The interface
(Clocks and resets) gives the last handshake edge of every port under each reset.

``tb.patch`` adds the bench case ``reset_ports``, written from the interface text and also
dispatched from the ``reset_core`` run. It has not yet been run on either RTL.

First ECO trial
---------------

``make eco2-final`` on release 1.1's database (the first trial, not a release run):

- the functional comparison (``scripts/eco_patch.py``, 196,608 patterns) found six changed
  registers and one added flop; ``axi_arready`` showed no difference on the patterns, since
  its change sits behind a wide AND term, and is named with ``--changed``;
- 67 cells added, 44 removed (release 1.1's own cones of the AXI ready registers among them),
  106 nets rerouted, no unrouted net;
- setup at SS fails at ``u_link.link_req_ready`` by 203.4 ps: the comparison copies the whole
  input cone of a changed register, so the link's queue-room logic was rebuilt from new cells
  placed away from the queue, where one gate with the existing cone would serve. Hold at FF
  is +11.0 ps.

Not yet done: reuse of unchanged logic in the copied cones, the equivalence of the result
with the patched RTL, the release 1.1 against 1.2 register comparison, the port path reading,
the sign-off configuration with [frozen] and goals, the bench runs on 1.1 and 1.2, the patch
mutants, the model, sign-off, CI timing and the hand-off.

Design review
-------------

A review of the interface text alone, by hand, found two points. The text named the flop that
closes the event ports and the link loosely, so that one reading let a handshake complete on
edge E; it now names the third flop of the core reset's chain, which the patch uses. A write
whose address and data straddle the closing leaves its second half waiting until the port
opens again, as in release 1.1; the text is still silent on it, and it stays open. Neither
point has a bench case yet.
