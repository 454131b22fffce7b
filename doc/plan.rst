Hosho-IPP design plan
=====================

Hosho-IPP is the ingress priority pre-parser of one 8 x 25GbE port group. It
takes the first 64 bytes of every frame off the MAC's 256-bit port bus,
walks a programmable 64-state parse graph over them, classifies the
resulting 48-bit key against 16 rules and returns one 16-bit result per
frame, in arrival order, to the admission logic across the tile. The switch
carries 64 of them. The block is built in ASAP7 and closed at 1.0 GHz at the
SS corner (0.63 V, 100 C) as one flat level of about 50,000 instances with
11 SRAM macros.

The behaviour at the pins, including the result word, the configuration
packet and the graph state word, is specified in ``doc/interface.rst``.
This note covers how the block is built.

Data flow
---------

.. code-block:: none

   pb_* --> capture --> header FIFO (8 x 64x64, two clocks) ----+
   clk_mac     |                                                 |
               +--> descriptor queue (128 in flops, two clocks) -+--> dispatch --> lane 0..2 --> classifier --> sequencer --> res_*
                                                                     clk_core      3 contexts     16 rules       32 tickets
                                                                        |
                                                                        +--> configuration (rules, port defaults, control, counters)

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - capture
     - ``ipp_capture``
     - ``clk_mac``
     - pin flops, beat-0 staging (8 x 256), length zeroing, configuration
       recognition, lost-frame count
   * - header FIFO
     - ``ipp_header_fifo``
     - both
     - 64 x 512 in eight ``fakeregfile_64x64``, Gray pointers
   * - descriptor queue
     - ``ipp_desc_queue``
     - both
     - 128 descriptors of 20 bits in flops, Gray pointers
   * - dispatch
     - ``ipp_dispatch``
     - ``clk_core``
     - ticket allocation, header prefetch and header register, lane grant,
       frames without a walk, configuration drain and execution
   * - lane
     - ``ipp_lane`` (x3)
     - ``clk_core``
     - one ``fakeram7_64x256`` with the graph, three contexts with 512-bit
       windows, the next-state loop
   * - classifier
     - ``ipp_classifier``
     - ``clk_core``
     - lane arbitration, 16 masked compares, lowest match, port default
   * - sequencer
     - ``ipp_sequencer``
     - ``clk_core``
     - 32-entry ticket table, in-order drain, two-entry output skid buffer
   * - configuration
     - ``ipp_config``
     - ``clk_core``
     - rules, port defaults, parse enable, counters

Wrappers keep every macro, clock gate and synchronizer behind one module:
``ipp_sram_graph`` (``fakeram7_64x256``), ``ipp_regfile_2clk``
(``fakeregfile_64x64``), ``ipp_clock_gate`` (``ICGx1_ASAP7_75t_R`` with its
test enable on ``scan_en``), ``ipp_sync`` (two stages) and
``ipp_reset_sync``.

Capture
-------

Every ``pb_*`` input lands in a pin flop. Beat 0 of each port is staged in
that port's 256-bit register until the port's beat 1 arrives. The complete
header is then written into one FIFO entry in a single ``clk_mac`` cycle,
with every byte at or past the frame length forced to zero. The descriptor
(kind, has-header, port, length) is written to the descriptor queue at the
same edge, and both Gray write pointers advance on that edge.

A configuration packet is recognized from beat 0 (EtherType 0x88B5 and an
opcode of 1 or 2), so a packet that finds the FIFO full is still known as
one and is answered as rejected instead of being taken for a data frame.

When the descriptor queue is full the frame is lost and a 32-bit saturating
count is kept. While that count is non-zero, every completing frame is
counted too, and whenever the queue has room one lost-frames descriptor is
written with the count (at most 16,383, the width of the length field) and
the count is reduced by as much. A frame that completes in the cycle of
that write, and a frame lost at the edge before it, are counted into the
same descriptor, so the episode ends at the first write that takes the
whole count, whatever the spacing of the frames. Every lost frame
therefore still gets one result, ahead of every later frame.

Header FIFO and descriptor queue
--------------------------------

