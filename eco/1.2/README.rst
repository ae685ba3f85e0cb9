Release 1.2 ECO: no port takes a transfer on its reset's first edge
===================================================================

In release 1.1 the event ports and the link dropped ready on the ``clk`` edge where the core
reset takes effect, and the AXI port on the ``cfg_clk`` edge where the configuration reset
takes effect. A transfer that completed on that edge was taken by logic that was already in
reset, and it was lost. The patches here apply on top of release 1.1's (``eco/*.patch``), to
copies of ``rtl/`` and ``tb/``, and the ECO runs on release 1.1's final database. The sources,
scripts and patches of releases 1.0 and 1.1 are unchanged, so ``make`` still rebuilds both.

Finding
-------

Each ready output is a register, so the value that decides a handshake on edge E is set on
the edge before it. In release 1.1 the ready registers of the event ports and the link were
cleared by the core reset itself, so they were still high on E. The AXI ready registers were
cleared by the configuration reset and closed on nothing earlier. They too were still high on
that reset's own edge. A ready register can only be low on edge E if it samples its reset one
flop ahead of the flops that the reset clears.

Change
------

``rtl.patch`` gives ``intc_reset_sync`` an output ``rst_n_early``, which is the domain's reset
one cycle ahead of it. The ready registers of both event ports and of the link request sample
the core reset's third flop (``hold_stage[1]``, added in release 1.1), so they fall one edge
before E. The configuration reset passes one more flop (``HOLD_CYCLES`` = 1). It now takes
effect three to four ``cfg_clk`` cycles after its pin, one cycle later than in release 1.1.
The AXI ready registers close on that chain's second flop. Release is unchanged apart from
that one cycle. The interface (Clocks and resets) gives the last handshake edge of every
port under each reset.

``tb.patch`` adds the bench case ``reset_ports``, which the ``reset_core`` run also runs.
``make eco2-bench-on-1.1`` runs it on release 1.1's RTL, where it must fail.
``mutants/`` holds hand mutants of the patch, one or more per port's closing, and ``make
eco2-mutants`` runs the case on each of them. All of them must be caught.

Cells touched
-------------

``scripts/eco_patch.py`` finds the registers whose inputs differ between release 1.1's and
the patched synthesized netlists. With ``--reuse`` it keeps each changed register's old
input net in the database and gates it with the new term alone, where the patterns show the
new input to be the old one ANDed with a net of the new leaves. The first trial copied whole
input cones instead, and the link's copy missed setup by 203 ps. The equivalence check of the
result decides whether the gating is right.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - cells
     - change
   * - ``u_config_reset.g_hold.hold_stage``
     - added flop, on the ``cfg_clk`` leaf of the synchronizer
   * - ``u_config_reset.second_stage``
     - input from the new flop in place of ``first_stage``
   * - ``u_event_port0.ev_ready``, ``u_event_port1.ev_ready``, ``u_link.link_req_ready``
     - old input ANDed with ``hold_stage[1]`` of the core reset, through an inverter at
       each register and one buffer (BUFx4) at the flop
   * - ``u_axi_slave.axi_awready``, ``axi_wready``, ``axi_arready``
     - old input ANDed with the new flop, through its own inverters at each register
   * - none
     - removed, moved or resized

The edits add 24 cells and remove none. ``make eco2-final`` runs the ECO stage of release 1.1
on its final database, ``make eco2-equiv`` proves the result equal to the patched RTL, ``make
eco2-diff`` shows that release 1.1's netlist differs from it at the seven changed registers
alone and lacks the added flop, and ``make eco2-ports`` compares the ready outputs' slack
with release 1.1's at SS and FF. Run record e02 gives the figures.

Design review
-------------

The change was reviewed from the documents alone, at each phase of both resets and with
pulses of one and two cycles (Design review, Review of release 1.2). Its 13 findings were all
in the documents, which now state each port's last and first handshake, the response
channels and the reset latencies. A write whose data and address straddle the AXI port's
closing stays open, as in release 1.1. Run record s08 is the sign-off of the result.
