Port registers, kept guides and all four laid out on the grown cores
=====================================================================

Run 26 left the base with two sign-off misses on the grown core (hold
-12.7 ps at FF at a header FIFO read enable, ``clk_core`` port skew
63.8 ps against 50 ps), and ``eco1`` and ``eco2`` not laid out on it. Run
27 changes the timing ECO stage and lays the base, B, ``eco1`` and
``eco2`` out again in run 26's folder at ``THREADS=8``, from run 26's
routed databases (``5_route.odb``), which ``make`` kept since nothing
before the timing ECO changed.

Port skew
---------

Sign-off's port skew is the distance of each register at a port from the
arrival of the constraints' reference pin, which ``at_mean_arrival``
picks as the register nearest the mean arrival of all the clock's
registers (midway between early and late, at SS). The registers at ports
are those that a port's cone meets first: the 16 chains' first and last
flops, the 18 result registers and, through ``res_ready``, the 18 of the
skid entry behind them, 58 of ``clk_core``; 286 of ``clk_mac``. A scratch
script that counts them so and takes arrivals so gave, on run 26's last
timing ECO database, exactly sign-off's figure: mean 388.0 ps, worst
+63.8 ps at ``u_ingress/u_desc_queue/read_gray[1]``, 7 over.

The seven were chain ends in the descriptor queue's read registers
(chains 5, 7, 8 and 9), on four leaves of the south-west corner. Their
tree walks from ``clkbuf_4_0_0_clk_core_regs`` (395 ps, at x = 80.8,
y = 42.7 um) to leaves near y = 10 um, 70 um away, which arrive at 476
to 480 ps (the flow's own max arrival); the nearest early leaves nearby
are behind clock gates. At the routed database before the timing ECO the
worst was already +58.6 ps, and each whole-block global route of run 26
added to it.

The timing ECO (9d53707) now finds those registers, and hangs every one
more than 4% of the period after the mean on one new buffer, driven from
the net up its branch whose arrival plus the tree's own delay for the
distance comes nearest the mean. The delay is fitted over every buffer
pair of the built tree (0.525 ps/um + 30.7 ps in the base). In the first
pass::

   eco: 58 port registers of clk_core, mean arrival of its registers 401.2 ps at SS, worst port register +58.6 ps, 7 later than 40.0 ps after the mean
   eco: 7 port registers of clknet_leaf_0_clk_core_regs, clknet_leaf_174_clk_core_regs, clknet_leaf_181_clk_core_regs, clknet_leaf_175_clk_core_regs moved to port_clock_buffer_0 on clknet_2_0_0_clk_core_regs, estimated at 386.1 ps against the mean 401.2 ps

The next pass read the worst port register of ``clk_core`` at -24.3
ps, and the pass after at +23.8 ps (the pass does not name which
register). Sign-off of the final database gave 24.6 ps, at
``read_select[118]``, one of the seven, 24.6 ps before the mean. B had
no port register over the 4% mark, so nothing of B's was moved.

Kept guides
-----------

Each repairing pass now routes every signal net on the guides of its
incremental global route (9d53707), as the sign-off command's notes on
closing describe, instead of a new global route of the whole block, and
runs ``repair_design`` with 10% margins whatever the start. A first
start stopped at once: the change had dropped ``split_leaf`` (41d1594
defines it again). The base's passes, from run 26's ``5_route.odb``:

.. list-table::
   :header-rows: 1

   * - pass
     - start setup (ps)
     - start hold (ps)
     - repair
     - route
   * - 1
     - -41.98
     - -3.09
     - 8 leaves split, 7 port registers moved, 6 buffers for slew, 28 hold buffers; 112 cells
     - 19 min 40 s, 0 markers
   * - 2
     - -3.66
     - -0.11
     - 2 leaves split, 4 buffers for slew, 8 hold buffers; 60 cells
     - 13 min 46 s, 0 markers
   * - 3
     - -2.55
     - -20.03
     - 2 leaves split, 55 hold buffers; 97 cells
     - 21 min 17 s, 0 markers
   * - swap
     - +6.94
     - +3.99
     - no pin over a limit, nothing swapped
     -

The ECO stage took 1 hour 22 minutes beside B's. The third pass's start
was read in a one-corner session on the second pass's database: the
worst hold path at FF, into ``u_ingress/u_desc_queue/entries[1636]/SI``,
had gone from +5.9 to -20.0 ps because ``clkbuf_2_0_0_clk_mac``'s net
had grown from 22.8 to 30.0 fF and the next buffer's delay from 36.1 to
63.4 ps. Between the two databases, legalization had moved eight clock
buffers and one clock gate of the descriptor queue by up to 1.8 um, and
their nets had new guides; that net's guides went from 68 to 155. The
third pass mended those 55 endpoints. Locking every unchanged cell
around ``detailed_placement``, as the notes on closing advise for ECOs,
was written but not run, so the stage does not use it (README, "Known
weaknesses").

B, from run 26's ``5_route.odb`` with the same stage::

   pass 1 start: setup  +0.01, hold -1.88; 8 leaves split, 24 hold buffers, 141 cells; route 33 min 49 s
   pass 2 start: setup  -1.61, hold +3.15; 1 leaf split, 4 cells; route 32 min 8 s
   pass 3 start: setup +15.93, hold +4.30; no repair

A comment-only change to ``flow/b/settings.tcl`` (a7bb4eb) had changed
the content stamp of every stage of B, so the first ``make b`` of this
run laid B out again from its floorplan. The floorplan and scan stages
came out byte for byte as run 26's, and the comment was put back as B's
stages had been built with it (a0483f2), so that only the timing ECO ran
again.

Sign-off of the base and B
--------------------------

The base's sign-off run (``--record``)::

   SIGNOFF FAIL hosho_ipp (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, levels, faults, record

Both failures read ``nothing fails under the pending row ...: remove the
row``: setup +6.94 ps at SS, hold +3.99 ps at FF (+12.4 at SS), shift
setup +186.6 ps, ``clk_core`` port skew 24.6 ps and ``clk_mac`` 30.0 ps,
clock slew 48.8 ps at TT, no slew or capacitance violation, drop 1.69% /
1.68%, 58.79 mW, 660,395 um of wire, 52.1% after routing, coverage 99.8%
of lines and 99.6% of branches. The two rows went (64e8b1c).

Own checks of the base: ``SCAN PASS`` (16 chains of 992 to 1,025
flops), floorplan check 0 failed (46.00%, SLVT 20.2% of 64,659 cells),
``MACRO EDGES PASS``; ``make xcheck`` had nothing to do, since the
sources are run 26's, where it gave ``XCHECK PASS``.

B (``make b-signoff SIGNOFF_ARGS=--record``)::

   SIGNOFF OPEN hosho_ipp_b (not signed off): 27 passed; open: equiv; not applicable: lock, frozen, antenna, levels, faults, record

setup +15.93 ps at SS, hold +4.30 ps at FF, shift setup +158.7 ps, port
skew 47.0 ps on ``clk_mac`` (limit 64) and 22.2 ps on ``clk_core``, drop
1.57% / 1.55%, 57.80 mW, 639,105 um of wire, 61.6% after routing, 100%
of lines and branches. Own checks: ``MACRO EDGES PASS``, ``SCAN PASS``
(16 chains of 1,003 to 1,027 flops, all 16,168 flops), floorplan check 0
failed (54.05%, SLVT 19.6% of 65,958 cells); ``make xcheck`` on B's
sources had nothing to do (run 26: ``XCHECK PASS``).

B's ``equiv`` row was tried again, as the sign-off command's notes now
ask for every ``tool:`` row: with signoff 1.6d on run 26's database and
again in this run, 38 of its 84 spare flops are undecided: 31 of the 42
second flops of a cluster, whose scan input is the first spare flop's
output, and 7 of the 42 first flops. The row stays.

eco1 on the new base
--------------------

``make eco1`` patched the base's new timing-ECO database with a patch
derived again by ABC's ``runeco`` (23 cells added, 12 swept, all in the
three lanes). Its route of the changed nets stopped with DRT-1231 on
``u_config/g_rule[3].word[48]/D``, an untouched register pin. The old
retry destroyed that pin's net only after a second stop, since the log
it reads did not yet hold the message, and its third try stopped on
``u_ingress/u_desc_queue/entries[2111]/SE``. Since 55f4cc9 the stage
routes every signal net again on the kept guides after the first stop,
which left 0 markers (about 20 minutes).

``make eco1-signoff SIGNOFF_ARGS=--record``: ``XCHECK PASS`` and ``MACRO
EDGES PASS`` on ``eco1``'s patched sources, ``SCAN PASS``,
``check_frozen: 0 failed``, and::

   SIGNOFF PASS hosho_ipp_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

setup +2.38 ps at SS, hold +4.01 ps at FF (+12.8 at SS), shift setup
+178.2 ps, port skew 24.4 ps (``clk_core``) and 29.2 ps (``clk_mac``),
drop 1.68% / 1.67%, 57.85 mW, 100% of lines and branches; 23 cells
added, 12 removed, 0 moved, 0 resized, and ports, pins, pin order,
outline, clock tree and M8/M9 unchanged. The SLVT share, counted on the
final netlist as the floorplan check counts the base, is 20.1% of 64,670
cells.

eco2 on the new base
--------------------

``eco2``'s written patch was carried over to the new ``eco1`` netlist by
``eco_rename.py`` (105 pins, 3 renamed, 102 unchanged), and its three
repair-buffer pins were chosen again by their setup slack on ``eco1``'s
final database at SS (``scripts/pin_slack.tcl``)::

   u_dispatch/_4525_@Y                setup  87.0  loads  5 at  89.5 62.4   (the renamer's first pick for the bit)
   u_config/place6688@Y               setup 287.3  loads 24 at 144.8 48.1   (chosen for the bit)
   u_config/place6690@Y               setup 382.7  loads 13 at  92.8 38.9
   u_config/_07583_@Y                 setup  87.0  loads  2 at 107.8 47.8   (the renamer's first pick for the inverse)
   u_config/place5448@Y               setup  87.0  loads 16 at 128.1 39.4   (chosen for the inverse)
   u_config/place5245@Y               setup 231.0  loads 14 at 100.7 58.9   (chosen for the read-select term)

``eco_diff.py --given`` proved the patch (``every endpoint is proved equal
to the patched netlist``; 102 cells, 48 registers). The first layout's
route of the changed nets stopped with DRT-1231 on
``u_ingress/u_desc_queue/entries[1540]/D``, and its route of every net on
the kept guides stayed at 1,124 markers (642 shorts, 359 end-of-line
keep-outs) from its fifth to its fortieth iteration, spread over the
configuration block and dispatch (x = 100 to 170 um, y = 30 to 70 um).
The stage had gone on to its final database with them; it now stops on
markers, and after markers on the kept guides it routes the whole block
on a new global route (7e23934).

The second layout (7e23934) ended its route on the kept guides at the
same 1,124 markers, then routed the whole block on a new global route
with 0 markers. Own checks (run by hand beside the sign-off run, as
``make eco2-signoff`` runs them one after another): ``XCHECK PASS`` and
``MACRO EDGES PASS`` on ``eco2``'s patched sources, ``SCAN PASS``,
``check_frozen: 0 failed``. The sign-off run (``--record``)::

   SIGNOFF FAIL hosho_ipp_eco2 (not signed off): 28 passed; failed: slack; not applicable: lock, antenna, levels, faults, record

with shift setup +152.0 ps, port skew 24.4 ps (``clk_core``) and 34.8 ps
(``clk_mac``), drop 1.68%, 57.96 mW, 100% of lines and branches, 150
cells added, 0 removed, 0 moved, and an SLVT share of 20.1% of 64,820
cells on its final netlist.

It misses setup by 3.2 ps at SS on two endpoints, a FIFO read clock-gate
enable fed from ``u_ingress/u_desc_queue/read_select[124]``, and hold at
FF on 10 endpoints by up to 11.8 ps: the new outer-tag flops of all three
lanes (``g_lane[2]`` ``tag_c_n[2]`` -11.8, ``g_lane[0]`` ``tag_c_n[1]``
-8.0, ``g_lane[2]`` ``tag_c_n[0]`` -6.6, ``g_lane[1]`` ``tag_c_n[1]``
-6.0 and ``tag_c_n[0]`` -4.7 ps), each from a window register of its
lane, and descriptor-queue and capture registers by up to 3.6 ps, whose
clock nets the new global route had moved. The patch's four hold buffers
sit where ``eco2``'s layout of run 25 missed hold, on lane 0, and the
patch is at its limit of 150 cells, so a hold buffer more, or a timing
ECO pass, would break the limit.

Hand-off views
--------------

``make handoff`` (base, ``eco1``, ``eco2``) and ``make b-handoff`` wrote
the views of run 27's databases and passed their 16 mode SDC checks
(each mode SDC read back alone in ``sta`` at SS and FF).