The FIFO holds 64 entries of 512 bits, split over eight 64 x 64 two-clock
register files (write on ``clk_mac``, read on ``clk_core``). The queue holds
128 descriptors in flops, which is deeper than the FIFO so that frames that
get their port default keep their place in the order. Both use binary
pointers with a registered Gray copy that crosses through a two-stage
``ipp_sync``. The FIFO also keeps a dispatch pointer on the core side,
which passes the header of every dispatched frame, and its Gray copy
crosses to the write side the same way. A MAC reset alone sets the write
pointer to that synchronized pointer rather than to zero, so headers of
dispatched frames stay in the FIFO and the headers behind them are
dropped. The core side compares its read pointer against the
synchronized write pointer with no further register, which keeps the
latency budget below.

Macro clocking
--------------

The kit's Liberty charges 1.345 pJ on every edge of a macro clock pin,
whether the macro is accessed or not. Clocked every cycle, the eleven macros
took 63.9 of the block's 88.1 mW on the line-rate workload (run 09), and the
FIFO macros set the static drop. Every macro clock pin therefore sits behind
its own clock gate in the memory wrapper, and the gate is open only in a
cycle that accesses that macro:

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Open in a cycle with
     - Enable
   * - FIFO macro ``wclk``
     - ``clk_mac``
     - a header write
     - ``fifo_write`` (one cycle per frame, on beat 1)
   * - FIFO macro ``rclk``
     - ``clk_core``
     - a header read
     - ``header_read``
   * - lane macro ``clk``
     - ``clk_core``
     - a graph read or a configuration access
     - the macro's chip enable

Each enable is the macro's own enable pin, formed from flops of the macro's
clock through a few gates. The enables are exact, because the Liberty
charges every open edge like an access. A FIFO macro thus sees one write
edge and one read edge per header, and a lane macro one edge per state
visited. Read data is valid only until the next edge of the gated clock,
and the project's macro models drive X on an edge with the enables low, as
the kit's register-file model does. In shift mode ``scan_en`` opens every
gate.

Dispatch
--------

Dispatch pops descriptors in order and allocates one ticket for each
result, at most one a cycle, whenever a ticket is free and the frame's
header has reached the FIFO. For a descriptor with a header it reads the
FIFO one entry ahead, so that the macro output is ready, and loads the
entry into the header register, which is broadcast east on M4 and M6 to every lane. A lane that
has a free context in stage C of its ring is granted the waiting header
(round-robin when several are free) and copies it into the context's window
at the end of that cycle, so the header register can be refilled at the
same edge. When the header register and its skid register are both taken,
or older headers still wait, a popped frame's ticket and port go into a
32-entry backlog and its header stays in the FIFO, to be read in order as
places free up. Every backlog entry holds an incomplete ticket, so 32
entries always suffice. Frames that need no walk (no header, parsing
disabled, lost frames) complete their ticket directly.

A configuration packet is held in the header register until every older
ticket is complete, then executed, and answered through its own ticket.
Frames behind it wait. This gives the ordering rule of the interface
specification without any comparison of addresses.

Lanes and the next-state loop
-----------------------------

Each lane owns a full copy of the 64-state graph in its own
``fakeram7_64x256`` and turns three contexts through a three-stage ring, one
context in each stage every cycle, so a lane retires one state a cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Budget at SS
   * - A
     - graph macro read (218 ps, 240 ps with the 10% derate), state word
       into flops
     - about 450 ps of wire and setup left
   * - B
     - base plus key, field and length offsets, 3:1 window select, byte
       selects for key, field and length byte, length clamped at 64
     - about 600 ps
   * - C
     - four masked compares, first-match pick, next state, next base
       saturated at 127, state count, address mux into the macro
     - about 550 ps, with at least 50 ps kept for the overrun stop

A context that ends its walk in stage C takes the waiting header in the
same slot. Its start address (state 0) enters the macro at the end of that
cycle, and the window is loaded at the same edge, before the context's next
stage B. Without that hand-off every header would lose a rotation.

The walk is bounded at 16 states. The next header's length is clamped at 64
before the add, and the base saturates at 127, so a walk that runs past the
end of the header never wraps to the start of the frame, and every byte at
an address of 64 or more reads as zero. The overrun stop, if it is
approved, tests the base's top bit in stage C.

