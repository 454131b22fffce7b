Hosho-IPP integration notes
===========================

Hosho-IPP is delivered as one hard block per port group. These notes give
what the chip top must provide and what it may assume. Behaviour at the
pins is in ``doc/interface.rst``.

Outline and pins
----------------

The die is 220.752 x 159.84 um and holds a core of 217.512 x 155.52 um at
(1.62, 2.16) um. The die was fixed at RTL freeze and is the same for every
revision.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``pb_*``, ``clk_mac``
   * - east
     - ``res_valid``, ``res_data``, ``res_cfg``, ``res_ready``
   * - south
     - ``clk_core``, ``rst_core_n``, ``rst_mac_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

Pins are on M4 (west and east) and M5 (south).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``pb_*``
     - ``clk_mac``
     - input arrives at most 450 ps after the mean clock arrival at the
       block's registers
   * - ``res_ready``
     - ``clk_core``
     - input at most 500 ps
   * - ``res_valid``, ``res_data``, ``res_cfg``
     - ``clk_core``
     - output leaves the block's flops by 450 ps, leaving the top 550 ps
   * - ``scan_in``, ``scan_out``
     - shift clock, 10 ns
     - 5 ns each way

Every port path starts or ends at a flop next to the pin. The budgets
assume a BUFx4 driver and a 10 fF load at each pin.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) and ``clk_mac`` (781.25 MHz) are asynchronous and
need no relation at the top. Both resets are asynchronous, active low, and
synchronized inside. Each must be held low for at least 10 ``clk_mac``
edges and 13 ``clk_core`` edges with both clocks running.

The mean clock arrival at the block's registers, from the clock pin, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 401 ps
     - 289 ps
     - 228 ps
   * - ``clk_mac``
     - 366 ps
     - 267 ps
     - 212 ps

These come from the sign-off run on the final layout of the base revision
in run 27. The port budgets count from these arrivals, so the top balances
its own registers that talk to the block against them. The registers at
the ports arrive within 25 ps (``clk_core``) and 30 ps (``clk_mac``) of
them at SS. ``eco1``'s means are within 1 ps of the base's. ``eco2``'s
ECO route laid every net of the block again, and its means are 387, 280
and 219 ps on ``clk_core`` and 385, 281 and 224 ps on ``clk_mac`` at SS,
TT and FF (sign-off, run 28), with its registers at the ports within 24
and 35 ps of them at SS; a top that takes ``eco2`` balances against
these.

Scan chains
-----------

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``,
shifted at up to 100 MHz with ``scan_en`` high and ``test_mode`` high.
Chains 0 to 4 hold the ``clk_mac`` flops and chains 5 to 15 the
``clk_core`` flops, 992 to 1,025 flops a chain (16,036 in all, runs 24, 26 and 27). Each chain
is clocked by its own domain's clock pin. The scan flops have only an
inverting output, so a chain inverts at every flop. The chain table, with
the order and inversion of every flop, is written by the flow
(``scan_chains_tree.tsv`` in the build folder) and is delivered with the
views.

Routing resources
-----------------

* Signals use M1 to M7. Every third M7 track over the whole block is kept
  free of our signal and power shapes for the chip's crossing buses, and
  the LEF abstract leaves those tracks open (1,150 of 3,449 tracks).
* M8 and M9 carry the block's power straps only.

Power
-----

The grid is fed on M9 at the points in ``signoff/hosho_ipp.power.toml``,
which model the chip's bumps: a checkerboard of 16 um pads at a 35 um
pitch, so the bumps of one rail are about 49.5 um apart, each feeding the
M9 straps under its pad at three points. The file is written by
``flow/scripts/pdn.tcl`` from the die size, so it moves with the outline.

The static drop limit of 2.5% per rail applies to the block's own grid
from those points. The chip's drop from its supply to the bumps adds to it
and must be budgeted at the top. The SRAM power assumed is 2.0 mW per
64x256 macro and 1.2 mW per 64x64 macro, on top of the Liberty's charge
for each clock edge. On the line-rate workload the block draws 58.8 mW at
TT, and the worst static drop is 1.69% on VDD and 1.68% on VSS (sign-off,
run 27, with 81 VDD and 60 VSS feed points). The M9 straps are placed
from the core's edge and the bumps from the die's, so six of the 66 VSS
points that the pads would give fall beside the straps and are left
out.

Configuration packets
---------------------

The block executes every frame with EtherType 0x88B5 and opcode 1 or 2 as
a configuration packet, from any port. The MAC must drop such frames on
ports that face untrusted senders.

Revisions
---------

Three revisions are delivered. Each has the same outline, pins, pin order,
macros, power grid, feed points and clock tree, which the sign-off's frozen
check and ``scripts/check_frozen.tcl`` confirm against the revision it
starts from. Their timing budgets are the same.

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - Change in the layout
     - Signed off
   * - base
     - as in ``doc/interface.rst``
     - netlist freeze (run 10), laid out again from the mended sources
       (run 24) and in the grown core (runs 26 and 27)
     - run 27
   * - ``eco1``
     - overrun stop: a walk whose next base reaches byte 64 ends as
       ``TRUNCATED`` and the frame takes its port default
     - 23 cells added and 12 removed in the three lanes (run 27; 16 and 4
       in runs 11 and 24)
     - run 27
   * - ``eco2``
     - ``eco1`` plus PCP trust: bit 5 of each port default word is a trust
       bit, and a frame with no rule match on a trusted port takes the
       outer VLAN tag's PCP as its priority
     - 150 cells added (48 of them scan flops on existing clock-gate
       leaves and chains, 4 of them hold buffers), none removed (runs 25
       and 27); 17 cells of the new layout take another threshold-voltage
       flavour of their own type (run 28)
     - run 28

