All three revisions from a clean checkout
==========================================

``make signoff THREADS=4`` was run on a fresh clone of commit 9482aaf with
an empty ``build/`` folder and an empty HOME. The target builds the base to
GDS, runs the own checks on its final database, then runs the base's
sign-off beside the two ECO stages, and the two ECO sign-off runs beside
each other.

Timeline at ``THREADS=4``::

   11:53  clone, synthesis
   13:02  base GDS (69 minutes)
   13:10  own checks on the base passed, base sign-off and the ECO stages start
   13:40  base sign-off: SIGNOFF PASS hosho_ipp: 30 passed
   13:42  eco1 GDS
   14:12  eco2 GDS
   14:53  both ECO sign-off runs ended, make exited with 0

The own checks on the final base database gave ``XCHECK PASS``, ``MACRO
EDGES PASS``, ``SCAN PASS`` and 0 failed items in
``scripts/check_floorplan.tcl``. The base's DEF and netlist are byte for
byte those of run 10, and the SPEF files differ only in their date line.

Both ECO revisions came out with DEF files byte for byte those of the
working build, where the ``eco1`` release run and the ``eco2`` recording run
were made. Their sign-off runs here::

   OPEN  goals        4 of 5 items passed
   SIGNOFF OPEN hosho_ipp_eco2 (not signed off): 30 passed; open: goals
   SIGNOFF PASS hosho_ipp_eco1: 31 passed; not applicable: antenna, levels, faults

``eco1``'s scan shift simulation, macro and grid check passed, as did
``eco2``'s (15,790 flops on 16 chains). ``eco2`` adds 199 instances and
removes 4, and moves none. Its setup at SS is +5.5 ps, hold +5.6 ps at FF,
the worst drop 1.77% (VSS), and only the cell goal is open.

What was not run: the release bars were applied in the working build
(``signoff run --release``) to the base database of run 10 and to the
``eco1`` database of the ECO scripts of 9482aaf, which equal the ones
here. ``make handoff`` was run in the working build, not in this clone.

