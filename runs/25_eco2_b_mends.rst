eco2 and stepping B on the mended base
======================================

Run 24 signed off the base and ``eco1`` on the mended sources, but left
``eco2`` (its written patch named cells that synthesis had renamed) and
stepping B (stopped in its timing ECO). Run 25 took both up in run 24's
folder, whose base and ``eco1`` databases stand as run 24 built them.
That folder was first brought to 8c8498e, whose commits after d21782f
change documents, the bench's lost-limit part, the hand-off SDC writer and
its check; none of them is an input of a base or ``eco1`` stage.

The patched copies of the sources in that folder held the bench and
documents of d21782f, because a copy is made again only when a patch,
the RTL or the flow settings change. ``eco2``'s copy was brought to the
new commit by hand: the tracked files of a fresh copy with both patches
applied, copied over by content, with ``design.json``'s date kept so
that its synthesis was not redone. B's copy and synthesis were made
again by ``make``; its netlist came out byte for byte as before, so no
later B stage ran again. Where a hand step gave a file a newer date than
its product (``eco/eco2_cells.txt``, ``eco1``'s ``src/design.json``), the
old date was put back, so that ``make`` did not rebuild ``eco1``.

eco2: the written patch carried over
------------------------------------

``flow/scripts/eco_rename.py`` (beb8bfb) simulates the netlist that the
patch was written on (release 1.2's base) and the new ``eco1`` netlist
with the same random values on ports, register outputs and macro
outputs, and names for each of the patch's 105 frozen pins one whose net
carries the same values. All 105 were found. With 1,024 patterns the proof
of ``eco_diff.py --given`` failed on ``config_read_data[5]``: the patch's
read-select term takes its rare value in 20 of 16,384 patterns, and at
1,024 a different net matched it. With 16,384 patterns (the default now,
the same names at 65,536)::

   patch check: every endpoint is proved equal to the patched netlist
   patch: 101 cells, 48 registers, 52 nets or endpoints driven anew

First layout (beb8bfb). The ECO stage read -22.5 ps of setup on
placement parasitics, and the final report of the routed database::

   worst slack max -50.08
   worst slack min -31.11

A one-corner timing session on that database (``report_checks
-slack_max 0``) listed four rule clock-gate enables of the
configuration block between -41.9 and -50.1 ps and a fifth at -1.7 ps at
SS, and two new lane 0 flops at FF, ``tag_c_n[0]`` at -16.5 ps and
``tag_c_n[2]`` at -7.3 ps. The worst path ran from ``header[130]``
through ``u_dispatch/_4525_`` (an inverter, 12 loads, 39 fF, 236 ps of
slew) and ``u_config/_07583_``: the renamed patch had put eight loads on
each, 70 um from the configuration block, on a path with 25.3 ps of slack
in ``eco1``. The run was stopped before its sign-off run.

Second layout (16b1103). ``eco_rename.py --candidates`` lists every pin
with the same values; for the address bit there were seven and for its
inverse four. Their setup slack in ``eco1`` (``scripts/pin_slack.tcl``,
ce08572) chose ``u_config/place6701`` (235 ps, beside the block) for the
bit and ``u_config/place5476`` (the last buffer of that path, beside the
block) for its inverse, and ``u_config/place5264`` for the read-select
term. Lane 1's two hold buffers, whose flops had 38.3 and 32.8 ps of hold
with them, went to lane 0: two in series on ``tag_c_n[0]`` and one on
``tag_c_n[2]``. The patch has 102 gates and 48 registers, 150 instances,
proved as above. The ECO stage read +35.4 ps on placement parasitics, and
the final report::

   worst slack max 4.71
   worst slack min 3.71

``make eco2-signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran the own
checks on ``eco2``'s patched sources and final database (``MACRO EDGES
PASS``, ``SCAN PASS``, ``check_frozen: 0 failed``; ``XCHECK PASS`` came
from the first layout's run on the same patched sources, which ``make``
did not redo) and its sign-off run, which ended at 09:27::

   SIGNOFF PASS hosho_ipp_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record

with 150 cells added, 0 removed and 0 moved, setup +4.706 ps at SS, hold
+3.709 ps at FF (+5.297 at SS), shift setup +149.6 ps, a drop of 1.77%,
57.93 mW, and 100% of lines (489) and branches (234) covered on its
patched sources. ``make eco2-picture`` drew its new cells
(``doc/images/eco2_cells.png``).

Stepping B's timing ECO
-----------------------

B's timing ECO was taken up from run 24's routed database. Its first
pass routes every net again::

   pass 1 start (run 24's route):  setup +26.05 ps, hold +0.43 ps
   pass 2 start (after pass 1):    setup +17.60 ps, hold -4.11 ps

The second pass added 27 hold buffers, split two clock leaves and, as
the rule then was, routed its 208 changed nets incrementally. The final
report then read::

   worst slack max -122.93
   worst slack min -45.03
   tns max -6718.66

The worst paths start at ``read_select`` registers of the descriptor
queue. Their cells had not moved, but the output net of
``read_select[12]`` went from 10 to 33 fF: its new route climbs on M5 to
y = 42 um and back on M6 for pins between y = 5 and 24 um. The nets of
a few other registers of that crowded corner grew by 10 to 17 fF. The
incremental global route had sent them round it. Since 897acc3 the
second pass routes every net again as the first one does, and B's ECO
stamp names that, so that the stage runs again.

The second pass was run again by hand from the first pass's database,
with the rule's command: ``make`` first wrote the new stamp, then
``eco_timing.tcl`` ran with ``PNR_ECO_FROM=5_2_eco_1`` and
``PNR_ECO_REROUTE=all``. The first pass is unchanged by 897acc3.

After the second pass, every net routed again, the final report read::

   worst slack max 24.85
   worst slack min 0.63
   tns max 0.00

B's own checks then passed (``MACRO EDGES PASS``, ``SCAN PASS`` on 16
chains of 1,003 to 1,027 flops, the floorplan check with 0 failed items
and the listed utilization miss; ``XCHECK PASS`` from the same sources
earlier in the run), and its sign-off run ended::

   SIGNOFF FAIL hosho_ipp_b (not signed off): 26 passed; failed: electrical; open: equiv; not applicable: lock, frozen, antenna, levels, faults, record

   fail slew/func/FF: 30 pins over; worst g_lane[1].u_lane/_10649_/B2 0.3343 ns (at most 0.32)

All 30 pins hang on one net of lane 1, 88 loads on a ``BUFx10`` in a box
of 26 x 19 um. The second pass had judged slew on the first pass's
parasitics, where that net was within the limit, so its own route was
not judged. e89ff6c added a third pass, from the second's extraction,
that routed only the nets it changed. It found the 30 pins, put three
buffers on the net, split two clock leaves and changed 37 cells, and its
detailed route stopped with::

   [ERROR DRT-1231] Pin u_ingress/u_desc_queue/entries\[1463\]$_DFF_P_/D does not have access point

on a register that it had not touched, as B's incremental route did in
run 19. Since f60244d the third pass routes every net again as well.
It was run by hand from the second pass's database, after ``make`` had
written the new stamp, and the final report read::

   worst slack max 9.28
   worst slack min 0.05
   tns max 0.00

B's own checks passed on that database (``MACRO EDGES PASS``, ``SCAN
PASS``, the floorplan check with 0 failed items and the listed
utilization miss, 19.5% SLVT of 66,282 cells, 630 spare cells) and its
sign-off run ended::

   SIGNOFF FAIL hosho_ipp_b (not signed off): 26 passed; failed: electrical; open: equiv; not applicable: lock, frozen, antenna, levels, faults, record

   fail slew/func/FF: 4 pins over; worst u_ingress/u_desc_queue/entries[1317]$_DFF_P_/D 0.3209 ns (at most 0.32)

