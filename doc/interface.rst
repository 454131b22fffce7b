Hosho-IPP interface
===================

Hosho-IPP sits between the MAC of one 8 x 25GbE port group and the
admission logic. It sees every frame on the MAC's port bus, takes the first
64 bytes as the header, walks the programmable parse graph over them,
classifies the resulting 48-bit key and returns one 16-bit result per frame
on the result port, in the order in which the headers completed.

Everything on this page can be seen at the pins. Internal structure is in
``doc/plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_mac``
     - in
     - 1
     -
     - MAC clock, 781.25 MHz (1.28 ns)
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz, asynchronous to ``clk_mac``
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - MAC-domain reset, active low
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``pb_valid``
     - in
     - 1
     - ``clk_mac``
     - a beat is on the bus in this cycle
   * - ``pb_sop``
     - in
     - 1
     - ``clk_mac``
     - the beat is the first of its frame (beat 0)
   * - ``pb_eop``
     - in
     - 1
     - ``clk_mac``
     - the beat is the last of its frame
   * - ``pb_port``
     - in
     - 3
     - ``clk_mac``
     - port of the beat
   * - ``pb_len``
     - in
     - 14
     - ``clk_mac``
     - frame length in bytes, valid with ``pb_sop``
   * - ``pb_data``
     - in
     - 256
     - ``clk_mac``
     - 32 bytes of the frame, byte 0 of the beat in bits 7:0
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - admission takes the result
   * - ``res_data``
     - out
     - 16
     - ``clk_core``
     - result word, or the answer to a configuration packet
   * - ``res_cfg``
     - out
     - 1
     - ``clk_core``
     - ``res_data`` is the answer to a configuration packet
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - held high during scan test
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

``scan_en`` and ``test_mode`` must be low in functional operation. The scan
chains are described in ``doc/plan.rst``.

Port bus
--------

The bus is time-multiplexed by beat. Beats of different ports may
interleave in any order, but the beats of one port arrive in frame order.
A beat is taken at a rising edge of ``clk_mac`` where ``pb_valid`` is high.
``pb_sop`` marks beat 0 of a frame and carries ``pb_len``. ``pb_eop`` marks
the last beat. There is no backpressure.

Only beats 0 and 1 of a frame are used. Byte *i* of the header is byte *i*
of the frame for *i* below 64, where bytes 0 to 31 come from beat 0 and
bytes 32 to 63 from beat 1. Every header byte at or past ``pb_len`` reads
as zero, whatever the bus carried. A frame whose beat 0 also has ``pb_eop``
(a frame of 32 bytes or less) completes its header on beat 0. Any other
frame completes it on beat 1.

A new ``pb_sop`` on a port that still holds an incomplete header discards
that header, and the new frame starts. Beats of a port that arrive without
a preceding ``pb_sop`` since reset are ignored.

Frame order
~~~~~~~~~~~

A frame's place in the result order is the cycle in which its header
completes. One beat is taken a cycle, so no two headers complete together.
Every frame that completes its header while capture is out of reset gets
exactly one result.

Result port
-----------

``res_valid``, ``res_data`` and ``res_cfg`` follow the usual valid/ready
rule. A result is transferred at a rising edge of ``clk_core`` where both
``res_valid`` and ``res_ready`` are high. While ``res_valid`` is high and
``res_ready`` is low, ``res_data`` and ``res_cfg`` hold. Once ``res_valid`` is
high, it stays high until the result is transferred or the core reset takes
effect. ``res_ready`` may be held low for any time in which at most
2^32 - 1 frames are lost.

Result word (``res_cfg`` low)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``priority``
     - priority of the frame
   * - 4:3
     - ``drop_class``
     - drop class of the frame
   * - 8:5
     - ``rule``
     - index of the matching rule, 0 unless ``source`` is 0
   * - 11:9
     - ``source``
     - what decided the result, see below
   * - 14:12
     - ``port``
     - port of the frame, 0 for a lost frame
   * - 15
     -
     - 0