Classifier and sequencer
------------------------

The classifier takes one finished walk a cycle, round-robin over the lanes,
compares the key against the 16 rules in the first cycle and picks the
lowest match and the port default in the second. It then completes the
ticket in the sequencer.

The sequencer's 32 tickets complete out of order and drain in order into a
two-entry skid buffer whose flops drive ``res_valid``, ``res_data`` and
``res_cfg``. ``res_ready`` goes only to that buffer.

Sizing
------

Throughput
~~~~~~~~~~

A six-state walk takes 18 cycles of a context. Three lanes of three
contexts give nine contexts, so with no bubble a header is retired every
18 / 9 = 2.0 cycles. We plan on 2.2 to allow for grant conflicts and the
drain of configuration packets. At minimum-frame line rate (8 x 25 Gb/s,
84 bytes on the wire per frame) a frame arrives every 3.36 ns, which is
3.36 core cycles. Two lanes would give 18 / 6 = 3.0 cycles with no bubble
and could not meet the 2.2 goal, and four would add a macro beyond the
eleven planned.

Headers cannot reach the block faster than one every 2.56 core cycles (two
beats of 1.28 ns), so the lane capacity is measured on a backlog: the bench
holds ``res_ready`` low until 64 headers wait and then releases it while
frames keep arriving, and averages the result interval while the FIFO is
not empty.

Tickets
~~~~~~~

A ticket lives 3L + 7 cycles for an L-state walk, 55 cycles at the 16-state
limit. In 55 cycles 55 / 3.36 = 16.4 frames arrive, so 32 tickets let frames
of other ports flow past one long walk.

Latency
~~~~~~~

For a six-state header with the FIFO empty, from the ``clk_mac`` edge that
takes beat 1 to ``res_valid``:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - pin flop to FIFO write (one MAC cycle after the pin flop)
     - 1.3 to 2.6
   * - Gray pointer synchronizer
     - 2 to 3
   * - descriptor pop and FIFO read
     - 2
   * - window load, overlapping the first graph read
     - 1
   * - walk, 6 x 3
     - 18
   * - classifier
     - 2
   * - sequencer and skid buffer
     - 2
   * - total
     - 28.3 to 30.6

The goal is 32 cycles. The margin is small, so the write pointer advances
on the write edge and dispatch pops on the synchronized pointer with no
further register. No stage may be added on this path.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_64x256``
     - 3
     - 33.25 x 46.8
     - one graph copy per lane
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - header FIFO, 64 bits of each 512-bit entry

The kit's models of both macros are unusable, so the project has its own
behavioural models in ``models/``. Both macros have typical-only timing
views, so every figure on a path through them is an estimate, and the
constraints derate them by 10%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Sinks
   * - ``clk_core``
     - 1.00 ns
     - south
     - dispatch, lanes and their macros, classifier, sequencer, configuration,
       read side of the FIFO and the queue
   * - ``clk_mac``
     - 1.28 ns
     - west
     - capture, write side of the FIFO and the queue

The clocks are asynchronous. Only Gray pointers and reset levels cross,
each through a two-stage synchronizer. The FIFO words and the queue's
descriptors are read on ``clk_core`` only behind the synchronized write
pointer, which guarantees that they have been stable for at least two core
cycles.

Each reset is sampled by two flops in its own domain and used synchronously,
so every register can be a scan flop (no ASAP7 scan flop has an
asynchronous clear). Each domain also synchronizes the other domain's reset:

* the MAC side (capture, FIFO and queue write pointers) is reset by either
  reset, and the FIFO's write pointer goes back to the synchronized
  dispatch pointer rather than to zero;
* the read side of the queue and dispatch's run of lost results are reset
  by either reset, and the FIFO's output is held empty during either;
* everything else in the core domain, the FIFO's read and dispatch
  pointers and dispatch's backlog and header path among it, is reset by
  ``rst_core_n`` only, so a MAC reset alone lets dispatched frames
  complete.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must reach and clear both sides of both crossings before it is
