Slew checks after the ECO route
===============================

A clean ``make signoff`` of commit 8f26f97 on two other machines failed
two sign-off items that ``signoff/pending`` does not list:

* ``hosho_ipp_eco1:clocks:slew/func/TT`` and ``slew/shift/TT``: 74.203 ps
  (limit 60 ps) at ``u_ingress/u_desc_queue/entries[2062]$_DFF_P_/CLK``,
  1 of 16,036 register clock pins over;
* ``hosho_ipp_eco2:electrical:slew/func/SS`` and ``slew/shift/SS``: 11
  pins over, worst ``u_config/eco2_c93/B`` and ``u_config/eco2_c83/B`` at
  0.3223 ns (limit 0.32 ns).

Run 30 runs the last steps of ``make signoff`` as that command runs them,
compares the flow's own extraction with sign-off's on these two figures,
and adds to the ECO revisions' flavour stage a mend and a stop for the
slew limit and a stop for the clock slew limit.

The last steps of ``make signoff``
----------------------------------

A fresh clone of 8f26f97 took run 29's base folder (``build/hosho_ipp``
with its stamps, which a clean build at ``THREADS=4`` or 8 gives byte for
byte; ``make build/hosho_ipp/6_final.odb`` found nothing to redo). Then,
as the Makefile's ``signoff`` recipe does after the base's own checks,
in the ordinary login environment at the default ``THREADS=4``: the
base's sign-off run (``-j 4``) in the background beside ``make eco``.

* Base: ``SIGNOFF PASS hosho_ipp: 29 passed; not applicable: lock,
  frozen, antenna, levels, faults``, every figure as in run 29.
* ``eco1``: ``1_synth.v`` (1b8824b0...), ``eco_patch.tcl`` (ca8e3852...)
  and ``5_2_route.odb`` (5d578e66...) byte for byte run 29's. The ECO
  stage at 8f26f97 routed at ``THREADS``, here 4.
* ``eco2``: ``eco_patch.tcl`` as run 29's; the ECO stage took run 29's
  path (DRT-1231, 1,124 markers on the kept guides, a new global route of
  the whole block, 0 markers; 150 cells added) at 4 threads, and its
  ``5_2_route.odb`` (a67947ff...) is byte for byte the one that run 29's
  ``THREADS=8`` build made at 8 threads.
* The final databases of both revisions (``eco1`` 9dc76561..., ``eco2``
  0e38bf92...) are byte for byte those that run 29 signed off.

* The tail's ``make -j2 eco-signoff`` (both revisions side by side, own
  checks included) ended with no failure: ``XCHECK PASS``, ``MACRO EDGES
  PASS``, ``SCAN PASS`` and ``check_frozen: 0 failed`` for each;
  ``SIGNOFF PASS hosho_ipp_eco1: 30 passed`` and ``SIGNOFF PASS
  hosho_ipp_eco2: 30 passed`` (not applicable: lock, antenna, levels,
  faults), ``clocks`` 16 of 16 and ``electrical`` 13 of 13 in each;
  ``eco2`` setup +5.9 ps, hold +2.0 ps, 57.954 mW, as in runs 28 and 29.

Not run: B's flow beside the base's (B was not built). The two misses
were not reproduced, and their cause was not found.

The flow's figures against sign-off's
-------------------------------------

