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
