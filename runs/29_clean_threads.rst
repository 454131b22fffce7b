Clean builds at two thread counts; the ECO route's thread count pinned
=====================================================================

A clean ``make signoff`` of commit 8f26f97 on two other machines gave
``eco1`` and ``eco2`` layouts that fail sign-off: ``eco1`` on the clock slew limit at
TT (74.2 ps at ``u_ingress/u_desc_queue/entries[2062]$_DFF_P_/CLK``,
limit 60 ps, 1 of 16,036 clock pins) and ``eco2`` on the slew limit at
SS (11 pins, worst 0.3223 ns at ``u_config/eco2_c93/B`` and
``eco2_c83/B``, limit 0.32 ns). The signed-off databases were built at
``THREADS=8``. Run 29 builds the base, ``eco1`` and ``eco2`` again from
empty folders at both counts on a fresh machine (15 cores, 47 GB), each
``make`` started with an environment of ``PATH``, ``HOME`` and ``TERM``
alone. It did not reproduce the two misses, and their cause was not
found.

Thread counts
-------------

Clones of 8f26f97 were built side by side from an empty ``build/``, one
with ``make -j2 THREADS=8 eco1 eco2 build/hosho_ipp/6_final.gds`` and one
with ``make -j2 THREADS=4 eco1 eco2``. Up to the base's detailed route
(where the ``THREADS=4`` folder was stopped, to give the machine to the
other runs) every output came out byte for byte the same (SHA-256, first
12 digits):

.. list-table::
   :header-rows: 1

   * - file
     - ``THREADS=8`` and ``THREADS=4``
   * - ``hosho_ipp/1_synth.v``
     - f9b24dfd7da9
   * - ``hosho_ipp/2_1_floorplan.odb``
     - a53f7e7008ce
   * - ``hosho_ipp/3_3_place.odb``
     - 6ba0a571538a
   * - ``hosho_ipp/4_cts.odb``
     - 758cf2888550
   * - ``hosho_ipp/5_1_grt.odb``
     - 6064076af859
   * - ``hosho_ipp/5_route.odb``
     - 2186e83eecc6
   * - ``hosho_ipp_eco1/1_synth.v`` (patched sources)
     - 1b8824b01995
   * - ``hosho_ipp_eco2/1_synth.v`` (patched sources)
     - 3c3b1999c43f

Every OpenROAD stage of the base and B sets its own thread count
(``load.tcl`` 6, the detailed route and the timing ECO's routes 12), and
the patch solver (``eco_diff.py --jobs``) keeps its results in order.
The one stage that took ``THREADS`` was the ECO revisions' route:
``eco_apply.tcl`` ran ``set_thread_count $::env(ECO_THREADS)``, which
``flow/eco.mk`` set from ``THREADS``. 7ec08f4 pins that stage at 8, the
count at which both revisions were laid out and signed off, so that no
layout follows ``THREADS``.

Two ``eco1`` builds at ``THREADS=4`` then took the ``THREADS=8``
folder's base databases (``rsync`` of ``build/hosho_ipp`` with its
stamps; ``make`` found nothing of the base to redo):

* a clone of 7ec08f4 (``make -j2 THREADS=4 eco1``: synthesis at
  ``NUM_CORES=4``, the patch at ``--jobs 4``, the ECO stage at its pinned
  8 threads, the flavour stage, finish and GDS), and
* the ``THREADS=4`` clone of 8f26f97 (``make THREADS=4 eco1``), whose
  ECO stage ran at 4 threads (``Using 4 thread(s)`` in its log).

Both gave ``eco_patch.tcl`` and ``5_2_route.odb`` byte for byte as the
``THREADS=8`` folder (5d578e66... for ``5_2_route.odb``), and the first
also ``5_2_eco.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v``.
All took the same path: DRT-1231 on
``u_config/g_rule[3].word[48]$_DFF_P_/D``, every signal net routed again
on the kept guides (65,900 nets), 0 markers; 23 cells added, 12 removed,
none resized or moved. ``signoff run signoff/hosho_ipp_eco1.toml --only
clocks,electrical`` on the second gave ``clocks`` 16 of 16 and
``electrical`` 13 of 13 passed. On this machine the ECO route's result
did not change with its thread count, so the pin in 7ec08f4 changes no
layout here and does not explain the two misses.

