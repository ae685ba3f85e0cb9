Release 1.3: spare cells
========================

Release 1.3 is release 1.2 with spare gates in the layout, so that a later fix can be made in
metal alone. Its function is release 1.2's: the RTL, the bench and the synthesized netlist are
1.2's, and the only change is a scripted stage on release 1.2's final database. The sources,
scripts and patches of releases 1.0 to 1.2 are unchanged, so ``make`` still rebuilds each of
them exactly.

Plan
----

The specification (Floorplan, Spare cells) derives the plan: 37 clusters of 19 RVT spares
and 2 tie cells, 777 cells in all, spaced so that every standard cell lies within 20 um of a
cluster, with clusters beside the reset synchronizers, the west and east port logic, the
presenters and the TAP. ``spares.tcl`` here lists the plan's figures and nothing else.

Stage
-----

``flow/spares.tcl`` runs on release 1.2's final database. For each cluster it queries the rows,
the placed cells and the hard placement blockages for the free sites nearest the planned
point, fill counting as free, and places the cells there, widest first. Every cell of
release 1.2 is locked, and the legalizer runs once to show that it moves nothing. Fill is taken
out only under a new cell and made again beside it. Each spare's inputs go to the cluster's two
tie cells in turn, its outputs stay open, and spares and ties are fixed and dont_touch. Only
the tie nets are routed, and the router may move neighbouring wires where their pin access
needs the tracks. The stage writes the table of clusters (``spares.csv``, and
``spares.txt`` as text), fails when a standard cell lies farther than 20 um from every
cluster's centre, and the table fails when a cluster spreads over more than 10 um.

``make eco3-final`` runs the stage, its checks, the GDS and the pictures; ``make eco3-equiv``
proves 1.3's netlist equal to release 1.2's patched RTL; ``make eco3-ports`` compares the
ready outputs with release 1.2's at SS and FF; ``make eco3-checks`` runs the project's own
checks on 1.3's netlist and layout. ``make signoff`` builds releases 1.0 to 1.3 and signs
1.3 on ``signoff/adapazari_intc_eco3.toml``, whose [frozen] table keeps release 1.2's ports,
pins, outline, clock tree and placement with only the spare and tie cells excepted, and whose
goals come from the plan. Run record e03 gives the figures, and s09 the sign-off.
