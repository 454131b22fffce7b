eco2 closed by flavour swaps after its route
============================================

Run 27 laid ``eco2`` out on the grown base and its sign-off run failed on
slack alone: setup -3.2 ps at SS on two FIFO read clock-gate enables, and
hold -11.8 ps at FF on 10 endpoints. Run 28 adds a stage after the ECO
route that changes only the threshold-voltage flavour of cells
(fbc3c89), runs it on run 27's routed ``eco1`` and ``eco2`` databases in
run 27's folder at ``THREADS=8``, and signs ``eco2`` off.

The misses
----------

A one-corner session with sign-off's Liberty files, its parasitics
(``parasitics/FF.spef`` and ``SS.spef`` of run 27's ``eco2`` run) and
``constraints/func.sdc`` gave sign-off's figures to 0.01 ps. The hold
misses at the new outer-tag flops ``tag_c_n`` have one frozen gate
between a window register and the flop (an ``OA222x2`` at SLVT), and the
flop is clocked about 50 ps after the window register (0.2405 against
0.1894 ns at FF for lane 2's ``tag_c_n[2]``). Their setup slack is 500
ps or more. Hold slack at those inputs, in ps, with the patch's four
hold buffers as run 27 placed them (lane 0 bits 0 and 2, lane 2 bit 1):

.. list-table::
   :header-rows: 1

   * - corner
     - lane 0, bits 0 to 3
     - lane 1, bits 0 to 3
     - lane 2, bits 0 to 3
   * - FF
     - +36.1, -8.0, +15.3, +36.7
     - -4.7, -6.0, -4.4, +34.1
     - -6.6, -3.1, -11.8, +5.9
   * - SS
     - +75.2, -9.4, +37.1, +70.8
     - +1.3, -8.0, -0.1, +72.0
     - +2.6, +17.8, -2.6, +29.1

With the seven frozen gates of the missing inputs at RVT (``replace_cell``
in the same session) the FF figures became -0.9 (lane 0 bit 1), +2.1 to
+3.6 (lane 1), +1.2, +4.1 and -3.9 (lane 2), and every SS figure +11.8 or
more; setup through those gates stayed above 219 ps. An ``HB4xp67``
(the delay cell of the flow's hold repair) in place of a patch buffer
added about 35 ps at FF. Moving the patch's four buffers would need a
new layout of the patch and left lane 1 at 2 to 4 ps; that was written
and not run. The setup misses run from
``u_desc_queue/read_select[124]`` through 11 cells, most of them LVT or
RVT, to ``u_header_fifo/g_slice[3]`` and ``[7]``'s read-gate enables.

A flop's flavour is not part of the frozen clock tree: sign-off's frozen
check on a scratch copy of the final database with lane 1's
``window[117]`` flop at RVT and its gate ``_10057_`` at RVT gave ``PASS
frozen 8 of 8 items passed`` (``clock_tree: frozen.except allows 48
changes``, as before).

Flavour swaps
-------------

``flow/scripts/eco_vt.tcl`` (fbc3c89) runs after the ECO stage, which
now writes ``5_2_route.odb``, on parasitics that ``eco_extract.tcl``
writes in a session of its own. For every endpoint below 2 ps of hold it
gives the path's cells, nearest the endpoint first and the launching flop
last, the next slower flavour of their own type; for every endpoint
below 2 ps of setup the next faster. A swap stands only if the
endpoint's slack grows, the other side's slack through the cell stays
above 2 ps or does not fall, a flop's own D, SI and SE keep their setup
and hold in the same way, the design's worst slack on either side does
not fall below 2 ps, and no more pins are over their slew or capacitance
limits. Clock gates, latches, clock-tree cells and macros are never
swapped. Its first try read ``sta::worst_slack_cmd`` for the design's
worst setup and got -470 ps after one swap where ``report_checks`` gave
-3.2 ps, so the stage reads the worst slack from ``find_timing_paths``.

``eco_apply.tcl`` is unchanged but for the stage name it writes, so run
27's routed databases of ``eco1`` and ``eco2`` were renamed
``5_2_route.odb`` and taken as built (``make eco1 eco2 -o
build/hosho_ipp_eco1/5_2_route.odb -o build/hosho_ipp_eco2/5_2_route.odb``).

``eco1``: ``pass 1, 0 swaps for hold, 0 for setup``. Its new
``5_2_eco.odb`` is byte for byte run 27's (SHA-256 2a2e739a...), so its
finish and GDS stamps stood and its sign-off of run 27 holds for the same
``6_final.odb`` and ``6_final.gds``.

``eco2``: on the flow's own extraction the start was setup -3.21 ps and
hold -11.78 ps, and 4 passes made 24 swaps on 17 cells::

   eco vt: pass 1, 21 swaps for hold, 1 for setup
   eco vt: pass 2, 1 swaps for hold, 0 for setup
   eco vt: pass 3, 1 swaps for hold, 0 for setup
   eco vt: pass 4, 0 swaps for hold, 0 for setup
   worst slack max 5.90
   worst slack min 2.03
   eco vt: 24 cells swapped

* the seven frozen ``OA222x2`` gates before ``tag_c_n`` of lane 0 bit 1,
  lane 1 bits 0 to 2 and lane 2 bits 0 to 2, SLVT to RVT;
* five window flops of lanes 0 and 2 (``window[117]`` to ``[119]``),
  LVT to RVT, for the lane 0 bit 1 and lane 2 bits 0 and 2 inputs;
* three flops whose scan outputs reach scan inputs short of hold
  (``u_dispatch/skid_header[134]``, ``u_dispatch/header[145]``,
  ``u_ingress/u_capture/lost_count[30]``), LVT to RVT;
* ``g_lane[0].u_lane/u_graph/place6178``, a buffer before lane 0's graph
  macro data pin, LVT to RVT;
* ``u_ingress/u_header_fifo/place5024``, the last buffer of the read-gate
  enable, LVT to SLVT, for setup (-3.21 to +5.90 ps; hold through it
  +49.4 to +46.8 ps).

Finish and GDS then ran on the new database (``worst slack max 5.90``,
``worst slack min 2.03`` on the final extraction).

Sign-off of eco2
----------------

``make eco2-signoff SIGNOFF_ARGS=--record``: ``XCHECK PASS`` stands
from run 27 on the same patched sources (``make`` had nothing to do),
``MACRO EDGES PASS``, ``SCAN PASS`` (16 chains, all 16,084 flops),
``check_frozen: 0 failed``, and::

   SIGNOFF PASS hosho_ipp_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record

setup +5.90 ps at SS (shift +161.5 ps), hold +2.03 ps at FF, +8.27 ps at
SS and +8.42 ps at TT in both modes, port skew 24.4 ps (``clk_core``)
and 34.8 ps (``clk_mac``, limit 64), drop 1.68%, 57.95 mW, 664,819 um of
wire, 100% of lines and branches; 150 cells added, 0 removed, 0 moved,
17 resized (the flavour swaps), and ports, pins, pin order, outline,
clock tree and M8/M9 unchanged. The SLVT share, counted on the final
netlist as the floorplan check counts the base, is 20.1% of 64,820
cells. The record run wrote the new figures to ``runs/signoff.csv``.

With ``--release`` (``--out build/signoff_release/hosho_ipp_eco2``)::

   SIGNOFF PASS hosho_ipp_eco2: 30 passed; not applicable: lock, antenna, levels, faults

``make eco2-handoff`` then wrote ``eco2``'s views from the new final
database, and its four mode SDC checks passed (``SDC CHECK PASS`` for
``func`` and ``shift`` at SS and FF).

Rebuild of eco2
---------------

To check that the committed flow gives this database from ``eco1``'s,
run 28's ``eco2`` folder was moved aside and ``make THREADS=8 eco2 -o
build/hosho_ipp_eco1/5_2_route.odb`` rebuilt it in the same folder
(patched sources, synthesis, patch, ECO stage, flavour stage, finish and
GDS; about 1 hour 40 minutes, 84 of them in the ECO stage, beside CI).
The ECO stage took the same path (DRT-1231, 1,124 markers on the kept
guides, a new global route, 0 markers), and ``eco_patch.tcl``,
``5_2_route.odb``, ``5_2_eco.odb``, ``6_final.odb``, ``6_final.def`` and
``6_final.v`` came out byte for byte as before; the GDS was not compared
byte for byte.

Stepping B
----------

B's ``equiv`` row was tried again with signoff 1.6d on run 27's
database (``--only equiv``): 38 of 16,150 registers' next states
undecided, all spare flops, as before. The row stays.
