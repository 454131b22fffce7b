Cores grown inside the fixed dies
=================================

The capture and dispatch mends (run 24) left the base at 46.56% starting
utilization against 46% and stepping B at 54.81% against its planned
54.04%, and the floorplan check passed only because the utilization item
was listed as a miss. Run 26 sizes both cores for the mended netlists
inside the dies that were fixed at RTL freeze, and lays every
the base and B out again in a new folder at ``THREADS=8``: a clone
brought to 57dc128, 6844fc9 and a999518 as they were committed, with the
synthesized netlists of runs 24 and 25 copied in. They are what ``make``
gives from these sources, so no synthesis stage ran again. ``eco1`` and
``eco2`` were not laid out on the new base.

Utilization
-----------

With both mends taken out of the sources (a scratch copy, synthesis and
floorplan only), the base's cells take 8,840.7 um2 and start at 46.02%,
as before the mends. With them the cells take 9,020.8 um2, so the mends
cost 180.1 um2 in the base and 218 um2 in B (against B's 8,835.6 um2 of
its first synthesis). The window of the floorplan check is 0.1 point, so
the base needs a saving of 152 to 219 um2 and B one of 190 to 247 um2.

* ABC's area script in place of its speed script (``ABC_AREA = 1``, a
  scratch copy, synthesis and floorplan only) gives 9,226.8 um2 of cells,
  47.17% in the base, more than the speed script. It was not taken
  further.
* A cheaper mend cannot give that much: the whole of both mends is
  180 um2, and the saving needed in B is more than that.
* The dies stay, and the cores grow inside them. The die-area goals leave
  15 um2 (base) and 51 um2 (B), so the dies cannot grow, but the core
  margins can shrink. The base's core of 217.512 x 155.52 um sits at
  (1.62, 2.16) um in its die of 220.752 x 159.84 um, and B's of 200.88 x
  143.64 um at (1.512, 1.08) um in its die of 203.904 x 146.88 um. Both
  are on whole sites and rows and keep the lane macros' M4 pins on
  tracks.

The floorplan check on the stitched databases::

   PASS  utilization at floorplan: 46.00% (target 46.00% within 0.1 points)
   PASS  aspect: core 217.51 x 155.52 um, 1.399
   check_floorplan: 0 failed

   PASS  utilization at floorplan: 54.05% (target 54.04% within 0.1 points)
   PASS  aspect: core 200.88 x 143.64 um, 1.398
   check_floorplan: 0 failed

``signoff run --early`` on the base's stitched database passed its four
checks (``SIGNOFF PARTIAL``, as an early run is). The grid generator now
warns where a core M5 strap runs along a lane macro's halo: 43 times
``PDN-0195`` (vias between M2 and M5 removed) at x = 77.706 um in the
base, and 61 times ``PDN-0110`` (no M4 to M5 via) at x = 169.238 um over
B's east lane macro. Neither warning appeared before.

Placement and route
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base, run 24
     - Base, run 26
     - B, run 24
     - B, run 26
   * - placement, setup / hold
     - +131.1 / +10.3 ps
     - +112.9 / +3.8 ps
     - +74.0 / +10.0 ps
     - +94.7 / +9.4 ps
   * - global route after repair
     - +22.2 / +10.1 ps
     - -5.6 / +10.0 ps
     - +25.3 / +9.5 ps
     - +26.1 / +10.0 ps
   * - detailed route, extracted
     - +5.9 / +1.4 ps
     - -42.0 / -3.1 ps
     - +26.1 / +0.4 ps
     - +0.0 / -1.9 ps

Neither global route overflowed, and both detailed routes left no
marker. The base's worst paths after the route end at the descriptor
queue's one-hot read pointer (``read_select``), from the pointer itself
through the queue's valid tree and dispatch's pop term, which then fans
out to all 128 bits through three buffers. The launching register's clock
arrives 101 ps after the capturing one's (487.6 against 386.6 ps at SS).

Timing ECO
----------

The base's ECO stage repaired on the extracted parasitics (101 cells new,
resized or moved, WNS +7.5 ps on its estimate) and then routed the 242
changed nets incrementally, which stopped::

   [ERROR DRT-1231] Pin u_ingress/u_desc_queue/entries\[2111\]$_DFF_P_/SE does not have access point

It stopped the same way with ``pin_access`` run before the route. That
register was not touched. B's incremental ECO routes had stopped with the
same error in runs 19 and 25. Since a999518 every level takes B's three
passes, each of which repairs and then routes every net again, followed
by the driver swap (``eco_swap.tcl``, 6844fc9): a driver that the last
extraction finds over the slew or capacitance limit takes its SLVT twin,
which has the same footprint and pins. On run 25's B database it swapped
the one buffer behind run 25's slew miss (4 pins at 320.9 ps at FF) and
left setup and hold as they were.

Three passes
------------

With a999518 the base's ECO stage ran again from its route; B's went on
from its first pass (below). The flow's report at the start of each pass
(after the previous full route) and after the last one::

   pass                  base setup / hold       B setup / hold
   1 (after route)       -41.98 / -3.09 ps       +0.01 / -1.88 ps
   2                      +3.51 / -10.52 ps     +10.98 / -0.04 ps
   3                      -3.27 / -5.23 ps      +16.76 / -1.43 ps
   after pass 3          +21.34 / -12.73 ps     +11.69 / +3.09 ps

Each pass repaired to its margins of 5 ps, and each full route then moved
the base's worst hold by 10 to 18 ps. B's driver swap found nothing to
swap. The base's last hold miss is one pin at FF::

   Startpoint: u_config/parse_enable$_SDFFE_PP0P_
   Endpoint: u_ingress/u_header_fifo/g_slice[1].u_regfile/u_macro
                        207.8  207.8   clock network delay (propagated)
                             357.1   data arrival time
                      326.6  326.6   clock network delay (propagated)
                             -12.7   slack (VIOLATED)

