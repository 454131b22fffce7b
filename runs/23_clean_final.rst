All four configurations from a clean checkout of the final flow
===============================================================

``make signoff THREADS=4`` was started at 13:23:53 on a fresh clone of
commit f5cd77b with an empty ``build/`` folder, an empty HOME and an empty
environment (only ``PATH``, ``HOME`` and ``TMPDIR`` set). At f5cd77b the
flow, the checks and the ``Makefile`` are those of df10adb; the later
commits change only documents and run records. A sign-off run with
``--release`` on B in the working build (run 19's databases) ran beside
the first 15 minutes of this run; nothing else ran beside it.

Timeline at ``THREADS=4`` (file times)::

   13:23  clone; both syntheses done by 13:26
   14:31  base detailed route; 14:33 B's
   14:52  base GDS (88 minutes, beside B's flow)
   15:02  own checks on the base passed
   15:08  B's first timing ECO pass; 15:22 second pass
   15:26  B GDS
   15:52  base sign-off: SIGNOFF PASS hosho_ipp: 30 passed
   15:54  eco1 GDS
   16:19  eco2 GDS
   16:57  eco1 and eco2 sign-off: SIGNOFF PASS
   17:05  B sign-off: SIGNOFF OPEN hosho_ipp_b (equiv); make exited with 0

The run took 3 hours 41 minutes. Free memory (``MemAvailable``), sampled
each minute, stayed at 17 GB or more until the last step, where B's
sign-off runs beside the two ECO sign-off runs: there it fell to 3 GB at
16:38, and was under 16 GB in the samples from 16:32 to 16:42 and at
16:50 and 16:51.

Verdicts::

   SIGNOFF PASS hosho_ipp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hosho_ipp_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hosho_ipp_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN hosho_ipp_b (not signed off): 29 passed; open: equiv; not applicable: frozen, antenna, levels, faults

Own checks: ``XCHECK PASS`` (both reset orders) and ``MACRO EDGES PASS``
on the base's and on B's sources, ``SCAN PASS`` on the final databases of
all four configurations, 0 failed items in ``scripts/check_floorplan.tcl``
on the base and on B, and 0 failed items in ``scripts/check_frozen.tcl``
on ``eco1`` and ``eco2``.

Sign-off figures (``report.json`` of each run):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - Wire length
     - Workload power
   * - base
     - +6.311 ps
     - +5.479 ps
     - 643,431 um
     - 58.31 mW
   * - ``eco1``
     - +6.325 ps
     - +5.480 ps
     - 644,619 um
     - 57.42 mW
   * - ``eco2``
     - +6.097 ps
     - +5.453 ps
     - 648,328 um
     - 57.53 mW
   * - B
     - +14.813 ps
     - +2.968 ps
     - 632,955 um
     - 57.52 mW

Each lies within the ``record`` check's 2% of ``runs/signoff.csv``, which
was not written again.

Byte for byte
-------------

Compared with ``cmp``: the base against the working build (release 1.1's
base), ``eco1`` and ``eco2`` against the copies of release 1.1's files
taken before run 22, B against the working build (run 19's B).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Same bytes
     - Different bytes
   * - base
     - ``1_synth.v``, ``6_final.def``, ``6_final.v``
     - 
   * - ``eco1``
     - ``6_final.def``, ``6_final.v``
     - 
   * - ``eco2``
     - ``6_final.def``, ``6_final.v``, ``scan_chains_tree.tsv``
     - 
   * - B
     - ``1_synth.v``, ``5_route.odb``, ``6_final.def``, ``6_final.v``
     - ``6_final.odb``, ``6_final.gds``

B's ``6_final.odb`` and ``6_final.gds`` differed in run 21 too, while its
DEF and netlist did not; the database and the stream hold more than the
DEF (such as time stamps), and were not compared further.

So ``make signoff`` from an empty ``build/`` at the final flow rebuilt
the base, ``eco1`` and ``eco2`` with DEF and netlists byte for byte
release 1.1's, each in ``SIGNOFF PASS``, and B to GDS, byte for byte
run 19's DEF and netlist, in ``SIGNOFF OPEN`` with only the ``tool:`` row
for ``equiv`` open.

Memory at the last step
-----------------------

Run 21's record gave its least free memory as 17 GB (at 08:26, both
detailed routes running). Its minute samples were read again for this
record: in its last step, with the same three sign-off runs side by side,
free memory fell to 4 GB at 10:59 and 0 GB at 11:00, and it finished. The
17 GB was the least before that step. The last step of ``make signoff``
therefore needs nearly all of this machine's 47 GB; it is listed as a
weakness in the README. The ``Makefile`` was not changed, so that this run
stays the run of the final flow.

Release bars
------------

After ``make signoff`` had ended, ``signoff run --release -j 4`` was
started in the clean folder on the base, ``eco1`` and ``eco2`` side by
side, each with its own ``--out``. With the three runs together free
memory fell to 2 GB at 17:30, and a watchdog stopped ``eco2``'s run, which
was then run again beside the end of the other two::

   SIGNOFF PASS hosho_ipp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hosho_ipp_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hosho_ipp_eco2: 31 passed; not applicable: antenna, levels, faults

``signoff run --release`` on B in the working build (run 19's databases,
whose DEF and netlist this run rebuilt byte for byte) ended in ``SIGNOFF
FAIL hosho_ipp_b (not signed off): 29 passed; failed: equiv``: the release
bars take no pending row, so the ``tool:`` row fails there.