The ECO revisions' patched specification is in ``eco/``. In ``eco2`` the
scan chains hold 16,084 flops instead of 16,036, and the chain table of
each revision is written with its views.

Stepping B
----------

Stepping B (level ``hosho_ipp_b``) is a smaller tile with both late
changes in its RTL. Its function is that of ``eco2``, and its ports, pin
edges, pin order, clocks, resets, modes, timing budgets and scan interface
are those of the base. It is a derivative outside the base tile's 46%
starting utilization (54.04%); the base and its ECO revisions remain the
tile of the requirements' outline.

Outline
   Core 200.88 x 143.64 um (1.398:1) at (1.512, 1.08) um inside a die of
   203.904 x 146.88 um (29,949.4 um2). The lane macros are flush with the
   north core edge, the east one flush with the east core edge; the FIFO
   columns stand 16.88 um from the west core edge.

Pins
   The same edges and layers as the base, at new positions (centres in um
   from the die's south-west corner, read from B's placed database of run
   26, which the later stages do not change):

   .. list-table::
      :header-rows: 1

      * - Pins
        - Edge, layer
        - Span
      * - ``pb_*`` (276)
        - west, M4
        - y 10.76 to 132.88
      * - ``clk_mac``
        - west, M4
        - y 83.44
      * - ``res_*`` (19)
        - east, M4
        - y 52.52 to 55.50, inside the region from the core's south edge
          to 6 um below the east lane macro (1.08 to 91.92)
      * - ``clk_core``
        - south, M5
        - x 91.98
      * - ``rst_core_n``, ``rst_mac_n``, ``scan_en``, ``test_mode``
        - south, M5
        - x 0.78 to 97.93
      * - ``scan_in[i]``, ``scan_out[i]``
        - south, M5
        - x 1.55 to 199.12, pair ``i`` in the ``i``-th sixteenth of the
          core width

Feed points
   ``signoff/hosho_ipp_b.power.toml``, written by ``flow/scripts/pdn.tcl``
   from B's die: the base's checkerboard of 16 um pads at a 35 um pitch,
   here 6 x 4 bumps, 12 a rail, each feeding the M9 straps under its pad
   at three points (60 VDD and 54 VSS points, runs 26 and 27).

Clock arrival
   The mean clock arrival at B's registers from the clock pin is, at SS,
   TT and FF, 406, 294 and 232 ps on ``clk_core`` and 369, 268 and 211 ps
   on ``clk_mac`` (sign-off, run 27). The port budgets count from these
   arrivals as in the base. B's registers at ports arrive within 22 ps
   (``clk_core``) and 47 ps (``clk_mac``, limit 64 ps) of them at SS.

Spare cells
   630 spare cells in 42 clusters for metal-only changes (``doc/plan.rst``,
   "Stepping B"). Their names start with ``spare_``; ``spare_cells.tsv``
   in B's build folder lists each with its cluster and point. The 84
   spare flops are on the scan chains, which hold 16,168 flops in B.

Hold margin
   B's worst hold slack inside the block is +4.3 ps at FF (sign-off,
   run 27), against +4.0 ps in the base of run 27. The
   sign-off command's notes on closing (``signoff help closing``, "asap7,
   at 20,000 cells and more") report hold inside a block 4 to 6 ps worse
   in flat timing at a top than alone, so a top that times the base or B
   flat may find misses inside them that their Liberty views do not show.
   Such a top should time the block flat at FF, or the block needs a
   timing ECO with a larger hold margin first; neither was run here.

Hand-off views
--------------

``make handoff`` collects, for each revision, the GDS, the LEF abstract, a
Liberty view at SS and at FF (each written in a session with only that
corner loaded, and with the input driving cells left out, so that no arc
carries the clock port's driver), the netlist, the SPEF per corner, the SDC of each mode and
the scan chain table in ``build/hosho_ipp/handoff``,
``build/hosho_ipp_eco1/handoff`` and ``build/hosho_ipp_eco2/handoff``,
and ``make b-handoff`` the same views of stepping B in
``build/hosho_ipp_b/handoff``.
Both SRAM views have typical-only timing, so every figure on a path
through a macro is an estimate.

Each mode SDC (``hosho_ipp_func.sdc`` and ``hosho_ipp_shift.sdc``) is
written by OpenSTA's ``write_sdc`` from the mode as the sign-off run reads
it, on that revision's final database and parasitics at SS. It sources no
other file and holds the mode's clocks, uncertainties, derates, case
analysis, drivers, loads, port delays and exceptions as literal values,
in the kit Liberty's units (ps and fF), which its first line names.
Each port delay counts from the clock pin of the register whose arrival
at SS is nearest the mean (``-reference_pin``), and that pin belongs to
the delivered netlist of the same revision. At TT and FF the sign-off run
picks the register nearest that corner's own mean, so port slack read at
those corners with the delivered file can differ slightly from the
sign-off figure.

``make handoff`` reads each delivered SDC alone in OpenSTA with the
delivered netlist and the kit's Liberty, once at SS and once at FF. It
fails on any warning or error, on a clock, period or constraint count
that differs from the mode's own session, and on a file that does not
come out unchanged when written again.
