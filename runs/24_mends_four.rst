Capture and dispatch mends, all configurations laid out again
=============================================================

Two faults in the base sources reached every configuration. In capture, a
frame that completed in the cycle of the lost-frames write was lost again
and became the next count, so with a completion every cycle or every second
cycle a loss episode never ended while the queue had room. In dispatch, a
frame with a header was popped only when the header register or its skid
register had room, so while the nine lane contexts walked, the descriptor
queue did not drain into free tickets and frames were lost with tickets
free. The bench's new parts failed on the old sources as predicted::

   loss end, 1 to 32 bytes, gap 0: 0 stream frames kept, expected 19
   loss end, 1 to 32 bytes, gap 2: 18 stream frames kept, expected 19
   ticket drain, 12 results: stream frame 12 is the first LOST and 11 are kept, expected frame 13 and 12
   ticket drain, MAC reset: 22 results and 108 frames dropped, expected 34 and 96

and pass on the mended ones (ad55740, 362dd05)::

   loss end, 1 to 32 bytes, gap 0: 19 of 150 stream frames kept (44 to 62), 38 completed before res_ready rose
   ticket drain, 34 results: 34 of 44 stream frames kept, first LOST 35
   ticket drain, MAC reset: 34 results after the reset, 96 frames dropped

The dispatch mend adds a 32-entry backlog of ticket and port, a dispatch
pointer in the header FIFO and its synchronizer, 1,125 synthesized cells
in all (59,434 to 60,559).

How the run was made
--------------------

A fresh clone of 6f47d58 started ``make signoff THREADS=8`` at 01:04:22
with an empty ``build/``, HOME and environment. It was stopped and started
again in the same folder three times, each time at a later commit, and
each start took over the stages whose inputs had not changed:

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Why it stopped
   * - 01:04
     - 6f47d58
     - B's patched sources did not build: a context line of
       ``eco/eco1.patch`` held the old watchdog limit of the lost run
   * - 01:34
     - 02b34c5
     - stopped two minutes in, to take the floorplan check's listed misses
   * - 01:36
     - d21782f
     - stopped in the base's detailed route, because sign-off's ``record``
       check would fail on every configuration without ``--record``
   * - 02:08
     - d21782f, ``SIGNOFF_ARGS=--record``
     - taken over by hand at 03:36, see below

At 03:36 the base was at GDS and B in the first pass of its timing ECO,
and the target would have started the base's sign-off and the ECO stages
only after B's flow. That would have ended too late, so the
steps were started by hand in the same folder: the base's own checks and
``make eco`` beside B's timing ECO, then the base's sign-off run. With B's
ECO route, the ``eco1`` route and the sign-off run side by side, free
memory fell to 1.3 GB at 04:08 and the watchdog stopped the sign-off run.
B's flow was then stopped at 04:13 in the first pass of its timing ECO,
and the base's sign-off run started again beside the ECO stages. Then
``make -j2 eco-signoff`` ran once ``make eco`` had ended.

Results
-------

The base's own checks passed on its final database (``XCHECK PASS`` for
both reset orders, ``MACRO EDGES PASS``, ``SCAN PASS``, the floorplan
check with one listed miss, below), and its sign-off run, started at 04:13,
ended at 05:10::

   SIGNOFF PASS hosho_ipp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` has no lock folder to compare beside the clean clone, and
``record`` wrote ``runs/signoff.csv`` (``--record``). Against run 23
(release 1.1's base):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - synthesized cells
     - 59,434
     - 60,559
   * - placed cells
     - 63,552
     - 64,535
   * - setup at SS, ``clk_core``
     - +6.311 ps
     - +7.853 ps
   * - hold at FF
     - +5.479 ps
     - +5.213 ps
   * - shift setup at SS
     - +129.2 ps
     - +150.4 ps
   * - wire length
     - 643,431 um
     - 661,678 um
   * - workload power
     - 58.31 mW
     - 58.73 mW
   * - static drop (worst rail)
     - 1.78%
     - 1.78%
   * - SLVT share
     - 19.2%
     - 20.2%

``eco1``'s patch came out as before, from ABC's ``runeco`` on the new
frozen netlist::

   patch check: every endpoint is proved equal to the patched netlist
   patch: 16 cells, 0 registers, 12 nets or endpoints driven anew

Its own checks passed on its patched sources and final database
(``XCHECK PASS`` for both reset orders, ``MACRO EDGES PASS``, ``SCAN
PASS``, ``check_frozen: 0 failed``), and the flow read +7.9 ps of setup
and +5.2 ps of hold at its final report. Its sign-off run, started after its own checks, ended at 05:48:04::

   SIGNOFF PASS hosho_ipp_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

with setup +7.861 ps at SS, hold +5.182 ps at FF, shift setup
+150.4 ps, a drop of 1.77% and 57.82 mW.

``eco2``'s written patch did not read on the new ``eco1`` netlist::

   eco/eco2_cells.txt: g_lane[1].u_lane/_10139_@Y is not a pin of the frozen netlist: endpoint g_lane[1].u_lane/tag_c_n[0] frozen:g_lane[1].u_lane/_10139_@Y

Yosys names a module's cells in that module's own order, and a trial
synthesis with a change to capture alone left every other module
byte for byte. With both mends, though, the lanes, the classifier, the
configuration block and the sequencer came out renamed and partly
restructured: ``g_lane[1].u_lane/_10139_`` is a ``BUFx2`` now, where it
was an ``OA222x2``. Matching the old patch's 102 frozen references to the
new netlist by the structure of their cones found 25. The patch has to be
written again.

As a trial, ``make eco2 ECO_METHODS_eco2=runeco,cone ECO_GIVEN_eco2=``
derived a patch on the new ``eco1`` netlist. ``runeco`` found no proved
patch, and the copied cone gave one that the flow proved::

   patch from build/hosho_ipp_eco2/eco_problems/cone, 192 cells
   patch check: every endpoint is proved equal to the patched netlist
   patch: 192 cells, 48 registers, 52 nets or endpoints driven anew
   eco: 240 cells added, 65 removed by the sweep
   worst slack max -87.73

240 instances lie far over the limit of 150, and the ECO stage read
-87.7 ps of setup on placement parasitics, so the trial was stopped in its
route at 04:58. The method settings were given on the command line only.

B's flow reached detailed routing with 0 violations and was stopped in the
first pass of its timing ECO (see above). Its floorplan starts at 54.81%
against its planned 54.04%.

Floorplan
---------

The floorplan check's utilization item reads the cells of the synthesized
netlist and the macros over the core, at the first floorplan::

   MISS  utilization at floorplan: 46.56% against 46.00%
   check_floorplan: 0 failed, 1 listed misses

Before the mends the base started at 46.02%. The outline stays, because
the base's die (35,285 um2) is within 15 um2 of its limit, and B's
(29,949.4 um2) within 51 um2 of its goal. The item is a listed miss
(``FLOORPLAN_MISSES`` in ``flow/pnr.mk``) for both.

Memory
------

Free memory (``MemAvailable``), sampled each minute, fell to 11 GB at
02:34 with both detailed routes and other runs of the machine beside
them, and to 2 GB at 04:07, with B's ECO route, the ``eco1`` route and the
base's sign-off run together, when a watchdog stopped the sign-off run at
1.3 GB. It was at 17 GB or more after B's flow was stopped.

Not run
-------

* B's timing ECO, GDS, own checks and sign-off run.
* ``eco2`` on the new base.
* ``make handoff`` on the new databases.
* ``signoff run --release``.