.. list-table::
   :header-rows: 1

   * - ``source``
     - Name
     - Meaning
     - ``priority`` and ``drop_class``
   * - 0
     - ``MATCH``
     - the walk accepted and rule ``rule`` was the lowest match
     - from the rule
   * - 1
     - ``NO_MATCH``
     - the walk accepted and no rule matched
     - port default
   * - 2
     - ``LIMIT``
     - the walk reached 16 states without accepting
     - port default
   * - 3
     - ``DISABLED``
     - parsing was disabled when the frame was dispatched
     - port default
   * - 4
     - ``FIFO_FULL``
     - the header FIFO was full when the header completed
     - port default
   * - 5
     - ``LOST``
     - the descriptor queue was full when the header completed
     - 0
   * - 6
     - ``TRUNCATED``
     - reserved for the overrun stop, not produced by this revision
     - port default
   * - 7
     - ``NO_TRANSITION``
     - a state matched no transition and has no default
     - port default

Configuration answer (``res_cfg`` high)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Packet
     - ``res_data``
   * - write, executed
     - ``0x0000``
   * - read, executed
     - the 16-bit slice that was read
   * - rejected
     - ``0xFFFF``

A packet is rejected when it completes its header while the header FIFO is
full, or when its target or index is out of range, or when it writes a
counter. A read that returns ``0xFFFF`` is told from a rejected packet by
the ``rejected`` counter, which only a rejected packet advances.

Configuration packets
---------------------

A frame is a configuration packet when header bytes 12 and 13 are ``0x88``
and ``0xB5`` (the EtherType 0x88B5) and byte 14 is 1 (write) or 2 (read).
Any port can carry one. It takes its place in the result order like any
frame and gets one answer with ``res_cfg`` high. The MAC is expected to
filter EtherType 0x88B5 on ports that face untrusted senders.

