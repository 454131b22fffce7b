Gated macro clocks, FIFO macro grids, whole run from a clean checkout
===================================================================

Run 09 failed only the static drop, VDD 4.56% and VSS 4.16% against 2.5%,
at the header FIFO macros. Its power report gave the eleven macros 63.9 of
88.1 mW, because the kit's Liberty charges 1.345 pJ on every macro clock
edge and every macro was clocked each cycle. This run carries the fixes at
that cause and is the first ``make signoff`` from a clean checkout with an
empty ``build/``, at ``THREADS=4``.

Cause of the drop
-----------------

We split run 09's drop by layer with OpenROAD's ``analyze_power_grid`` on
a copy of its final database, with sign-off's instance power, layer
resistances and feed points (which reproduce 31.9 and 29.1 mV exactly).
Each layer group was then shorted in turn, from the feed points down::

   group          VDD (g_slice[5])   VSS (g_slice[6])
   M9, V8, M8          9.1 mV            13.4 mV
   V7, M7, V6         14.7 mV             8.1 mV   32 nm M7 straps, 3 a rail over a column
   M6, V5, M5          5.2 mV             4.9 mV   core straps at 5.4 um
   V4, M4              2.9 mV             2.7 mV   M5 into the macro M4 bars
   total              31.9 mV            29.1 mV

The thin M7 straps over the 16.7 um FIFO columns carry most of it.

Fixes
-----

* Macro clock gates (ef40ac7). Every macro clock pin is behind its own
  clock gate, open only in a cycle that accesses the macro. The tree stage
  sizes each gate to ICGx8DC, places it at its pin and drives it from the
  branch above the nearest register leaf (DR11).
* FIFO macro grids (e530b51). Each FIFO column has a macro grid of its own:
  M5 straps at 1.08 um on every M4 bar, M6 at 2.7 um and one M7 pair every
  24 tracks, down from M8. The feed points are unchanged.
* The floorplan takes the outline of RTL freeze as fixed numbers, and
  floorplan, global placement and placement apply the don't-use list
  (port buffers are now BUFx2, where run 09 had HB3xp67).

Both grid candidates were judged on run 09's placed database with gated
macro power before this run was started::

   grid                           macro power   VDD      VSS
   unchanged                      ungated       4.52%    4.12%
   unchanged                      gated         2.26%    2.07%
   M7 pair every 12 tracks        gated         1.38%    1.60%
   M7 pair every 24 tracks        gated         1.54%    1.76%

The 24-track grid was taken, since it uses half the M7 tracks over the
columns for 0.16 points more drop.

The run
-------

The first pass took 1 h 22 min from an empty ``build/`` to GDS. Its timing
ECO stage split a clock leaf for the first time, and named the new buffer
and its net alike, so every sign-off check that reads the final netlist
stopped in Yosys and the scan simulation did not compile::

   eco: clknet_1_0__leaf_u_ingress\/u_desc_queue\/g_entry\[36\].entry_clk split, 6 of 12 registers moved to clock_leaf_split_0
   ERROR: Cannot add cell `\clock_leaf_split_0' because a signal with the same name was found

The net was renamed (50ce408) and ``make signoff`` was resumed in the same
checkout, which redid the timing ECO, fill and GDS (57 min including the
sign-off run). That sign-off run failed only because the drop now passed
under the stale pending row. The row was removed (a47a7f2) and
``make signoff`` was run once more, which redid only the checks (30 min)
and ended in::

   PASS  ir           2 of 2 items passed, 852 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1620 s
   SIGNOFF PASS hosho_ipp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The scan simulation, the four-state check, the macro edge count and the
floorplan check passed in the same ``make signoff``. ``runs/signoff.csv``
is recorded from this run. Every stage from synthesis to GDS was built in
this checkout, so the base revision is signed off at a47a7f2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - setup at SS (``func``)
     - +35.4 ps
     - +6.3 ps
   * - hold at FF (both modes)
     - +4.1 ps
     - +5.5 ps
   * - setup in ``shift`` at SS
     - +157.7 ps
     - +129.2 ps
   * - static drop VDD / VSS
     - 4.56% / 4.16%
     - 1.55% / 1.78%
   * - power on the workload (TT)
     - 88.1 mW
     - 58.3 mW
   * - register clock slew, worst at TT
     - 50.6 ps
     - 48.2 ps
   * - port skew core / MAC at SS
     - 22.1 / 25.7 ps
     - 48.3 / 27.5 ps
   * - hold buffers after the tree
     - 2,180
     - 2,516
   * - macro data pins, worst hold at FF (flow)
     -
     - +10.5 ps at global route, +6.1 ps extracted
   * - DRC markers beyond the stock ones
     - 0
     - 0
   * - synthesized cells / die area
     - 59,415 / 35,285 um2
     - 59,434 / 35,285 um2

The worst setup path ends on the enable of a FIFO read gate, whose
ICGx8DC asks 106 ps of setup::

   slack setup/func/SS  0.006311 ns, u_ingress/u_desc_queue/read_select[112]$_SDFFE_PP0P_/QN
                        to u_ingress/u_header_fifo/g_slice[3].u_regfile/u_read_gate/u_icg/ENA
   slack hold/func/FF   0.005479 ns, g_lane[1].u_lane/g_window[0].window[292]$_DFF_P_/QN
                        to u_config/config_read_data[12]$_DFFE_PP_/SI
   ir drop/VDD          1.5527 % (at most 2.5), 10.9 mV at u_ingress/u_header_fifo/g_slice[1].u_regfile/u_macro
   ir drop/VSS          1.7791 % (at most 2.5), 12.5 mV at u_ingress/u_header_fifo/g_slice[2].u_regfile/u_macro

The macro clocks arrive a little later and spread wider than with the
leaf buffers. At the tree stage (SS, placement parasitics) the ``clk_core``
macro pins read 396 to 459 ps, mean 428, against 392 to 422 ps, mean 414,
in run 09, with the registers at a mean of 400 ps in both. That took 336
more hold buffers and narrowed the macro read paths and the gate enables.

Own checks on the final database: ``MACRO EDGES PASS`` (each FIFO macro
1.00 write and 1.00 read edge a frame, graph macros 6.00 edges a frame
over the three lanes), ``XCHECK PASS`` for both reset orders, ``TRACE
PASS`` and ``SCAN PASS`` on 16 chains, and the floorplan check with 0
failed. The ECO room item reads 2,549 um2 of free area around dispatch,
1,442 um2 around the classifier and 1,259 um2 around the lane stage C
registers, 15,101, 8,540 and 7,459 cells of the mean size.

Mutants: 29 of 30 caught in the whole draw and 18 of 20 in the control
draw, both over their bars. The survivors are 107 and 109 of run 09 and a
new one, 9, where a FIFO macro's write enable is stuck high. With the
gate, that pin is sampled only on an edge that the same enable opened.
