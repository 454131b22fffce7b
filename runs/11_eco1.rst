ECO 1, overrun stop
===================

The overrun stop (``eco/eco1.patch``) ends a walk as ``TRUNCATED`` when its
next base reaches byte 64. In RTL it is one compare on the top bits of the
existing base sum in stage C of each lane, ORed into ``finishing``. The
revision was built by ``make eco1`` on the netlist-frozen database of run
10 (commit 4421539 for the ECO scripts) and signed off with
``signoff/hosho_ipp_eco1.toml``.

The patch
---------

The patched RTL was synthesized as the base is. Every endpoint of the
routed database's netlist was proved against it, which found 24 changed
register inputs, eight in each lane::

   registers added 0, removed 0
   changed endpoints: 24
     register g_lane[0].u_lane/result_status[1] D
     register g_lane[0].u_lane/walk_a[67] D
     ...
   patch from build/hosho_ipp_eco1/eco_problems/variant5, 16 cells
   patch check: every endpoint is proved equal to the patched netlist
   patch masters: AND2x2 2, AO21x1 3, INVx1 4, NOR2x1 1, OR2x2 3, OR3x1 3

ABC's ``runeco`` built the smallest patch over existing nets. A cone copy
of the same endpoints would have needed 143 to 154 cells (variants 0 and
3). Four gates were left dead and swept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - instances added / removed / resized / moved
     - 16 / 4 / 0 / 0
   * - nets routed again
     - 47
   * - router markers after the ECO route
     - 0
   * - equivalence of the layout with the patched netlist
     - pass (``equiv``, 6 of 6 items)
   * - ``[frozen]`` against the base
     - pass (ports, pins, pin order, outline, clock tree, M8, M9)
   * - macros and grid against the base (``scripts/check_frozen.tcl``)
     - 11 macros unchanged, 89,383 supply shapes and vias unchanged
   * - scan shift simulation
     - ``TRACE PASS``, ``SCAN PASS``

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 10)
     - eco1
   * - setup at SS (``func``)
     - +6.3 ps
     - +6.3 ps
   * - hold at FF
     - +5.5 ps
     - +5.5 ps
   * - static drop VDD / VSS
     - 1.55% / 1.78%
     - 1.55% / 1.77%

The new gates sit beside the stage C logic that they join and lengthen no
path that sets the worst slack.

Verdict
-------

The first sign-off run passed every check but ``record``, since
``runs/signoff.csv`` had no row for the revision yet. ``make eco1-signoff
SIGNOFF_ARGS=--record`` was then run once more and ended in::

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hosho_ipp_eco1: 30 passed; not applicable: antenna, levels, faults, record

The goals read 16 cells added and 0 moved against 150 and 400. The
patched bench covers 100% of the patched RTL's lines and branches, and the
workload power is 57.4 mW. ``eco1`` is signed off.
