s02: whole sign-off on r07
==========================

The whole sign-off, ``signoff run signoff/adapazari_intc.toml -D build=build/r07 -j 4
--record``, ran on the r07 layout (the flow of commit 9fe6e2e, RTL frozen at 540fe1b) from
22:16 to 02:29, 15,178 s, with every tool's time-out tripled (``patience = 3``). It shared
the machine only with two short trials of the power grid (see below), which used one
core and a few gigabytes at a time. The console summary is kept beside this record as
``s02-report-excerpt.txt``; ``--record`` wrote ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL**. 27 checks pass, ``ir`` fails, and frozen, antenna, rebuilt,
levels and faults have nothing to judge (record had no earlier figures to compare).

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - check
     - result
     - notes from the report
   * - lock, design, size, placement, structure, grid
     - pass
     - structure: 88 listed latches (scan lockups), 13 constant outputs, 8 unread inputs
   * - lvs
     - pass, 7 of 7
     - the kit has no LVS deck: metal and vias traced to the cells' pins; the SRAMs are
       taken as their LEF pins
   * - equiv
     - pass, 6 of 6
     - compared with scan_en = 0; the 24 scan outputs are not compared
   * - macros, crossings
     - pass, 7 of 7 and 15 of 15
     - rst_n and trst_n schemes are listed with a reason and not verified
   * - routing
     - pass, 6 of 6
     - 602,383 um of signal wire, 1,028,017 vias, no router violation
   * - coverage, bench
     - pass
     - lines 100%, branches 100%; 17 of 17 bench items
   * - rtl
     - pass, 7 of 7
     - 7 of 43,203 compare points rest on 20,000 random cycles, not on a proof
       (``u_axi_slave.axi_rdata[29]``, ``[30]``, ``u_cfg_bridge.response_data[29]`` and
       four more)
   * - parasitics, corners
     - pass
     - one set of RC rules serves the slow and the fast corner
   * - slack
     - pass, 105 of 105
     - worst setup +26.7 ps at SS, worst hold +8.4 ps at FF, every mode; paths through the
       SRAMs are estimates (typical views only)
   * - electrical
     - pass, 31 of 31
     - neither Liberty nor the SDC limits fanout
   * - clocks, sdc, constrained, exceptions
     - pass, 55, 49, 40 and 3 items
     - clock skew 39.5 ps, port skew 18.0 ps, latest arrival 247 ps (cfg_clk, SS);
       cfg_rst_n, rst_n and trst_n are timed by set_max_delay alone
   * - power
     - pass, 5 of 5
     - 110.5 mW at TT on the workload run, 100% of pins annotated; of it 91.0 mW is
       SRAM (see below)
   * - **ir**
     - **fail, 0 of 2**
     - VDD 22.8% (160 mV), VSS 15.3% (107 mV), against 2.4%
   * - drc
     - pass, 3 of 3
     - the deck ran on 44 of the die's 216 windows; 31,023 markers lie in 15 rules that
       stock blocks break too, and are not judged
   * - gatesim
     - pass, 24 of 24
     - every bench run on the synthesized and the final netlist, from three random
       starts and from all ones
   * - mutants
     - pass, 2 of 2
     - 28 of 30 (93.3%) over all modules, 18 of 20 (90.0%) in control logic; survivors
       listed below
   * - goals
     - pass, 2 of 2
     - events_per_kcycle 2000 (at least 2000), latency_max_cycles 136 (at most 140)

The failing lines::

    FAIL  ir           0 of 2 items passed, 12055 s
            fail drop/VDD: 22.791 % (at most 2.4), 160 mV at gen_bank[10].u_bank.u_sram.u_macro (8.395, 98.16)
            fail drop/VSS: 15.283 % (at most 2.4), 107 mV at gen_bank[0].u_bank.u_sram.u_macro (8.395, 11.376)
            note: static, with ideal supplies: VDD at the 27 points of power.sources; VSS at the 27 points of power.sources

Static drop
-----------

Worst drop in each 1 um bin, black none to red 160 mV, drawn by ``scripts/drop_map.py``
from the report's voltage tables (VDD left, VSS right):

.. image:: pictures/s02-drop-vdd.png
   :width: 360