released. For ``rst_core_n`` alone, the worst case is the core reset seen in
the MAC domain (up to 3 ``clk_mac`` edges through the synchronizer), the
write pointers cleared at the next edge, and the cleared pointers crossing
back to the core side (up to 3 ``clk_core`` edges), while the core side's
own reset (3 ``clk_core`` edges) clears the read pointers, whose cleared
value reaches the MAC side in 3 more ``clk_mac`` edges. That is 7
``clk_mac`` edges plus 3 ``clk_core`` edges, about 12 ns. The same chain
holds for ``rst_mac_n`` with the clocks exchanged. A MAC reset alone also
has the dispatch pointer, frozen once the core side sees the reset, cross
to the MAC side, load the write pointer and cross back, about 11.1 ns. The specification asks for
at least 10 ``clk_mac`` edges and 13 ``clk_core`` edges (12.8 and 13 ns at
the functional rates), with both clocks running.

Test and scan
-------------

Full scan is inserted after synthesis. Every flop is swapped from DFFHQN to
SDFH (which has only QN, so the chains invert), and the flops are stitched
by location into 16 chains of about 1,000 flops, each within one clock
domain. Synchronizer flops are kept off chain ends. The clock gates take
``scan_en`` as their test enable, so every gated flop is clocked in shift.

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift
paths through gated leaves are timed and get hold repair. Only the sign-off
modes hold them by case analysis.

Once the clock tree is built, each chain is put in tree order. Its members
and both ends stay, and the flops of each leaf net are taken in one run.
A shift path inside one leaf net shares the clock path down to the leaf
buffer, so it needs no hold buffer, while a path between leaves carries
the OCV derate of the tree below the common point. This cut the paths
between leaves from about 13,400 to about 1,900.

Clock trees
-----------

``clk_core`` enters at the middle of the south edge and ``clk_mac`` at the
middle of the west edge. The tree builder makes one tree for each clock's
gates and one for its free-running registers, and a tree below every gate,
then balances them with delay buffers. The tree uses LVT BUFx4 to BUFx8,
a BUFx12 root and clusters of at most 16 registers within 30 um, and its
wires are estimated on M5, where the trunks run.

The macros' clock gates are taken off their clock nets before the tree is
built, because the builder would give the macros a tree of their own and
clock them ahead of the flops they talk to. Afterwards each gate is placed
beside its macro pin and driven by the branch above the nearest register
leaf of its clock, so the macro pin is one stage below that branch, like the
flops of the leaf. The gate is an ICGx8DC, since an ICGx1 would drive the
25 fF pin with about 385 ps of slew at SS against the macros' limit of
227 ps.

At the slow corner the register clock pins of ``clk_core`` see 365 to
432 ps of latency and those of ``clk_mac`` 365 to 418 ps, gated and free
alike (run 05). On the final layout, sign-off reads 67 ps of skew and a worst
register clock slew of 50.6 ps at TT, against its limit of 60 ps (run 09).

Sign-off holds the registers at ports (those that a port's cone meets
first, the scan chain ends included: 58 of ``clk_core`` and 286 of
``clk_mac``) within 5% of the period of the mean arrival of all the
clock's registers, at which the constraints' reference pins stand. On the
grown core of run 26 the south-west leaves of ``clk_core`` hang 70 um from
their branch, and seven chain ends in the descriptor queue's read
registers arrived 58.6 ps after the mean at the routed database and 63.8
ps at sign-off. The timing ECO therefore hangs a port register more than
4% of the period late on a buffer of its own, fed from the net up its
branch whose arrival, plus the tree's fitted delay for the distance,
comes nearest the mean (``flow/scripts/eco_timing.tcl``); the seven share
one buffer on ``clknet_2_0_0_clk_core_regs`` (run 27).

Floorplan
---------

The outline is a 1.4:1 rectangle sized for 46% starting utilization
(standard cells of the synthesized netlist plus macros, over the core area).
The die was fixed at RTL freeze from the first synthesis, 8,836 um2 of
cells and 6,541 um2 of macros: a core of 216.432 x 154.44 um with 2.16 um
margins, and the south margin raised to 3.24 um so that the lane macros'
M4 pins fall on tracks, give a die of 220.752 x 159.84 um (35,285 um2,
against the goal of 35,300 um2).

