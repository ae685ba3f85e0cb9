Release 1.1 ECO: AXI port closed ahead of a core reset
======================================================

The ECOs of releases 1.1 to 1.4 under this folder (with ``flow/eco_function.tcl``,
``flow/metal_eco.tcl``, ``tools/eco_equiv.mk`` and their sign-off configurations) are
outside the build and CI. Their changes are in ``rtl/`` and ``tb/`` from release 2.0, and
they run as written here at commit be4fdd9.

Release 1.0 could take one AXI access on the first ``cfg_clk`` edge of a core reset, and
answered it with SLVERR, although no port may accept a transfer while the logic behind it is
in reset. This folder holds the change that closes the port in time, as patches on copies of
``rtl/`` and ``tb/``. The release's own sources, scripts and database stay as they are.

Finding
-------

The AXI ready outputs are registers on ``cfg_clk``, so the value that decides a handshake on
one ``cfg_clk`` edge is set on the edge before, two ``clk`` cycles earlier. In release 1.0 the
core reset took effect two ``clk`` edges after its first synchronizer stage sampled the pin.
When that edge is a ``cfg_clk`` edge, the ready flops were last set on the edge where the pin
was first sampled, when nothing in the block could know of the reset yet. No change on the
AXI side alone can close the port in time at that phase: the core side has to learn of the
reset later than the port does.

Change
------

``rtl.patch`` gives ``intc_reset_sync`` a parameter ``HOLD_CYCLES`` and an output
``rst_n_ahead``. The core reset synchronizer holds its reset for two more ``clk`` cycles, so
the core side resets four to five cycles after the pin. The configuration bridge closes the
AXI port on ``rst_n_ahead``, which is low while either hold flop holds the reset, and keeps
it closed on the core reset itself until ``init_busy`` takes over. A reset that the first
stage sampled on one edge alone thus still closes the port without a gap. The configuration reset
is unchanged. Test mode still bypasses both synchronizers.

``tb.patch`` adds the bench case ``reset_axi``, which the ``reset_core`` run also runs since
sign-off allows twelve runs, and moves the reset latency that two existing runs expect to
the 1.1 figure. ``make eco-bench-on-release`` runs the case alone on release 1.0's RTL,
where it must fail.

Cells touched
-------------

The ECO's edits come from ``scripts/eco_patch.py``, which finds the registers whose inputs
differ between the synthesized release and patched RTL, and copies their input cones into
the release's final database.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - cells
     - change
   * - ``u_core_reset.g_hold.hold_stage[0]``, ``[1]``
     - added flops, on the ``clk`` leaf of the synchronizer
   * - ``u_core_reset.second_stage``
     - input from ``hold_stage[1]`` in place of ``first_stage``
   * - ``u_axi_slave.axi_awready``, ``axi_wready``, ``axi_arready``
     - input cones rebuilt with ``rst_n_ahead`` and the core reset
   * - 41 gates and two delay cells
     - added: the new input cones, and hold at ``axi_arready`` (run record e01)
   * - ``u_core_reset._07_``, ``_51454_``
     - removed: they drove only the old inputs

``make eco-final`` runs the ECO on the release's database, ``make eco-equiv`` proves its
netlist equal to the patched RTL, and ``make eco-diff`` shows that the release netlist
differs from it at the four changed registers alone.
