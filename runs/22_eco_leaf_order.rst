ECO stage's clock leaves in name order, in run 21's clean folder
================================================================

Commit df10adb changes only ``flow/scripts/eco_apply.tcl``: its
``leaf_nets`` returns the clock leaves in the order of their names, so that
a tie in distance no longer depends on memory addresses (run 21). The
clean folder of run 21 (a fresh clone of 70f8fd5, built from an empty
``build/``) was advanced to df10adb with ``git pull``, and ``make signoff
THREADS=4`` was started there at 11:35 with an empty environment, as in
run 21. The stages are redone when their inputs' content changes, so the
base's and B's stages stood, as did the ECO revisions' syntheses. Both
ECO stages ran again. ``eco1``'s came out byte for byte run 21's
``5_2_eco.odb`` (its leaves have no ties), so its finish stood; ``eco2``'s
netlist comparison, patch, ECO stage, finish and GDS ran again. The
macro edge counts, the floorplan checks on the base and B, both frozen
checks, the scan shift simulation of ``eco2`` and all four sign-off runs
ran again; the four-state checks and the other scan shift simulations
stood on their stamps from run 21, since their inputs did not change.
CI ran on a fresh clone of df10adb beside it.

Timeline::

   11:35  make signoff started
   11:59  eco1 ECO stage (same bytes as run 21's)
   12:09  base sign-off: SIGNOFF PASS hosho_ipp: 30 passed
   12:23  eco2 ECO stage; 12:28 eco2 GDS
   13:02  the two ECO sign-off runs and B's sign-off ended; make exited with 0

Verdicts::

   SIGNOFF PASS hosho_ipp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hosho_ipp_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hosho_ipp_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN hosho_ipp_b (not signed off): 29 passed; open: equiv; not applicable: frozen, antenna, levels, faults

Own checks run here: ``MACRO EDGES PASS`` on the base's and B's sources,
0 failed items in ``scripts/check_floorplan.tcl`` on the base and on B, 0
failed items in ``scripts/check_frozen.tcl`` on ``eco1`` and ``eco2``, and
``SCAN PASS`` on ``eco2``.

Byte for byte, with ``cmp`` against release 1.1's files (copied from the
working build before the run): ``eco1``'s and ``eco2``'s ``6_final.def``
and ``6_final.v`` are equal, and so is ``eco2``'s chain table. With run
21, the base's, ``eco1``'s and ``eco2``'s DEF and netlists from this clean
folder are release 1.1's, and B's are run 19's. ``eco2``'s sign-off
figures equal release 1.1's: setup +6.097 ps, hold +5.453 ps at FF,
648,328 um of wire.

This is not one ``make signoff`` from an empty ``build/`` at the final
commit: run 21 built everything from empty at 70f8fd5, and this run
redid, at df10adb, the stages whose inputs df10adb changed. Later commits
change only documents and run records.

CI on a fresh clone of df10adb with an empty HOME and environment passed
in 1,026 s beside this run's ECO stages.