A scratch OpenSTA session (the kit's TT or SS Liberty files, the
revision's final database, ``constraints/func.sdc`` and a SPEF) read the
slews of run 29's databases:

.. list-table::
   :header-rows: 1

   * - pin
     - with sign-off's SPEF
     - with the flow's SPEF (``5_2_route.spef``)
     - sign-off's report
   * - ``eco1``, TT, ``u_ingress/u_desc_queue/entries[981]$_DFF_P_/CLK``
     - 49.0712 ps
     - 49.0712 ps
     - 49.071 ps (worst of 16,036)
   * - ``eco2``, SS, ``u_config/eco2_c89/B``
     - 305.8793 ps
     - 305.8793 ps
     - 0.3059 ns (worst, 0 pins over)

So the flow's extraction gives sign-off's slews, and a check in the flow
can hold the specification's limits as they stand. In run 29's ``eco1``
the pin of the reported clock miss, ``entries[2062]``, has 10.6 ps at
TT: its leaf buffer ``clkbuf_1_0__f_u_ingress/u_desc_queue/g_entry[103].entry_clk``
(BUFx12, LVT) stands 29 um west of it on the same row. The worst clock
pins of every configuration are on the descriptor queue's gated entry
leaves (base 48.8 ps at ``entries[2124]``, ``eco1`` 49.1 ps at
``entries[981]``, ``eco2`` 56.0 ps at ``entries[1898]``), and both
revisions route these leaves again with every other net. In ``eco2`` the
reported pins are the configuration gates on ``u_config/_02106_``, which
one INVx1 (RVT) drives with 302.3 ps of slew at SS; the eight new gates
on it read 305.8 to 305.9 ps there.

Changes
-------

The flavour stage of the ECO revisions (``flow/eco.mk``) now:

1. before its timing swaps, gives the driver of every pin over its slew
   or capacitance limit at SS or FF the next faster flavour of its own
   type, step by step (RVT, LVT, SLVT), keeping a step only where the
   summed excess over the limits falls and no further pin goes over one;
   a pin still over a limit at the end of the stage stops it
   (``eco_vt.tcl``);
2. reads the clock slew of every register at TT with the TT libraries,
   the functional SDC and the stage's SPEF (``eco_clock.tcl``), and stops
   on a register over 60 ps, listing each with its leaf net.

No cell is added or moved by the mend. A revision's clock tree is frozen
(no buffer may be added), so the clock limit has a stop and no mend. A
mend that routed an over-limit leaf again alone (incremental global
route, detailed route, every other wire kept) was written and run on the
clock fault below: the detailed route stopped with DRT-1231 on an
untouched pin (``u_ingress/u_desc_queue/entries[1540]$_DFF_P_/D``), as
the ECO stage's own route of the changed nets does, so it was dropped.

On run 29's databases
---------------------

The final stage (flow of c80194a) ran on run 29's routed ``eco1`` and ``eco2`` databases
(``make -o .../5_2_route.odb .../5_2_eco.odb`` in a copy of the
working tree, once per revision):

* ``eco1``: 0 slew and capacitance violations, no swap; ``eco clock:
  worst clock slew at TT 49.1 ps at
  u_ingress/u_desc_queue/entries[981]$_DFF_P_/CLK; 0 of 16036 register
  clock pins over 60 ps``; ``5_2_eco.odb`` 5d578e66..., byte for byte
  run 29's.
* ``eco2``: 0 violations before the swaps, the same 24 flavour swaps;
  ``worst clock slew at TT 56.0 ps at
  u_ingress/u_desc_queue/entries[1898]$_DFF_P_/CLK; 0 of 16084 register
  clock pins over 60 ps``; ``5_2_eco.odb`` e15fc033..., byte for byte
  run 29's.

The signed-off databases are therefore what the new stage makes, and the
sign-off runs of runs 27 to 29 stand for them.

Faults
------

``make eco-faults`` plants two faults in copies of those databases
(``tests/eco_faults/weaken.tcl``, which makes one net's driver weaker):

* Clock: ``eco1``'s leaf driver
  ``clkbuf_1_1__f_u_ingress/u_desc_queue/g_entry[49].entry_clk`` made
  BUFx2 (LVT) in a copy of its ``5_2_eco.odb``, read with the stage's
  SPEF. ``eco_clock.tcl`` reported ``worst clock slew at TT 112.3 ps at
  u_ingress/u_desc_queue/entries[981]$_DFF_P_/CLK; 9 of 16036 register
  clock pins over 60 ps``, listed the nine pins of that leaf (104.5 to
  112.3 ps) and stopped: ``eco clock: 9 register clock pins over 60 ps at
  TT``.
* Slew: ``eco2``'s ``u_config/_05448_``, the driver of the reported
  configuration gates' net, made INVxp67 (RVT) in a copy of its
  ``5_2_route.odb``. The flavour stage found 13 pins over a limit (the
  eight new gates 128.7 ps over at their B pins) and made the driver LVT
  (13 pins still over) and then SLVT (0 over); its timing passes then
  made 23 swaps for hold and one for setup, and it ended with 0 slew and
  capacitance violations, 26 cells swapped and no endpoint below 0 ps.
  An earlier draft of the mend kept a step only where the count of pins
  over a limit fell, so it kept neither step, and the stage stopped with
  ``still over the slew or capacitance limit`` at the 13 pins; the stop
  itself is unchanged in the final stage.

``make eco-faults`` ended with ``every fault was caught``.

What stays open
---------------

* The cause of the two reported layouts. A layout like the reported
  ``eco1`` now stops the ECO stage at the clock check with its figure,
  since nothing in the stage mends a slow clock leaf. Whether the slew
  mend brings a layout like the reported ``eco2`` within the limit is not
  shown: only the planted fault above was at hand.
* A faster driver shortens hold on the paths through it; the stage's
  timing swaps that follow guard the design's worst hold, and sign-off
  judges the rest.
