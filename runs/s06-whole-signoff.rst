s06: whole sign-off at the last bench commit, and the hand-off's models at FF
==============================================================================

``make signoff SIGNOFF_THREADS=8`` ran in a fresh clone of commit ee00396 with an empty
build folder of its own, from 17:26:39 to 18:53:29 UTC (5,210 s, the flow's rebuild from
synthesis included). The commit holds the design of release 1.0 unchanged and the bench of
0eaf678 (the case tap-ir-no-shift), whose gate-level and mutant checks had not been run
before. The sign-off command (1.6d) ran every check with eight threads, and the project's
own checks followed. The machine also ran the hand-off work below, in timing sessions of
two to four threads that lasted under a minute each.

Verdict: **SIGNOFF OPEN**, exit 0. 28 checks pass, ``ir`` fails on both rows, and both are
on ``signoff/pending`` with a reason that starts with ``tool:``. frozen, antenna, rebuilt,
levels and faults have nothing to judge. The own checks pass, 8 of 8, and ``make signoff``
exits 0. The summary lines and the own checks' lines are kept as ``s06-report-excerpt.txt``.

.. image:: pictures/r12-final.png
   :width: 480

The layout is r12 again: the final DEF is the same file as in s05 (sha256 ccb64982...), and
the GDS differs from s05's only in the dates that the library and each cell record (1,536
bytes, same length), so the picture of r12 was not drawn again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - s05 (66f7b9f)
     - s06 (ee00396)
   * - checks passed, open
     - 28, ir
     - 28, ir
   * - worst setup at SS, hold at FF
     - +24.2 ps, +10.5 ps
     - +24.2 ps, +10.5 ps
   * - workload power at TT
     - 98.2 mW (SRAMs 79.0)
     - 98.174 mW
   * - static drop, VDD and VSS
     - 4.7291%, 5.1133%
     - 4.7291%, 5.1133%
   * - own drop analysis at 0.5 mW an SRAM
     - 1.25%, 1.23%
     - 1.25%, 1.23%
   * - own analysis at sign-off's count
     - 4.64%, 5.03%
     - 4.64%, 5.03%
   * - bench items, lines, branches
     - 17, 804 of 804, 418 of 419
     - 17, 804 of 804, 419 of 419
   * - mutants caught, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - DRC markers in rules not judged
     - 46,361
     - 46,361
   * - run time
     - 4,600 s, alone
     - 5,210 s, flow included, shared

The two ``tool:`` rows were tried again, as each session does: with the same command
version, configuration and layout, sign-off gives the same drop to the last digit, and the
rows stay open with their reasons. The bench case tap-ir-no-shift brings branch coverage
back to 419 of 419, and the gate-level check passes all 24 runs on the final netlist with
it. The mutant check catches 29 of 30 and 18 of 20, and its survivors are 21, 92 and 102,
which the unit proofs of m02 show invisible in functional mode.

Hand-off: the models are nominal
--------------------------------

``make handoff`` then ran in the same clone at commit f948077, on the same build and
sign-off run, in 19 s: 23 files. That commit writes the port comparison at FF as well as SS,
each in a timing session of one corner, and checks that the models' clock-to-output arcs
fall from SS through TT to FF, since a model written with several corners loaded gets the
slow corner's delays in its fast view. All 252 arcs fall (TT at a median 0.709 of SS, FF at
0.767 of TT; the largest 450.6, 316.6 and 239.1 ps), and the check fails on three equal
corners (``make handoff-cases``).

The first comparison at FF, run on a build with the same DEF and the boundary constraints
of release 1.0, read the FF model
16.3 ps optimistic in hold at ``scan_out[0]``. Its path report showed why: at FF the block's
earliest and latest arrival at ``scan_out[0]`` are 210.5 and 239.0 ps with the 5% derates
and 221.5 and 227.6 ps without them, and the model gives 219.1 and 225.2 ps. The model
writer builds each arc from the cells' delays without the derates, so the models are
nominal. Release 1.0's notes and boundary constraints said the opposite ("derates, which
the timing models already carry") and left the derates out. From f948077 each mode's
boundary SDC sets the block's 0.95 and 1.05 on cells and nets, and the SRAMs' own 10% is
listed as left out, since it cannot reach inside the model. With them (model minus block,
positive where the model is optimistic)::

    corner  check                  ports  most optimistic        most pessimistic
    SS      setup                  286    +4.5 at scan_in[5]     -29.9 at axi_bvalid
    SS      setup, max delay only  3      +221.7 at cfg_rst_n    +48.2 at trst_n
    SS      hold                   286    +13.0 at tms           -29.9 at axi_bvalid
    FF      setup                  286    +1.9 at tdi            -15.3 at axi_rdata[10]
    FF      setup, max delay only  3      +132.6 at rst_n        +32.3 at trst_n
    FF      hold                   286    +5.4 at scan_out[0]    -15.1 at axi_bresp[1]

Before, at SS: +16.3 in setup (``link_req_ready``) and +31.7 in hold (``scan_out[0]``); at
FF: +8.2 in setup and +16.3 in hold. Setup binds at SS and hold at FF, so the chip keeps
4.5 ps of setup and 5.4 ps of hold margin at the block's ports when it times with the
models. The rest of the hold difference at ``scan_out[0]`` lies in the boundary
constraints: their clock arrivals come from the view sessions, which have no driving cell
on the clock pins, and the block's own constraints put a BUFx2 there (about 7.7 ps at FF).
The three resets are bound by ``set_max_delay`` alone, which the model turns into a setup
arc, and only the block's figure holds for them. The timing models, netlists, abstract,
SPEF, scan order and TAP map are the same files as in s05's hand-off; the constraints,
port tables and notes differ as described.

Not run: no antenna check (the kit has no antenna rules), no LVS against a device netlist
(no deck), no DRC outside the 44 windows that the deck drew, no timing at TT in the flow
(sign-off times TT), and no hand-off comparison at TT.