The read enable comes from dispatch through ``u_dispatch/_6244_`` and one
buffer, ``u_ingress/u_header_fifo/place5025``, which feeds all four
macros of that column, and the macro's clock arrives 119 ps after the
launching register's. A slower twin of that buffer (LVT to RVT, tried in
a scratch session) mends hold to -5.8 ps and takes setup at the other
macros to -0.2 ps, so no Vt change on the shared path mends it.

In a scratch folder a fourth pass from the base's third-pass database
repaired hold (28 cells) and then destroyed every wire but kept the
global-route guides, the second cure of the sign-off command's notes on
closing ("asap7, at 20,000 cells and more"). Its route left 0 markers in
17 minutes, and the extraction read setup +30.71 ps and hold +4.07 ps:
hold moved by 0.9 ps in that route, against 10 to 18 ps with a new global
route. It left 15 pins of one lane 2 net at up to 326.5 ps of slew, whose
driver has no faster twin, so the driver swap stopped. The stage was not
changed to this route before the end of the run.

B's first pass and the scripts
------------------------------

B's first pass ended with its database written and then stopped on
``Ambiguous command name "e"`` at line 197 of ``eco_timing.tcl``: the
script had been edited in the run's folder while the pass was running,
and OpenROAD reads a script as it goes. The database of the pass was
complete (8 leaf splits, every net routed). The rest of the stage was run
by hand from it with the rule's commands at a999518, whose passes do for
B what the pass before did, and ``make`` then wrote the final database
and GDS with ``-o`` on the ECO database, since the stage's stamp had
changed. The comments of ``flow/b.mk`` and ``flow/b/settings.tcl`` changed
after the run.

Feed points
-----------

The core M9 straps are placed from the core's edge and the bumps from the
die's, so the straps moved 0.54 um (base) and 0.648 um (B) against the
bumps. Six VSS feed points in each design now fall off the straps under
their pads: the grid writes 81 VDD and 60 VSS feed points in the base (66
before) and 60 VDD and 54 VSS in B (60 before). The sign-off configurations read
the committed copies (``signoff/*.power.toml``), which still held the old
points, so B's first sign-off run failed ``rebuilt``::

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail signoff/hosho_ipp_b.power.toml: differs from build/hosho_ipp_b/power_sources.toml

Both copies were written again from the new databases, and B's sign-off
was run again.

Sign-off
--------

B's own checks on its patched sources and final database passed:
``XCHECK PASS``, ``MACRO EDGES PASS``, ``SCAN PASS``, and the floorplan
check with 0 failed items (54.05%, SLVT 19.5% of 66,054 cells, 630 spares
each within 2.1 um of its point, 16 chains of 1,003 to 1,027 flops). Its
second sign-off run (``-j 4 --record``), with the feed points written
again::

   SIGNOFF OPEN hosho_ipp_b (not signed off): 27 passed; open: equiv; not applicable: lock, frozen, antenna, levels, faults, record

with setup +11.689 ps at SS, hold +3.094 ps at FF (+15.4 at SS), shift
setup +127.7 ps, no slew or capacitance violation, a drop of 1.57%
(VDD) and 1.54% (VSS), 57.81 mW, and 100% of lines and branches.
``equiv`` left 38 of the 84 spare flops undecided, as in run 25, on its
``tool:`` row.

The base's own checks: ``XCHECK PASS``, ``MACRO EDGES PASS``, ``SCAN
PASS`` on the final database (run again alone, after a first run beside
the other checks stopped when two ``make`` runs wrote the same stamp
file), and the floorplan check with 0 failed items (46.00%, SLVT 20.2%
of 64,629 cells). Its sign-off run (``-j 2 --record``) failed two checks::

   fail hold/func/FF: -0.012734 ns (at least 0), u_config/parse_enable$_SDFFE_PP0P_/QN to u_ingress/u_header_fifo/g_slice[1].u_regfile/u_macro/ren_in; 1 of 33692 endpoints miss
   fail port_skew/func/SS/clk_core: 0.063792 ns (at most 0.05), u_ingress/u_desc_queue/read_gray[1]$_SDFFE_PP0P_/CLK at 0.4518, mean 0.388; 7 of 58 port registers over

::

   SIGNOFF FAIL hosho_ipp (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, levels, faults, record

with setup +21.342 ps at SS, shift setup +188.9 ps, a drop of 1.69% (VDD)
and 1.68% (VSS) with the new feed points, 58.76 mW, 99.8% of lines and
99.6% of branches, and DRC, LVS and routing clean.

Both misses stand in ``signoff/pending`` (added after the run). ``eco1``
and ``eco2`` were not laid out on the new base, and neither ``make
handoff`` nor ``make b-handoff`` was run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 24
     - Base, run 26
     - B, run 25
     - B, run 26
   * - starting utilization
     - 46.56%
     - 46.00%
     - 54.81%
     - 54.05%
   * - setup at SS
     - +7.9 ps
     - +21.3 ps
     - +9.3 ps
     - +11.7 ps
   * - hold at FF
     - +5.2 ps
     - -12.7 ps
     - +0.05 ps
     - +3.1 ps
   * - slew at FF
     - met
     - met
     - 320.9 ps at 4 pins
     - met
   * - port skew (worst clock)
     - 32.0 ps
     - 63.8 ps
     - 39.6 ps
     - 48.7 ps
   * - verdict
     - PASS
     - FAIL
     - FAIL
     - OPEN (``equiv`` only)