.. image:: pictures/s02-drop-vss.png
   :width: 360

Diagnosis, from the report's power table and voltage tables:

- Of the 110.5 mW, the 24 SRAMs take 91.0 mW. The kit's fakeram7_64x28 Liberty gives each
  clock edge 1.345 pJ, 3.3 mW an SRAM at 1.175 GHz, since the sweep clocks every bank every
  cycle; sign-off then adds the locked ``macro_mw`` of 0.5 mW to each (``signoff help
  layout``: it is added to each instance). Each SRAM so counts at 3.8 mW, where the
  Statement of Work (Targets, IR drop) counts each SRAM at 0.5 mW, an estimate. The locked
  item therefore misstates the requirement; it is listed as ``lock_power_macro_mw`` in
  ``signoff/pending``. The logic takes 19.6 mW.
- All 24 SRAMs stand in the two bank columns in the west third of the die, so about
  91 mW is drawn from x = 1 to 50 um. The drop grows northward along the columns, from
  27 to 40 mV at the banks beside the VDD bump at (25, 25) um to 160 mV at the top two
  banks, 50 um from the nearest VDD bumps, (25, 25) and (75, 75).
- The grid's M8 and M9 straps run only under the bump rows and columns (three pairs in
  each 16 um band), so between the bands the current runs in M7 and below. The worst
  standard cell (149 mV) is at the west edge next to the top bank; the mean over all cells
  is 29 mV on VDD and 24 mV on VSS, 4.2% and 3.4% by themselves.

Planned fix: an M8 and M9 mesh between the bump bands (run r08), and the
SRAM power as the Statement of Work states it, which needs the locked item changed. With
the locked item as it is, the west third of the die draws about 15 W/mm2, and no grid fed
from a 50 um bump array has been seen to hold 2.4% at that density on ASAP7.

DRC beyond the judged rules
---------------------------

Sign-off judged the deck's rules and passed the GDS; the 31,023 markers of the 15 rules
that stock blocks also break were not judged. Two trials outside the flow show where the
largest classes come from (not committed; the deck is the kit's):

- the stock flow's own small example on ASAP7 (gcd), through the same deck, gives
  V4.M5.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2, V1.S.4, LIG.S.4-5 and GATE.S.1 markers; the last
  two lie inside the kit's cells;
- the power grid of r07 alone, in a 30 x 20 um window, gives 888 V4.M5.AUX.2, 444
  V2.M3.AUX.2, 116 V6.M7.AUX.2 and 96 V5.M6.AUX.2 markers: the grid builder's via stacks
  put 24 nm cuts on 0.12 um M5 straps and 0.544 um M7 straps, where the rule wants a cut
  as wide as the wire. With 24 nm M5 straps and 0.288 um M7 straps the V4, V2 and V6
  markers went away, and the grid builder's 46 x 46 nm M4 fill patches in each stack
  raised 444 V3.M4.AUX.2 instead.
- V5.M6.AUX.2 flags every cut of the kit's own wide M6_M5 power via, whose cuts are
  exactly as tall as the 0.288 um M6 strap: the deck compares the cut with the M6 edges
  along the wire (M6 runs horizontally), not across it as it does for V3 on M4.

These are listed as weaknesses; no pending row is needed, since the check passes.

Mutants that survive
--------------------

- all, 1: ``rtl/intc_mbist.sv:130``, ``compare_valid[0] <= 1'b0`` stuck at 0: a lost reset
  that cannot be seen while reset is held for more than one cycle.
- all, 21: ``rtl/intc_update_engine.sv:326``, ``table_response_uncorrectable`` stuck at 1
  in the correct state; an earlier reading of the engine found it to have the same
  effect as the original, which is not proved.
- control, 92: ``rtl/intc_update_engine.sv:342``, ``retarget_wait && retarget_step >=
  RETARGET_DELAY1`` stuck at 0 in the idle condition.
- control, 102: ``rtl/intc_cfg_bridge.sv:119``, ``request_toggle != request_seen``
  inverted as the condition that loads ``request_wdata``.

Each needs a better test. Two cases added to the ``bist`` run after this run, a
one-cycle reset in the middle of a BIST and a BIST start swept across a retarget write's
wait, pass on the RTL and do not kill mutants 1 and 92.
