Design review
=============

The plan was reviewed before design work from the requirements and the
plan alone, and a second set of cases was worked through the plan
afterwards. Each finding below holds a failing case that was shown against
the plan's own numbers. The table gives the fix that the design carries and
the bench run or flow run that covers it. Run names are the bench's
plusargs (``tb/hosho_ipp_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Headers reach the block at most every 2.56 core cycles, so a run
       through the port bus can never show the 2.2-cycle interval.
     - high
     - Lane capacity is measured on a backlog of at least 64 headers.
     - ``test=backlog`` prints ``header_interval_cycles``
   * - DR2
     - With ``res_ready`` held low at line rate, a frame eventually finds
       no descriptor slot and every later result pairs with the wrong
       frame.
     - high
     - Lost frames are counted and written as lost-frames descriptors at
       the first free slot, one ``LOST`` result per frame.
     - ``test=overflow`` checks every later result against its own frame,
       with four exact queue-limit stalls
   * - DR3
     - One port walking to the state limit while others run at line rate
       could push the others into FIFO-full defaults.
     - high
     - Walks are bounded at 16 states and the ticket queue holds 32.
     - ``test=limit``
   * - DR4
     - Base 54 plus length 80 wraps a 7-bit base to 6.
     - high
     - The length is clamped at 64 before the add.
     - ``test=edge`` (base 54, length 80)
   * - DR5
     - A configuration packet that finds the FIFO full is taken for a data
       frame and lost silently.
     - medium
     - Configuration packets are recognized from beat 0 and a headerless
       one is answered as rejected.
     - ``test=config`` (packets into a full FIFO)
   * - DR6
     - A 30-byte frame leaves stale bytes 30 to 63 in its FIFO entry.
     - medium
     - Capture writes every byte at or past the length as zero.
     - ``test=edge`` (30- and 40-byte frames with matching stale bytes)
   * - DR7
     - A 40 um lane column leaves too little room beside the macro's pin
       edge for the state-word flops and hold buffers.
     - medium
     - Lane columns of at least 46 um and a 6 um channel at every macro pin
       edge, strips derived again inside the outline.
     - placement run and ``scripts/check_floorplan.tcl``
   * - DR8
     - With ``scan_en`` held high, OpenSTA passes no edge through the clock
       gates, so gated flops get no hold repair in shift.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only
       the sign-off modes set them.
     - sign-off hold in mode ``shift`` at FF on the routed design, +4.1 ps
       (run 09)
   * - DR9
     - A registered empty flag or a late pointer update adds 2.3 cycles and
       breaks the 32-cycle latency.
     - low
     - The Gray write pointer advances on the write edge and dispatch pops
       on the synchronized pointer.
     - ``test=latency`` prints ``header_latency_cycles``
   * - DR10
     - Trial synthesis 10% high would favour 2 lanes, which give 10 macros
       and cannot meet 2.2.
     - low
     - The lane count stays at 3 and the planned instance count is
       corrected.
     - first-synthesis record in ``runs/``
   * - DR11
     - An ICGx1 drives a 25 fF macro clock pin with about 385 ps of slew
       at SS. If a gate replaces the free-running leaf buffer, the macro
       clock arrives about 80 ps late at FF and the macros' 50 ps hold
       fails on about 1,400 input pins. The clock tree stage would also
       rehang the macro pins and cut the gates out.
     - high
     - Each macro gate is an ICGx8DC placed at its pin. The tree stage
       takes the gate, not the pin, off its clock net and hangs it on the
       branch above the nearest register leaf, as the leaf buffer was.
     - sign-off clock slew at every macro clock pin at SS and hold at FF
       on the macro data pins, and the flow's macro pin report after the
       tree, global route and extraction (run 10)
   * - DR12
     - A ``wclk`` enable taken from the pin flop's valid bit opens on both
       beats of a frame, so a FIFO macro counts 3.76 instead of 2.96 mW,
       and the drop estimate rises from about 2.4% to about 2.9%. Gating
       alone lands at the limit with no margin.
     - high
     - ``wclk`` opens with the header write alone (``fifo_write``, one
       cycle per frame), and the FIFO macros get a macro grid of their own.
     - macro clock edges per frame printed by ``test=workload``, and the
       sign-off drop (run 10)
   * - DR13
     - The project's macro models held read data on an edge with the
       enables low, where the kit's register-file model drives X, so a
       consumer that keeps a header in the macro output across a stall
       would pass the bench.
     - medium
     - Both macro models drive X on such an edge.
     - the whole bench with the X-driving models
   * - R1
     - A chain of three IPv6 headers takes the base 14, 54, 94, 134, and a
       7-bit base wraps to 6, so the walk keys on the source MAC address.
       A 64:1 select also returns byte 36 for address 100.
     - high
     - The base saturates at 127 and every byte at an address of 64 or
       more reads as zero, in the base revision.
     - ``test=edge`` (header chain past byte 63)
   * - R2
     - A 14-bit lost count overflows after 55 us of held ``res_ready``, and
       every later result is misaligned.
     - medium
     - The lost count is 32 bits wide and is written out as successive
       descriptors of at most 16,383 ahead of any newer frame.
     - ``test=lost`` (16,431 lost frames at line rate, so the count
       passes 16,383)
   * - R3
     - A core reset alone leaves capture's lost count and staged beats, so
       old lost results and torn headers follow the reset.
     - medium
     - Capture is reset by either reset, and each port is ignored until its
       next ``pb_sop``.
     - ``test=reset``

Stepping B
----------

A third pass took stepping B's plan (``doc/plan.rst``, "Stepping B")
against the budgets and the limits of a tile of at most 30,000 um2. Each
finding below was checked against the released project's own figures and
scripts; the fix is what B carries.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR14
     - At about 54% starting utilization B fails the floorplan check,
       whose target is 46% within 0.1 point, and at 46% no tile of
       30,000 um2 holds B's 8,860 um2 of cells.
     - high
     - B is a derivative outside the base tile's 46%, stated so in the
       plan and the README; the base, ``eco1`` and ``eco2`` remain the
       tile that meets it. B's floorplan check holds B's planned
       utilization from its outline derivation (54.04%).
     - the utilization item of B's floorplan check on its final database
       (``make b-check``), and the README's status of each revision
   * - DR15
     - A core of 199.0 x 142.2 um gives a die of 30,010 um2, over the
       goal, on a height that is not a whole number of rows; a lane macro
       flush with the south edge on a 3.24 um margin has every M4 pin half
       a track off; candidate (a) leaves no east-edge length below its
       south-east macro for the results pins.
     - medium
     - The outline is derived on whole sites and rows, with macro origins
       on a multiple of 0.048 um (a core height on a multiple of 2.16 um),
       and the die is compared with the goal (29,949.4 um2). Candidate (a)
       puts every results pin above its south-east macro, with a pin
       region and a check item of its own.
     - the outline derivation in run 17; the ``macro pins on M4 tracks``,
       ``results pins``, ``pin sides`` and ``aspect`` items of B's
       floorplan check (run 18 on both candidates, then B's final
       database); sign-off's ``die_area_um2`` goal
   * - DR16
     - Spare flops set ``dont_touch`` stop the clock tree builder
       (ODB-0370), so the flow ends at the tree stage.
     - medium
     - ``dont_touch`` on spare gates, their tie cells and tie nets only.
       Spare flops are scan flops created before the stitch on existing
       clock-gate leaves, left free, and counted on the final database.
     - the ``spare cells`` and ``scan chains`` items of B's floorplan check
       and the scan shift simulation on B's final database
       (``make b-signoff``)
   * - DR17
     - Candidate (b) needs the capture and dispatch minima in the shared
       settings lowered from 24 and 14 um; the base's floorplan splits
       what is left over the strips, so its lane pitch grows and lane 0's
       macro moves, and the released base no longer rebuilds byte for
       byte.
     - high
     - B has its own settings (``flow/b/settings.tcl``, read over the
       base's), its own floorplan and global placement scripts, build
       folder and stage stamps. The base's settings and stage scripts stay
       as they are.
     - ``make signoff`` from a clean checkout, comparing the base's and
       the ECO revisions' DEF and netlists with release 1.1 (run 21: the
       base's and ``eco1``'s are byte for byte, ``eco2``'s differed on
       three clock leaves through a tie-break in the ECO stage, fixed in
       df10adb; run 22: ``eco1``'s and ``eco2``'s are byte for byte; run
       23, from an empty ``build/`` at the final flow: the base's,
       ``eco1``'s and ``eco2``'s are all byte for byte)
   * - DR18
     - The tile has 12 bumps a rail instead of 15, which scales run 10's
       drop to about 1.9% on VDD and 2.2% on VSS against 2.5%.
     - low
     - The drop is estimated at the first placement with the grid, before
       routing, and judged by sign-off on the routed design.
     - the drop estimate at placement of both candidates in run 18, and
       sign-off's ``ir`` check on B (run 19: VDD 1.60%, VSS 1.91%)
   * - DR19
     - With ``res_ready`` low, 8 frames lost and a completion every cycle
       or every second cycle, each lost-frames descriptor carried one frame
       and the frame completing beside it was lost anew, so all 150 frames
       of a stream were lost after 20 results had freed queue places.
     - high
     - A frame that completes in the cycle of the lost-frames write, and
       one lost at the edge before it, go into that descriptor, and the
       count clears unless it is a full batch.
     - ``test=lost`` (its loss-end part, five frame spacings, 19 stream
       frames kept at each)
   * - DR20
     - With 16-state walks and all nine lane contexts busy, a popped
       header needed room in the header register or its skid register,
       so after n results were taken only about 11 descriptors left the
       queue and the 12th frame of a stream was lost with tickets free. A
       MAC reset then left 22 results where 34 frames were dispatched.
     - high
     - Every descriptor takes a free ticket as soon as its header is in
       the FIFO. A frame whose header finds no room waits in a 32-entry
       backlog with its header kept in the FIFO, whose write pointer a MAC
       reset sets back to the synchronized dispatch pointer.
     - ``test=overflow`` (its ticket-drain part, n = 10 to 34, and the MAC
       reset after 32 results)