The die stays, and the core inside it is sized for the current netlist.
With the capture and dispatch mends the cells take 9,021 um2, so 46% needs
a core of (9,021 + 6,541) / 0.46 = 33,830 um2. On whole sites and rows that
is 217.512 x 155.52 um (1.399:1), at 46.00%. The core is centred from east
to west (1.62 um margins), and the south margin grows by rows from 1.08 um
until the lane macros' pins are on tracks, which gives 2.16 um south and
north. The floorplan stage takes the die and core sizes as settings and
prints the utilization that the netlist gives.

The strips are derived inside that width:

* each lane column must hold its 33.25 um macro, a 2 um halo on both sides
  and a 14 um row in front of the pin edge (the tap step drops shorter
  rows), so it is at least 51.25 um;
* the two FIFO columns stand back to back, 2 x 8.36 = 16.7 um, the west one
  facing capture and the east one facing dispatch;
* capture needs at least 24 um and dispatch 14 um.

That is 3 x 51.25 + 16.7 + 24 + 14 = 208.5 um, and the remaining 9.0 um is
shared over capture, dispatch and the lanes, which gives lane columns of
53.06 um and a 19.8 um channel in front of every lane macro's pins.

* The port bus enters on the west edge with ``clk_mac``, the results leave
  on the east edge, and test, resets and ``clk_core`` are on the south edge.
* From west to east: capture and its staging registers, the header FIFO
  macros, dispatch with the header register, then three lane columns, each
  with its graph macro flush with the north core edge and its pins facing
  west. The classifier, sequencer and configuration sit below the lane
  macros toward the east edge, since the east lane's macro is flush with
  that edge.
* Every macro pin edge has a channel of at least 6 um for the state-word
  flops and hold buffers.
* The header broadcast runs east on M4 and M6 across the lane columns. M6 is
  the only free horizontal layer over a macro.

Layers and power
----------------

Signals use M1 to M7. Every third M7 track over the whole block is held for
the chip's crossing buses by routing blockages in our database. M8 and M9
carry power only. The grid has M1 and M2 rails, M5 and M6 straps, thin M7
straps on the free tracks, and wide M8 and M9 straps. Macro grids connect
their M4 pins to M5. Static IR drop is at most 2.5% per rail, with 2.0 mW
per 64 x 256 and 1.2 mW per 64 x 64 macro, fed at the points stated in
``doc/integration.rst``.

Designed in for the ECOs
------------------------

* Overrun stop: stage C of the lane already has the next base with its top
  bit as an exact overrun, the result word has the ``TRUNCATED`` code, and
  any non-accepting status already selects the port default.
* PCP trust: the planned route through dispatch would have stored four
  bits for every context. The ECO instead takes the outer tag from each
  lane's header window in stage B and carries it through the stage C
  register and the result buffer, stored inverted so that the kit's
  QN-only flops feed the classifier directly. The classifier registers the
  granted lane's tag for stage 2 and flags a trusted walk that no rule
  matched, and the PCP replaces the priority field between the classifier
  and the sequencer. The eight trust bits sit beside the port defaults
  under their clock gate, also stored inverted, and a port-default read
  returns the trust bit in bit 5 of the existing read register. That is 48
  new flops. The patch is a written netlist on the frozen nets, 98 gates,
  which is also the floor count for the function (run 15), and four RVT
  buffers that mend hold at the fast corner on two direct tag inputs of
  lane 0, two of them in series (run 25). The revision adds 150 instances
  (102 gates and 48 flops) against the limit of 150. The earlier versions
  added 306 (run 12) and 199 (run 13).
* Placement leaves room near stage C, dispatch and the classifier for up to
  150 new cells.

Verification status and RTL freeze
----------------------------------

The bench's twelve runs cover 99.8% of the RTL's lines and 99.5% of its
branches in the sign-off coverage check (runs 07 and 10), against a bar of
90%.
Nothing is excluded. The one branch that no run reaches is the
``TRUNCATED`` source code in the classifier, which only the overrun-stop
ECO can produce.

The RTL is frozen at commit 2f1c3cf, the last commit that changed
``rtl/``, ``models/`` or ``design.json``. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message, and the two functional changes are made as ECOs on the
routed database.