.. list-table::
   :header-rows: 1

   * - Header byte
     - Field
     - Description
   * - 12, 13
     - EtherType
     - ``0x88``, ``0xB5``
   * - 14
     - opcode
     - 1 write, 2 read
   * - 15
     - target
     - 0 graph state, 1 rule, 2 port default, 3 control, 4 counter
   * - 16
     - index
     - state 0 to 63, rule 0 to 15, port 0 to 7, 0 for control, counter 0 to 3
   * - 17
     - slice
     - for a read, bits 16 *s* + 15 to 16 *s* of the target word (values
       past the word's width read as zero)
   * - 32 to 63
     - data
     - for a write, bit *i* of the target word is bit *i* mod 8 of byte
       32 + *i* / 8

A write replaces the whole target word. Bits of the data past the word's
width are ignored.

Ordering
~~~~~~~~

A configuration packet is executed after every frame ahead of it in the
result order has been classified, and before any frame behind it is
dispatched. A write therefore applies to every frame behind it and to none
ahead of it, on every target. A read behind a write of the same word
returns the written value. This holds for graph states, rules, port
defaults and the control word alike, and for frames that are still in the
header FIFO when the packet arrives.

Graph state word (target 0)
---------------------------

Each of the 64 states is a 256-bit word. Every field is an unsigned number.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 39 *t* + 15 to 39 *t*
     - ``value[t]``
     - transition *t* (0 to 3): compare value
   * - 39 *t* + 31 to 39 *t* + 16
     - ``mask[t]``
     - transition *t*: bits of the key that are compared
   * - 39 *t* + 37 to 39 *t* + 32
     - ``next[t]``
     - transition *t*: next state
   * - 39 *t* + 38
     - ``valid[t]``
     - transition *t* is in use
   * - 161:156
     - ``key_offset``
     - offset of the 16-bit key from the base
   * - 167:162
     - ``default_next``
     - next state when no transition matches
   * - 168
     - ``default_valid``
     - ``default_next`` is in use
   * - 174:169
     - ``field_offset``
     - offset of the 16-bit field from the base
   * - 176:175
     - ``field_slot``
     - class key slot that the field is written to, 3 for none
   * - 177
     - ``length_from_byte``
     - the next header's length is read from the header
   * - 183:178
     - ``length_offset``
     - offset of the length byte from the base
   * - 191:184
     - ``length_mask``
     - mask applied to the length byte
   * - 193:192
     - ``length_shift``
     - left shift applied after the mask
   * - 200:194
     - ``length_add``
     - added after the shift, or the whole length when
       ``length_from_byte`` is 0
   * - 201
     - ``accept``
     - the walk ends here and the key is classified
   * - 255:202
     -
     - stored and read back, not used

Walk
~~~~

A walk starts in state 0 with the base at byte 0 and the class key at zero.
In each state, with base *b*:

#. The header byte at address *a* is the header byte *a* for *a* below 64
   and zero for *a* of 64 or more. A 16-bit value at offset *o* is byte
   *b* + *o* in bits 15:8 and byte *b* + *o* + 1 in bits 7:0.
#. The key is the 16-bit value at ``key_offset``, the field the 16-bit value
   at ``field_offset``. If ``field_slot`` is 0, 1 or 2, the field is written
   into bits 16 *s* + 15 to 16 *s* of the class key, replacing what an
   earlier state wrote there.
#. If ``accept`` is set, the walk ends and the class key is classified.
#. Otherwise the next state is ``next[t]`` of the lowest *t* with
   ``valid[t]`` set and (key XOR ``value[t]``) AND ``mask[t]`` equal to zero.
   When there is none, it is ``default_next`` if ``default_valid`` is set.
   When neither exists, the walk ends with source ``NO_TRANSITION``.
#. The length is ``length_add`` when ``length_from_byte`` is 0, and else
   ((byte at ``length_offset`` AND ``length_mask``) shifted left by
   ``length_shift``) + ``length_add``. A length above 64 is taken as 64.
   The next base is *b* + length, and a base above 127 is held at 127.
#. A walk that has visited 16 states without accepting ends with source
   ``LIMIT``.

Since the base saturates, a header that runs past byte 63 never wraps back
to the start of the frame, and every key or field byte beyond the header
reads as zero.

Classification
~~~~~~~~~~~~~~

An accepted key is compared against the 16 rules. Rule *r* matches when its
``valid`` bit is set and (key XOR ``value``) AND ``mask`` is zero. The lowest
matching *r* gives ``priority`` and ``drop_class`` with source ``MATCH``.
With no match, the frame takes its port default with source ``NO_MATCH``.

Rule word (target 1)
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - 47:0
     - ``value``
     - 0
   * - 95:48
     - ``mask``
     - 0
   * - 98:96
     - ``priority``
     - 0
   * - 100:99
     - ``drop_class``
     - 0
   * - 101
     - ``valid``
     - 0

Port default word (target 2, index = port)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - 2:0
     - ``priority``
     - 0
   * - 4:3
     - ``drop_class``
     - 0

Control word (target 3, index 0)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - 0
     - ``parse_enable``
     - 0

While ``parse_enable`` is 0, every data frame takes its port default with
source ``DISABLED``, so an unwritten graph is never walked.

Counters (target 4, read only)
------------------------------

Each counter is 32 bits, wraps, and is cleared by the core reset. A read
of a counter counts every frame ahead of it in the result order and none
behind it.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
     - Counts
   * - 0
     - ``fifo_full``
     - results with source ``FIFO_FULL``
   * - 1
     - ``lost``
     - results with source ``LOST``
   * - 2
     - ``rejected``
     - rejected configuration packets
   * - 3
     - ``parse_error``
     - results with source ``LIMIT`` or ``NO_TRANSITION``

Full FIFO and full queue
------------------------

The header FIFO holds 64 headers and the descriptor queue 128 frames. When
a header completes:

* with room in both, the frame is walked or, if parsing is disabled or it is
  a configuration packet, handled without a walk;
* with the header FIFO full and room in the descriptor queue, the frame gets
  its port default with source ``FIFO_FULL``, and a configuration packet is
  rejected;
* with the descriptor queue full, the frame is lost. Lost frames are counted
  (up to 2\ :sup:`32` - 1, then held), and as soon as the queue has room
  they take their place in the order ahead of every later frame, each with
  one result of source ``LOST``. While lost frames are still waiting for
  the queue, every new frame is lost too, so the order is kept. A lost
  configuration packet is not executed, and its result is an ordinary
  ``LOST`` result with ``res_cfg`` low.

While ``res_ready`` is held low, the block holds up to 162 frames beyond
the header FIFO: 128 in the descriptor queue, 32 tickets and two results in
the output buffer. Starting from an empty block, the first 162 frames keep
their results and the 163rd is the first that can be lost. Frames that find
the header FIFO full earlier take their port default as above.

Resets
------

Both resets are asynchronous inputs that are synchronized inside the block.
If E0 is the first rising edge of a reset's own clock at which its pin is
sampled low, the registers are first reset at edge E2. If E0 is the first
edge at which the pin is sampled high again, E2 is the first edge at which
the registers run normally. Each must be held low for at least 10 rising edges of
``clk_mac`` and 13 of ``clk_core``, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_mac_n`` alone
     - capture, descriptor queue, lost-frame count, the header FIFO's
       entries of frames not yet dispatched; every frame not yet
       dispatched is discarded and gets no result
     - graph, rules, port defaults, control word, counters; dispatched
       frames complete and their results are delivered
   * - ``rst_core_n`` alone
     - capture (as for the MAC reset), header FIFO, descriptor queue, walks,
       classifier, results not yet transferred, rules, port defaults,
       control word, counters
     - graph contents
   * - both
     - as for ``rst_core_n``
     - graph contents

A frame is dispatched when it is given its place in the ticket queue,
which happens in order, at most one frame a cycle, as soon as the queue of
frames ahead of it has drained into the ticket queue (32 entries). The frames
of a lost-frames descriptor are dispatched one at a time.

While either reset pin is low, capture ignores the bus, and after it every
port is ignored until its next ``pb_sop``. With ``rst_core_n`` high,
capture takes the beat at the second rising edge of ``clk_mac`` at which
``rst_mac_n`` is high, and every beat after it. After ``rst_core_n`` is
released, capture takes every beat from one of the first 8 rising edges of
``clk_mac`` onward, and none before it. ``res_valid`` is low while the core
reset is in effect, and a result can be offered from the first cycle after
it ends.

Memory clocking
---------------

The memories are clocked only when they are accessed, which sets the power
that the chip sees at the supply pins. A header FIFO macro's write clock
pulses once for each header written (one ``clk_mac`` cycle per frame that
finds room) and its read clock once for each header read by the core side
(one ``clk_core`` cycle per frame with a header). A lane's graph macro is
clocked once for each parse state read and once for each configuration
read or write of a graph word. No memory is clocked while the block is
idle. While ``scan_en`` is high every memory clock runs freely, and the
memory contents are then undefined.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Condition
   * - header interval
     - at most 2.2 ``clk_core`` cycles
     - six-state walks, backlog of at least 64 headers
   * - header latency
     - at most 32 ``clk_core`` cycles
     - six-state walk, empty FIFO, from the ``clk_mac`` edge that takes
       beat 1 to the first edge with ``res_valid`` high, ``res_ready`` high
   * - configuration packet
     - 4 ``clk_core`` cycles for a write or a packet rejected for its target
       or index, 5 for a read, 6 for a graph read
     - from the cycle in which every frame ahead of it is classified; frames
       behind it wait
