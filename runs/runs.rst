Runs
====

Records: `01 <01_first_synthesis.rst>`_ (synthesis and lane count),
`02 <02_first_placement.rst>`_ (lane channels, scan enable constraints),
`03 <03_own_checks.rst>`_ (own checks on bad inputs),
`04 <04_first_clock_tree.rst>`_ (first clock tree, stopped),
`05 <05_clock_tree_scan_order.rst>`_ (scan order on the tree, hold repair),
`06 <06_first_route.rst>`_ (first routing, ECO crash),
`07 <07_first_signoff.rst>`_ (first whole sign-off run),
`08 <08_second_signoff.rst>`_ (second run, leaf and strap fixes),
`09 <09_third_signoff.rst>`_ (third run, only the static drop open),
`10 <10_clean_signoff.rst>`_ (gated macro clocks and FIFO macro grids, first
``make signoff`` from a clean checkout),
`11 <11_eco1.rst>`_ (overrun stop ECO),
`12 <12_eco2.rst>`_ (PCP trust ECO, over its cell limit),
`13 <13_eco2_unit_ports.rst>`_ (PCP trust behind unit ports, second and
third attempts at the cell limit),
`14 <14_clean_three_revisions.rst>`_ (``make signoff`` over all three
revisions from a clean checkout),
`15 <15_eco2_written_patch.rst>`_ (PCP trust as a written patch, floor
count, within the cell limit),
`16 <16_clean_release.rst>`_ (``make signoff`` over all three revisions
from a clean checkout, release 1.1),
`17 <17_b_first_synthesis.rst>`_ (stepping B: first synthesis and outline),
`18 <18_b_floorplans.rst>`_ (stepping B: floorplan candidates through
global route),
`19 <19_b_closure.rst>`_ (stepping B: full flow, timing ECO, sign-off),
`20 <20_clean_release.rst>`_ (``make signoff`` over all four
configurations from a clean checkout, stopped when memory ran out;
release 1.2),
`21 <21_clean_four.rst>`_ (``make signoff`` over all four configurations
from a clean checkout, to the end; ``eco2`` rebuilt with other clock
leaves),
`22 <22_eco_leaf_order.rst>`_ (the same clean folder at the commit that
orders the ECO stage's clock leaves by name),
`23 <23_clean_final.rst>`_ (``make signoff`` over all four configurations
from a clean checkout of the final flow; ``--release`` on B),
`24 <24_mends_four.rst>`_ (capture and dispatch mends: the base and
``eco1`` laid out and signed off again, ``eco2``'s written patch stale, B
stopped in its timing ECO),
`25 <25_eco2_b_mends.rst>`_ (``eco2``'s written patch carried over and
signed off; B's timing ECO in three full passes, its slew 0.9 ps over at
FF),
`26 <26_grown_cores.rst>`_ (cores grown inside the fixed dies to 46.00%
and 54.05%; the base and B laid out again with three full ECO passes and
the driver swap; the base's hold 12.7 ps short at one FIFO macro),
`27 <27_port_registers.rst>`_ (late port registers hung on their own
clock buffer, ECO routes on the kept guides; the base, ``eco1``, ``eco2``
and B laid out on the grown cores; the base and ``eco1`` signed off,
``eco2`` short of hold and setup, B open on its ``equiv`` row),
`28 <28_flavour_swaps.rst>`_ (flavour swaps after the ECO route;
``eco2`` signed off on run 27's layout with 17 cells swapped),
`29 <29_clean_threads.rst>`_ (clean builds at ``THREADS=4`` and 8; the
ECO route's thread count pinned; the base, ``eco1`` and ``eco2`` built
and signed off again from empty folders),
`30 <30_eco_slew_checks.rst>`_ (the last steps of ``make signoff`` on
8f26f97; slew mends and a clock slew check at TT in the ECO revisions'
flavour stage, which leave the signed-off databases as they are).
Sign-off figures of the last recorded run of each configuration are in
``signoff.csv``: the base, ``eco1`` and B from run 27, ``eco2`` from
run 28 (run 29 gave the base, ``eco1`` and ``eco2`` the same figures
without recording them).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / MAC (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01_first_synthesis.rst>`_
     - 4c95e2a
     - synthesis
     - +194 (ideal, no wires)
     - 0
     - +2 (ideal)
     -
     -
     - 8,813 cells + 6,395 macros
   * - `02 <02_first_placement.rst>`_
     - 0fc330a
     - placement
     - -0.1 / +326 (ideal clocks)
     - -0.2
     - +10.0 at FF
     - 0 (estimate)
     -
     - 10,189 cells, 50.1%
   * - `04 <04_first_clock_tree.rst>`_
     - beb5e77
     - clock tree, stopped in hold repair
     - -171 (scan enable only)
     - -184,456
     - -67.9 at FF
     -
     -
     -
   * - `04 <04_first_clock_tree.rst>`_ (second run)
     - 1e7ef95
     - clock tree, stopped in hold repair
     - +22.3 after setup repair
     - 0
     - -67.9 at FF before repair
     -
     -
     -
   * - `05 <05_clock_tree_scan_order.rst>`_
     - a9fdbbd
     - clock tree and repair
     - +22.5 (SS, placement parasitics)
     - 0
     - +10.0 at FF, 2,180 hold buffers
     -
     -
     - +1.3% in hold repair
   * - `06 <06_first_route.rst>`_
     - a9fdbbd
     - detailed route, ECO crashed
     - +11.0 (extracted, before ECO)
     - 0
     - -4.0 at FF before ECO
     - 0
     - 0 router markers
     - 770 mm global wire
   * - `07 <07_first_signoff.rst>`_
     - before 2e61d76
     - whole sign-off run
     - +0.4 (sign-off)
     - 0
     - -3.0 at FF
     - 0
     - 18,720 beyond stock
     - 10,626 cells, 51.7%
   * - `08 <08_second_signoff.rst>`_
     - 2e61d76
     - whole sign-off run
     - +26.3 (sign-off)
     - 0
     - -1.8 at FF
     - 0
     - 6 beyond stock
     - 10,640 cells
   * - `09 <09_third_signoff.rst>`_
     - 69d088a
     - whole sign-off run
     - +35.4 (sign-off)
     - 0
     - +4.1 at FF
     - 0
     - 0 beyond stock
     - 10,640 cells, 51.8%
   * - `10 <10_clean_signoff.rst>`_
     - a47a7f2
     - ``make signoff`` from a clean checkout
     - +6.3 (sign-off)
     - 0
     - +5.5 at FF
     - 0
     - 0 beyond stock
     - 10,727 cells
   * - `11 <11_eco1.rst>`_
     - 4421539
     - ``eco1`` on run 10, sign-off
     - +6.3 (sign-off)
     - 0
     - +5.5 at FF
     - 0
     - 0 beyond stock
     - 16 cells added, 4 removed
   * - `12 <12_eco2.rst>`_
     - 4421539
     - ``eco2`` on run 11, sign-off
     - -110.6 (sign-off)
     - -1,952 over 83 endpoints
     - +5.1 at FF
     - 0
     - 0 beyond stock
     - 306 cells added, 42 removed
   * - `13 <13_eco2_unit_ports.rst>`_
     - 55375d8
     - ``eco2`` on run 11, sign-off
     - -9.3 (sign-off)
     - -70.4 over 13 endpoints
     - +5.6 at FF
     - 0
     - 0 beyond stock
     - 199 cells added, 4 removed
   * - `14 <14_clean_three_revisions.rst>`_
     - 9482aaf
     - all three revisions from a clean checkout, sign-off
     - +6.3 base, +6.3 ``eco1``, +5.5 ``eco2`` (sign-off)
     - 0
     - +5.5 to +5.6 at FF
     - 0
     - 0 beyond stock
     - ``eco2``: 199 cells added, 4 removed
   * - `15 <15_eco2_written_patch.rst>`_
     - 2b6a820
     - ``eco2`` on run 11, sign-off
     - +6.1 (sign-off)
     - 0
     - +5.5 at FF
     - 0
     - 0 beyond stock
     - 149 cells added, 0 removed
   * - `16 <16_clean_release.rst>`_
     - 2b6a820
     - all three revisions from a clean checkout, sign-off
     - +6.3 base, +6.3 ``eco1``, +6.1 ``eco2`` (sign-off)
     - 0
     - +5.5 at FF
     - 0
     - 0 beyond stock
     - ``eco2``: 149 cells added, 0 removed
   * - `17 <17_b_first_synthesis.rst>`_
     - 5ca1fff
     - B synthesis, outline
     - 
     - 
     - 
     - 
     - 
     - 8,836 cells + 6,541 macros in a core of 28,453 (54.04%)
   * - `18 <18_b_floorplans.rst>`_
     - 5ca1fff
     - B candidates (a), (b) at global route
     - (a) -7.9, (b) +18.3 (global route)
     - (a) -29.4, (b) 0
     - (a) +9.0, (b) +9.3
     - 0, 0
     - 
     - (a) 60.1%, (b) 61.0% utilization
   * - `19 <19_b_closure.rst>`_
     - 5b5a666
     - B, sign-off
     - +14.8 (sign-off)
     - 0
     - +3.0 at FF
     - 0
     - 0
     - 10,927 cells + 6,541 macros, 61.8%
   * - `20 <20_clean_release.rst>`_
     - 5b5a666
     - clean checkout, stopped by memory: base to GDS and own checks, B through its timing ECO
     - base byte for byte release 1.1's; no verdict
     - 
     - 
     - 0
     - 0
     - 
   * - `21 <21_clean_four.rst>`_
     - 70f8fd5
     - clean checkout, all four to sign-off: PASS, PASS, PASS, B OPEN (equiv)
     - base +6.3, eco1 +6.3, eco2 +6.1, B +14.8
     - 0
     - +5.5, +5.5, +5.4, +3.0 at FF
     - 0
     - 0
     - as runs 10, 11, 19; eco2 not release 1.1's layout
   * - `22 <22_eco_leaf_order.rst>`_
     - df10adb
     - run 21's folder, ECO revisions redone: PASS, PASS, PASS, B OPEN (equiv)
     - eco2 +6.1 (as release 1.1)
     - 0
     - eco2 +5.5 at FF
     - 0
     - 0
     - 
   * - `23 <23_clean_final.rst>`_
     - f5cd77b
     - clean checkout, all four to sign-off: PASS, PASS, PASS, B OPEN (equiv)
     - base +6.3, eco1 +6.3, eco2 +6.1, B +14.8
     - 0
     - +5.5, +5.5, +5.5, +3.0 at FF
     - 0
     - 0
     - as runs 10, 11, 15, 19; DEF and netlists release 1.1's and run 19's
   * - `24 <24_mends_four.rst>`_
     - d21782f
     - clean checkout, finished by hand: base PASS, eco1 PASS, eco2 patch stale, B stopped in its timing ECO
     - base +7.9, eco1 +7.9
     - 0
     - base +5.2, eco1 +5.2 at FF
     - 0
     - 0
     - base 60,559 synthesized cells, 46.56% at floorplan
   * - `25 <25_eco2_b_mends.rst>`_
     - 16b1103, f60244d
     - run 24's folder: eco2 PASS; B FAIL (slew at FF), equiv open
     - eco2 +4.7, B +9.3
     - 0
     - eco2 +3.7, B +0.05 at FF
     - 0
     - 0
     - eco2 150 cells added; B 66,282 cells, 54.81% at floorplan
   * - `26 <26_grown_cores.rst>`_
     - 57dc128, a999518
     - new folder: B OPEN (equiv only); base FAIL (hold at FF, port skew)
     - base +21.3, B +11.7
     - 0
     - base -12.7, B +3.1 at FF
     - 0
     - 0
     - base 46.00%, B 54.05% at floorplan; die 35,285 and 29,949 um2
   * - `27 <27_port_registers.rst>`_
     - 41d1594, 55f4cc9, 7e23934
     - run 26's folder: base PASS (also ``--release``), eco1 PASS (also ``--release``), eco2 FAIL (hold at FF, setup), B OPEN (equiv only)
     - base +6.9, eco1 +2.4, eco2 -3.2, B +15.9
     - eco2 -4.8, others 0
     - base +4.0, eco1 +4.0, eco2 -11.8, B +4.3 at FF
     - 0
     - 0
     - port skew 24.6 ps (base, run 26: 63.8); eco1 23 cells added, eco2 150
   * - `28 <28_flavour_swaps.rst>`_
     - fbc3c89
     - run 27's folder: eco2 PASS; eco1 unchanged (no swap); B's ``equiv`` row tried again, still open
     - eco2 +5.9
     - 0
     - eco2 +2.0 at FF
     - 0
     - 0
     - eco2: 150 cells added, 17 swapped in flavour
   * - `29 <29_clean_threads.rst>`_
     - 7ec08f4
     - fresh clones, empty folders: base, eco1 and eco2 to GDS and SIGNOFF PASS; eco1 also at ``THREADS=4`` (byte for byte the same)
     - base +6.9, eco1 +2.4, eco2 +5.9
     - 0
     - base +4.0, eco1 +4.0, eco2 +2.0 at FF
     - 0
     - 0
     - as runs 27 and 28
   * - `30 <30_eco_slew_checks.rst>`_
     - 8f26f97 (tail of ``make signoff``), db8a312 with the new flavour stage
     - eco1 patch and route as run 29; new flavour stage on run 29's eco1 and eco2: databases byte for byte the same
     - as run 29
     - 0
     - as run 29
     - 0
     - 0
     - as runs 27 and 28