Two such changes were made. The macro clock gates (commit ef40ac7) were
added after freeze because the power report of run 09 gave 63.9 of
88.1 mW to the macros and its drop report failed at the FIFO macros. The
whole bench, coverage, mutants, the four-state check and the scan shift
simulation were run again on it (run 10). The capture and dispatch mends
(commits ad55740 and 362dd05) follow from the bench's loss-end and
ticket-drain parts, which failed on the frozen RTL (DR19, DR20). Their
coverage is 99.8% of lines and 99.6% of branches, and the base and B were
laid out again from them (run 24).

Netlist freeze
--------------

The netlist is frozen at commit a47a7f2, whose ``make signoff`` from a
clean checkout gave ``SIGNOFF PASS`` (run 10). From there on the pins, the
macros, the power grid and the clock tree of the base revision stay as
they are, and ``make`` rebuilds the base database from that commit's RTL,
constraints and flow scripts, which no later commit changes. The two ECO
revisions start from this database (``eco/`` and ``flow/eco.mk``).
Stepping B changed two shared flow files without changing what they do
for the base: ``flow/scripts/load.tcl`` reads a derivative's settings over
the base's when ``PNR_SETTINGS`` names them, and takes the results pins'
region from the lane macro that stands against the east edge, which for
the base is the same region as before; the make rules gained variables
that the base leaves at their old values. ``make signoff`` from a clean
checkout compares the base's and the ECO revisions' DEF and netlists with
release 1.1.

The mends of run 24 changed the base's RTL after this freeze, so the base
was synthesized and laid out again in the same outline, with the same
pins, macro places, grid and clock structure, and ``make`` now rebuilds
the base from the mended RTL. Release 1.1's databases come from a47a7f2's
sources. The ECO revisions start from the new base database.

ECO room
--------

Placement pads the cells of dispatch, the classifier and the lane stage C
registers by one site on each side, and the block is 52% utilized after
routing. The floorplan check counts the free area, fill included, in the
5 um bins that hold cells of each region on the final base database
(run 10):

.. list-table::
   :header-rows: 1

   * - Region
     - Free area
     - Cells of the mean size (0.169 um2)
   * - dispatch
     - 2,549 um2
     - 15,101
   * - classifier
     - 1,442 um2
     - 8,540
   * - lane stage C registers
     - 1,259 um2
     - 7,459

Each region thus has room for far more than the 150 cells of an ECO.

Stepping B
----------

B takes both late changes into the RTL and is implemented afresh in a tile
of at most 30,000 um2 with spare cells for metal-only changes. It is a
derivative outside the base tile's 46% starting utilization: the base,
``eco1`` and ``eco2`` remain the tile that meets the requirements' outline,
and B meets every other target. Its level is ``hosho_ipp_b``
(``signoff/hosho_ipp_b.toml``), with the top ``hosho_ipp``, the same ports,
pin edges and pin order, clocks, modes and port prefixes.

Sources and flow
   ``make`` applies ``eco/eco1.patch`` and ``eco/eco2.patch`` to a copy of
   the frozen sources in ``build/hosho_ipp_b/src`` and synthesizes it as
   the base is (the rule that the ECO revisions use). The netlist equals
   ``eco2``'s synthesized one (run 17). ``flow/b.mk`` runs the base's stage
   rules on B's own build folder and stamps, with ``flow/b/settings.tcl``
   read over the base's settings, and B's own floorplan
   (``flow/b/floorplan.tcl``) and global placement with spare cells
   (``flow/b/global_place.tcl``, ``flow/b/spares.tcl``). Nothing of B's
   reaches the base's settings and stage scripts (DR17).

Outline
   The die was derived from B's first synthesis: the core keeps 1.4:1 on
   whole sites and rows, and a lane macro flush with either core edge must
   have its M4 pins on tracks, so the core height was a multiple of
   2.16 um (run 17). The largest such core whose die stays within the goal
   with 2.16 um margins was 199.584 x 142.56 um, with a die of 203.904 x
   146.88 um = 29,949.4 um2. B's 8,835.6 um2 of cells and 6,540.9 um2 of
   macros filled 54.04% of that core at the floorplan, the planned
   utilization that B's floorplan check holds (DR14, DR15).

   The die stays. With the capture and dispatch mends B's cells take
   9,053.7 um2, and the core inside the die is sized for 54.04% again:
   200.88 x 143.64 um (1.398:1) on whole sites and rows, at 54.05%. It is
   centred from east to west (1.512 um margins), and in arrangement (b),
   where only the north core edge holds lane macros, the south margin of
   1.08 um puts their pins on tracks, with 2.16 um to the north.