Setup and hold passed at every corner (setup +9.284 ps at SS, hold +0.052 ps at FF, shift setup +129.6 ps). The slew miss moved
from one net of lane 1 (14 ps over) to four registers' D pins of the
descriptor queue (0.9 ps over): each full route of the block moves such
values by a few picoseconds, and the last pass's route is not judged
before sign-off. No further pass was run. B
stays open. ``equiv`` left 38 of the 84 spare flops undecided, all of
them spare flops; that is the ``tool:`` row of ``signoff/pending``,
tried again on the new layout.

A clean checkout beside it
--------------------------

A fresh clone of beb8bfb started ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` at 06:44 with an empty ``build/``, HOME and
environment. 16b1103 (``eco2``'s patch) was pulled into it at 07:21 and
897acc3 (B's rule) at 07:55, before any ECO stage or B's timing ECO had
started. At 07:54 a command meant to stop the B checks in run 24's
folder (``pkill -f``, a pattern on the command line) also matched that
run's ``make signoff`` and its B flow, which were in detailed routing,
and both ended. The base's own ``make`` went on to GDS. Its DEF and
netlist are byte for byte those of run 24, its SPEF differs in the date
line only, and the final report read the same slacks (+7.85 and +5.21
ps). The GDS differs in 1,200 bytes, which were not looked into. No
further stage ran in that folder, so no ``make signoff`` ran to the end
on the mended sources in run 25.

Hand-off
--------

``make handoff THREADS=8`` in the folder, after ``eco2``'s sign-off,
wrote the views of the base, ``eco1`` and ``eco2`` in 17 minutes
(09:18 to 09:36) and passed all 12 mode SDC checks (func and shift at
SS and FF for each). ``make b-handoff`` was not run on B's new database.

CI
--

``.ci/run`` on a fresh clone of e89ff6c with an empty HOME and
environment passed in 25 minutes 14 seconds, beside B's third pass and a
sign-off run.

Memory
------

Free memory (``MemAvailable``), sampled each minute from 06:44, was
under 10 GB only from 08:29 to 08:38, with B's second pass in detailed
routing, the clean checkout's base in its own detailed routing and
``eco2``'s sign-off run together; it fell to 2.8 GB at 08:36.

Not run
-------

* A ``make signoff`` to the end on the mended sources (the clean
  checkout was stopped, above).
* ``make b-handoff`` on B's new database.
* ``signoff run --release`` on any configuration.
* A fourth pass of B's timing ECO, or any other repair of its slew miss.