The ``THREADS=8`` clean build
-----------------------------

From an empty ``build/`` (start 14:30 UTC), beside the ``THREADS=4``
build until 15:27 and beside the runs above after that:

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - synthesis of the base and both patched copies
     - 14:32 to 14:35
   * - placement (``3_3_place.odb``)
     - 14:42
   * - clock tree (``4_cts.odb``)
     - 14:48
   * - global route, detailed route
     - 14:57, 15:26
   * - timing ECO, three passes (``5_2_eco.odb``)
     - 16:40
   * - base GDS
     - 16:46
   * - ``eco1`` patch, route, flavour stage, GDS
     - 16:42, 17:21, 17:24, 17:31

The ``eco1`` flavour stage swapped nothing, so its ``5_2_eco.odb`` equals
its ``5_2_route.odb``. Its SHA-256 (5d578e66...) is not the one that run
28 recorded for run 27's ``eco1`` database (2a2e739a...); the figures
that the sign-off runs below give are those of run 27 (next section).

Sign-off of the base and ``eco1``
---------------------------------

In the ``THREADS=8`` folder, each with ``-j 4``, side by side and beside
``eco2``'s ECO stage:

* Base: own checks ``XCHECK PASS`` (both reset orders), ``MACRO EDGES
  PASS``, ``SCAN PASS`` on the final database, ``check_floorplan: 0
  failed``; ``SIGNOFF PASS hosho_ipp: 29 passed; not applicable: lock,
  frozen, antenna, levels, faults``.
* ``eco1`` (``make eco1-signoff``): ``XCHECK PASS`` and ``MACRO EDGES
  PASS`` on its patched sources, ``SCAN PASS``, ``check_frozen: 0
  failed``; ``SIGNOFF PASS hosho_ipp_eco1: 30 passed; not applicable:
  lock, antenna, levels, faults``. ``clocks`` passed (clock slew 49.1 ps
  at TT), ``electrical`` passed.

Each of the 16 figures that ``signoff.csv`` records for the base and for
``eco1`` came out equal to run 27's (cell area to the rounding of the
file): setup +6.9 and +2.4 ps at SS, hold +4.0 ps at FF, drop 1.69% and
1.68%, 58.8 and 57.9 mW, among them. Further figures of the base: clock
slew 48.8 ps at TT, port skew 30.0 ps (the worse of the two clocks), wire length 660,395 um (run 27's).

``eco2``
--------

From ``eco1``'s database in the ``THREADS=8`` folder: patch at 17:25
(``eco_patch.tcl`` equal to the one that the ``THREADS=4`` clone of
7ec08f4 wrote with ``--jobs 4``), the ECO stage's route at 18:44 on the
same path as run 28 (DRT-1231, 1,124 markers on the kept guides, a new
global route, 0 markers; 150 cells added), the flavour stage at 18:49
(0 slew and capacitance violations before the swaps, 24 swaps in 4
passes, as in run 28) and GDS at 18:56.

``make eco2-signoff``, beside one ECO stage: ``XCHECK PASS`` and
``MACRO EDGES PASS`` on its patched sources, ``SCAN PASS``,
``check_frozen: 0 failed``; ``SIGNOFF PASS hosho_ipp_eco2: 30 passed;
not applicable: lock, antenna, levels, faults``, in 64 minutes. All 16
figures that ``signoff.csv`` records for ``eco2`` (run 28) came out
equal: setup +5.9 ps at SS, hold +2.0 ps at FF (+8.3 at SS, +8.4 at TT),
port skew 34.8 ps, drop 1.68%, 57.95 mW, 17 cells resized. Its clock
slew at TT is 56.0 ps against the limit of 60.

Not done in run 29
------------------

* Stepping B was not built; its figures stay run 27's, and ``make
  signoff`` as one command did not run here (its parts did, as above).
* The two misses at the head of this record were not reproduced: every
  build here gave the signed-off figures. ``make signoff`` as one
  command (B's flow beside the base's, the base's sign-off run beside
  the ECO stages) and an ordinary login environment were not tried, and
  ``eco2`` was not built at ``THREADS=4``.
* B's ``equiv`` ``tool:`` row was not tried again: the command is still
  version 1.6d, as in run 28.