Floorplan
   Capture, the FIFO columns and dispatch need 24 + 16.7 + 14 um and each
   lane column 51.25 um, 208.5 um in all, against 200.9 um. Two
   arrangements were taken to global route with the grid (run 18): (a) two
   lane macros flush north and the third in the south-east corner, with the
   results pins on the east edge above it, and (b) the base's three
   columns with capture and dispatch narrowed. Both routed without
   overflow at the same wire length, and both drops stayed within the
   limit; (b) ended global route with +18.3 ps of setup at SS against
   (a)'s -7.9 ps, where the core reset's fan-out had spread across the
   die. B takes (b):

   * capture 16.88 um wide, which leaves 14 um of rows west of the FIFO's
     keep-out and its 6 um pin channel inside them (minimum 16 um);
   * the two FIFO columns back to back, 16.72 um, centred in height;
   * dispatch 10.88 um (minimum 10 um), which with the 18.9 um in front of
     lane 0's macro gives a row of about 25 um between the FIFO and that
     macro;
   * three lane columns of 52.13 um, each macro flush with the north edge
     and facing west, the east one flush with the east edge, and the
     results pins on the east edge below it, as in the base.

   Every other rule of the base's floorplan holds: data flow west to east,
   pins on the same edges in the same order, pin channels of at least
   6 um, rows of at least 14 um where cut, M6 the only horizontal layer
   over a macro, every third M7 track held, M8 and M9 for power only.

Power
   The base's grid, macro grids and feed-point pattern, written from B's
   die by the same PDN stage (``signoff/hosho_ipp_b.power.toml``: 12 bumps
   a rail). The drop was estimated at placement with the grid (run 18,
   DR18) and is judged by sign-off on the routed design.

Spare cells
   42 clusters of 15 cells, 630 in all (about 1% of the instances): 24
   spread on a 6 x 4 grid over the standard-cell area (a point that falls
   in a macro or its pin channel moves just outside it), and three each at
   the lanes' stage C registers of every lane, dispatch, the classifier
   and configuration, where the two late changes landed. A cluster holds
   INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
   AO22x1, OA22x2, AND2x2 and OR2x2 in RVT, two SDFHx1 scan flops and one
   TIELO cell that ties every input of the cluster low. Gates, tie cells
   and tie nets are ``dont_touch``; the flops hang on the nearest
   clock-gate leaf of their domain, are stitched into the chains and left
   free (DR16). ``flow/b/spares.tcl`` writes them after global placement
   with a table (``spare_cells.tsv``), and B's floorplan check counts and
   locates every one on the final database.

Timing ECO
   B runs the base's timing ECO stage: three passes of repair on extracted
   parasitics, each repair followed by a route of every net on the guides
   of the incremental global route, and then the driver swap
   (``flow/route.mk``). Routing every net was B's own setting first,
   because B's incremental route stopped with DRT-1231 on an unchanged
   register pin (run 19) and an incremental route of its changed nets
   detoured some of them around the descriptor queue and lost 140 ps of
   setup (run 25). The base's incremental route stopped the same way in
   run 26. Until run 26 each pass also routed the whole block globally
   again, which moved hold by 10 to 18 ps at one macro pin in every pass;
   the guides are kept since run 27.

Sign-off
   The base's own checks (scan shift simulation, four-state check, macro
   edge count, floorplan check with utilization, aspect, pins, M7 holds,
   layers, SLVT share and spare cells) and ``signoff run`` on
   ``hosho_ipp_b``. ``make signoff`` covers all four configurations, the
   base's and B's flows side by side. Sign-off's ``equiv`` cannot take the
   spare flops, which the synthesized netlist does not hold; that item
   stands as a ``tool:`` row in ``signoff/pending`` (run 19).
