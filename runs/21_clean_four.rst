All four configurations from a clean checkout; eco2 rebuilt with other clock leaves
===================================================================================

``make signoff THREADS=4`` was started at 07:28 on a fresh clone of commit
70f8fd5 with an empty ``build/`` folder, an empty HOME and an empty
environment (only ``PATH``, ``HOME`` and ``TMPDIR`` set), with nothing
else running on the machine. At that commit the target builds the base
and stepping B side by side with the own checks on the base, waits for
B's flow, then runs the base's sign-off beside the two ECO stages, then
B's own checks and sign-off beside the two ECO sign-off runs.

Timeline at ``THREADS=4`` (file times)::

   07:28  clone; both syntheses done by 07:30
   08:37  base detailed route; 08:38 B's
   09:02  base GDS (94 minutes, beside B's flow)
   09:09  own checks on the base passed
   09:15  B's first timing ECO pass (every net routed again); 09:29 second pass
   09:34  B GDS
   10:05  base sign-off: SIGNOFF PASS hosho_ipp: 30 passed
   10:07  eco1 GDS
   10:43  eco2 GDS
   11:22  eco1 and eco2 sign-off: SIGNOFF PASS
   11:32  B sign-off: SIGNOFF OPEN hosho_ipp_b (equiv); make exited with 0

The run took 4 hours 4 minutes. The least free memory, sampled each
minute, was 0 GB at 11:00 (4 GB at 10:59), with B's sign-off beside the
two ECO sign-off runs; before that last step it was 17 GB (at 08:26, both
detailed routes running). This record first gave only the 17 GB; the
samples were read again for run 23.

Verdicts::

   SIGNOFF PASS hosho_ipp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hosho_ipp_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hosho_ipp_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN hosho_ipp_b (not signed off): 29 passed; open: equiv; not applicable: frozen, antenna, levels, faults

Own checks: ``XCHECK PASS`` (both reset orders) and ``MACRO EDGES PASS``
on the base's and on B's sources, ``SCAN PASS`` on the final databases of
all four configurations, 0 failed items in ``scripts/check_floorplan.tcl``
on the base and on B, and 0 failed items in ``scripts/check_frozen.tcl``
on ``eco1`` and ``eco2``.

Byte for byte
-------------

Compared with ``cmp`` against the working build, whose base, ``eco1`` and
``eco2`` are release 1.1's and whose B is run 19's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Same bytes
     - Different bytes
   * - base
     - ``1_synth.v``, ``6_final.def``, ``6_final.v``
     - ``6_final.odb``, ``6_final.gds``
   * - ``eco1``
     - ``1_synth.v``, ``6_final.def``, ``6_final.v``
     - 
   * - ``eco2``
     - ``1_synth.v``, ``frozen.v``, ``patched.json``, ``eco_patch.tcl``
     - ``scan_chains_tree.tsv``, ``6_final.def``, ``6_final.v``
   * - B
     - ``1_synth.v``, ``5_route.odb``, ``6_final.def``, ``6_final.v``
     - ``5_2_eco_1.odb``, ``5_2_eco.odb``, ``6_final.odb``, ``6_final.gds``

So the base, ``eco1`` and B came out as before, but ``eco2`` did not: its
patch was the same, and its ECO stage put three of the 48 new registers
on other clock leaves or chain places (``g_lane[1].u_lane/tag_c_n[2]``,
``tail_tag_n[2]`` and ``tail_tag_n[3]``; 32 lines of the netlist differ).
The rebuilt ``eco2`` still passed sign-off (setup +6.099 ps, hold +5.415
ps at FF, 648,334 um of wire, against release 1.1's +6.097 ps, +5.453 ps
and 648,328 um), but it is not release 1.1's layout.

Cause: ``leaf_nets`` in ``flow/scripts/eco_apply.tcl`` returned the leaf
nets sorted as database handles, whose text follows memory addresses, and
a new register takes the first of the leaves at the least distance. With
leaves at equal distances the choice then depended on where the database
sat in memory. The stage's leaf and chain step was run alone (the script
stopped after it, 54 s a run, from release 1.1's ``eco1`` database) five
times: the original order twice, the leaves in the order of their names,
and in the order of their database IDs, for ``eco2``, and the name order
for ``eco1``. Each gave release 1.1's chain table and, read from
``6_final.v``, release 1.1's clock leaf and scan input for each new
register; run 21's netlist differed from them on the three registers
above.

Fix (commit df10adb): ``leaf_nets`` returns the leaves in the order of
their names. Run 22 rebuilds both ECO revisions with it.

Other sorts of database handles remain in stages of the base and B: the
nets whose wires ``eco_timing.tcl`` destroys and the nets that
``scan_order.tcl`` clears of dead buffers. There the order decides only
the order of deletions, and those stages rebuilt byte for byte in runs
16, 20 and 21; they were left as they are, since a change would redo the
base's and B's stages.

equiv on B, tried again
-----------------------

``signoff run signoff/hosho_ipp_b.toml --only equiv`` on the working
build's B (run 19's database, signoff 1.6d) gave the same 35 undecided
spare flops, and again with ``patience = 4`` in a scratch copy of the
configuration: ABC's SAT step runs with a fixed conflict limit of 1,000
either way. The ``tool:`` row stays.
