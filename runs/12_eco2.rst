ECO 2, PCP trust
================

The PCP trust (``eco/eco2.patch``, on top of ``eco1``) adds a trust bit to
each port default word. A frame that no rule matches on a trusted port
takes the outer VLAN tag's PCP as its priority. Each lane takes the tag
from bytes 12 to 14 of the context's window in stage B and carries four
bits (tagged and PCP) through a stage C register and its two-entry result
buffer. The classifier picks the no-match priority in its first stage.
The revision was built by ``make eco2`` on the database of ``eco1`` (run
11) with the ECO scripts of commit 4421539, and signed off with
``signoff/hosho_ipp_eco2.toml``.

The patch
---------

::

   registers added 47, removed 0
   changed endpoints: 144
   patch from build/hosho_ipp_eco2/eco_problems/variant6, 259 cells
   patch check: every endpoint is proved equal to the patched netlist
   patch: 259 cells, 47 registers, 51 nets or endpoints driven anew
   eco: 306 cells added, 42 removed by the sweep
   eco: 47 registers put into scan chains

The 144 endpoints are the 47 new registers, the configuration read data
and the 96 sequencer entry bits that take the classifier's priority.
Patches rooted at the classifier's output nets (variants 0, 2, 4) needed
674 to 761 lines of patch logic and 424 cells, and the run over all 144
endpoints at once (variant 3) timed out after 15 minutes. The smallest
patch, 259 gates, was taken. Mapping it again for area with ABC's
``&nf`` gave 241 gates, tried beside the flow and not used, since 288
instances would still be almost twice the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - instances added / removed / resized / moved
     - 306 / 42 / 0 / 0
   * - nets routed again
     - 507
   * - router markers after the ECO route
     - 0
   * - ``[frozen]`` against ``eco1``
     - pass, the 47 new registers listed under ``except``
   * - macros and grid against ``eco1`` (``scripts/check_frozen.tcl``)
     - 11 macros unchanged, 89,383 supply shapes and vias unchanged
   * - scan shift simulation
     - ``TRACE PASS``, ``SCAN PASS``, 15,788 flops on 16 chains
   * - SLVT share (floorplan check)
     - 19.3% of 63,828 cells

Timing
------

The ECO stage read ``worst slack max -132.95`` after placing the patch
and ``-49.98`` after sizing the new cells on placement parasitics. After
the route the final report reads -110.6 ps at SS. The worst path starts
at a port-default data bit of the dispatch header register, fans out
through the configuration logic's buffered nets (30 to 50 fF each) and
reaches a new gate with 243 ps of slew before the trust flops' enables::

   u_dispatch/header[129]$_DFF_P_/QN     174.81   561.86
   u_config/place6715/Y (BUFx5)           97.11   852.84
   u_config/_10289_/Y (NAND2x1)          146.71  1222.17
   u_config/eco2_334/Y (AND4x2)          110.41  1332.57

The cause is that the ECO stage repairs only its own cells, and before the
route. A timing repair on the routed revision, as the base flow's timing
ECO stage does, was not run.

Verdict
-------

The first sign-off run ended in ``SIGNOFF FAIL``, because the clock and
electrical slew misses were not yet listed. Both were added to
``signoff/pending`` with their cause, and ``make eco2-signoff
SIGNOFF_ARGS=--record`` was run again::

   OPEN  electrical   7 of 13 items passed
           slew/func/SS: 68 pins over; worst g_lane[2].u_lane/tag_c[0]$_DFF_P_/SE 1.557 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           setup/func/SS: -0.1106 ns, u_dispatch/header[129]$_DFF_P_/QN to u_config/trust[4]$_SDFFE_PP0P_/D;
           83 of 33205 endpoints miss
   OPEN  clocks       14 of 16 items passed
           slew/func/TT: 61.028 ps (at most 60), u_config/trust[5]$_SDFFE_PP0P_/CLK; 5 of 15788 pins over
   OPEN  goals        4 of 5 items passed
           cells_added: 306 (at most 150)
   SIGNOFF OPEN hosho_ipp_eco2 (not signed off): 26 passed; open: slack, clocks, electrical, goals

Equivalence, the frozen check, LVS, DRC, the drop (1.55% / 1.77%), hold
(+5.1 ps at FF), the patched bench with 100% coverage and the mutants all
pass. ``eco2`` is not signed off. Its next steps are a leaner carrier for
the outer tag, buffered scan enable and clock leaf connections for the new
flops, and a timing repair on the routed revision. Only one architecture
was tried, so the cell limit is not yet a miss after three attempts.
