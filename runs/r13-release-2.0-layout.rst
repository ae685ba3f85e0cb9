r13: the layout of release 2.0
==============================

r13 is the first layout since r12 built from RTL, for release 2.0. The RTL holds every
change of releases 1.1 to 1.4, which were ECOs on r12, now folded into ``rtl/`` (db979f6),
and the two mends of the ECC report (c42c87f): a correctable error is reported ahead of an
uncorrectable one among the banks read in a cycle, and ``STATUS.table_busy`` covers scrubs.
The flow, its settings and the constraints are r12's, with one stage more. The spare cells
that release 1.3 added by an ECO are now placed by the flow itself, in a spare stage on the
filled layout (``flow/spares.tcl``, plan ``flow/settings/spares.tcl``), which writes the
final database. The run was made in the working tree at 4 threads, stage by stage, and the
figures below are from its stage summaries and from sign-off's timing, logic and layout
checks on its final database (``--only``, with its own output folder).

.. image:: pictures/r13-final.png
   :width: 480

The spare stage failed once. Release 1.3's plan put the cluster at the configuration
reset's synchronizer at a fixed point (4.00, 59.16) um, where r12's placement had put that
synchronizer. In r13 the synchronizer sits in the next gap of the west bank column, at
about (9, 67.5) um, and the cluster's 21 cells spread 10.99 um from their centre, over the
plan's 10 um (``spares.txt``: ``FAIL: c33 spreads 10.99 um``). The two clusters beside the
reset synchronizers are now planned at the cell that drives each reset
(``u_config_reset.u_bypass`` and ``u_core_reset.u_bypass``), so they follow the placement.
On the second run c33 spreads 3.45 um and c36 2.15 um, the widest cluster is c32 (9.58 um)
and the farthest standard cell lies 19.45 um from a cluster, against 20.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r12 (release 1.0), with e01 to e04
     - r13 (release 2.0)
   * - synthesized cells
     - 84,311 (release 1.4's RTL, s10)
     - 84,042
   * - placed cells after the spare stage
     - 90,451 (e04)
     - 89,237, of which 777 spare and tie cells
   * - setup at SS, hold at FF, by the flow after the route ECO
     - +10.6 ps, +11.0 ps (e04)
     - +14.8 ps, +8.3 ps
   * - global route overflow, router DRC
     - 0, 0
     - 0, 0
   * - setup at SS, hold at FF, by sign-off (every mode)
     - +24.3 ps, +10.5 ps (s10)
     - +26.5 ps, +7.1 ps
   * - starting and routed utilization (own check)
     - 65.57%, 74.8% (s10)
     - 65.47%, 74.0%
   * - SLVT share (own check)
     - 2.4% (s10)
     - 5.3%
   * - scan chains (own scan shift on the final netlist)
     - 24, 14,009 flops
     - 24, 14,011 flops
   * - wire length
     - 605,737 um (s10)
     - 571,407 um

The worst setup path at SS runs from ``u_broadcast.copy_priority[307]`` to the compare tree
of core 17 (+26.5 ps), the kind of path that bound r12. The worst hold path at FF runs from
event port 1's source register into the source state (+7.1 ps), 3.4 ps less than in r12's
releases; it is positive in every mode, and the flow's hold margin was not changed.

Sign-off on r13's database passed size, placement, structure, grid, crossings, equiv, rtl,
macros, routing, parasitics, electrical, slack (105 of 105), corners, exceptions,
constrained, clocks and sdc. Its power and ir checks could not run, because the bench was
being edited in the working tree at that moment and did not build (``the bench does not
build``); they, and the function, DRC and LVS checks, were left to the whole sign-off s11.
The own checks ran on r13 and passed but check-drop, which reads the power of a whole
sign-off run and found none (``FAIL: missing .../power/instances.tsv``).
