ECO 2 again, the change behind unit ports
==========================================

Run 12 added 306 instances for the PCP trust, missed setup by 110 ps and
broke both slew limits at its new flops. This run takes a second and a
third attempt at the cell limit and fixes the ECO stage's scan enable,
clock leaf and drive handling. The function at the pins is the same as in
run 12, so the bench, the model and the patched ``doc/interface.rst`` did
not change.

The RTL
-------

The first version chose the no-match priority in the classifier's stage 1,
which needed the port default of the granted lane's port there, a second
8:1 selection of three bits beside the one in stage 2. Its patch also had
no net to start from, because ABC merges a new select into the logic
around it. The second version keeps every change behind a unit port:

* The classifier registers the granted lane's tag for stage 2, without an
  enable, and has two new outputs, ``pcp_select`` (a trusted walk that no
  rule matched) and ``pcp_priority``. Its result word is unchanged.
* The top level replaces the priority field of that word on its way to the
  sequencer, so the base word stays on the classifier's output port.
* A read of the trust bits sets a register of its own beside the read
  slice, and the configuration unit's answer port is the OR of both.

That is 49 new flops against 47, and the base netlist's priority and read
nets stay as the points where the patch joins.

The patch
---------

``flow/scripts/eco_diff.py`` has a second source of patches beside ABC's
runeco. It copies the patched netlist's cone of each changed net or
endpoint, and stops at any net whose random-pattern signature, or its
complement, a net of the frozen netlist also has. Every such match is then
proved, and a match that fails is left out in the next round. A net is not
redriven when its new value would change an endpoint that keeps its old
function. The copied cones are mapped again with ABC's default and two
area scripts, and the smallest mapping is kept::

   cone: 125 nets taken from the frozen netlist, 4 not proved
     _07_/Y is not old u_classifier/_1968_/Y
     ...
   cone: 136 nets taken from the frozen netlist, 0 not proved
   cone: 3 nets and 50 endpoints patched
   build/hosho_ipp_eco2/eco_problems/cone: 150 cells, 172 cells copied
   patch check: every endpoint is proved equal to the patched netlist
   patch: 150 cells, 49 registers, 53 nets or endpoints driven anew

The four unproved matches in the first round are the new priority nets,
whose new value equals the old one on all 4,096 patterns because a trusted
no-match walk is rare in them. The patch check, which proves every endpoint
of the patched netlist, failed on two earlier drafts of this method. With
unproved matches taken, 97 endpoints differed (the 96 sequencer entry bits
and the read register). With the read register's own output net
redriven, its hold path read the new value and the register's input
differed. Both faults are the reason for the proof of every match and for
the rule on redriven nets.

A draft that kept the change inside the classifier and the configuration
unit gave 255 cells, and one that also marked the base priority and the
read register's input with ``(* keep *)`` gave 340. ABC kept the marked
nets but built the new logic again beside them, so the copy went deep into
the rule and read selects.

The third attempt ran runeco on the same RTL, with the same seven variants
as in run 12. None was proved (six patches failed ``cec``, one run aborted),
so it gave no patch.

Where the cells go::

   lanes (each)      12 flops, 22 to 25 gates
   classifier         4 flops, 38 gates
   configuration      9 flops, 37 gates
   dispatch           3 gates
   inverters          51 of the 150 gates

Each lane's 12 flops are the stage C tag and the tags of its two result
entries. The kit's scan flops have only an inverted output, so each new
flop that holds its value or feeds logic costs an inverter as well. The
cell limit is therefore a miss after three attempts, with 199 instances as
the best figure. The tag has to ride with each frame through the result
buffer, because a context takes its next frame in the cycle its result is
buffered.

The ECO stage
-------------

* The scan enable of a new flop comes from its chain neighbour's branch of
  the ``scan_en`` tree, not from the port net.
* A clock leaf takes at most two new flops while another leaf of the same
  gate is free, so the eight trust flops spread over the port-default
  gate's leaves.
* A patch cell that takes over a net of more than eight loads gets twice
  the smallest drive in the old driver's flavour.
* A scan input on a net that gets a new driver stays on the old value.

The first build of this version (commit 55375d8) had no drive rule. Its
sign-off run passed the electrical and clock slew checks, the frozen
check, equivalence, LVS, DRC, the drop (1.77%) and the scan shift
simulation, and missed setup::

   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row
   FAIL  clocks       fail pending/slew/*: nothing fails under the pending row
   OPEN  slack        setup/func/SS: -0.009255 ns, u_classifier/match_vector[4]$_DFFE_PP_/QN
                      to u_sequencer/g_entry[14].word[0]$_DFF_P_/D; 13 of 33209 endpoints miss
   OPEN  goals        cells_added: 199 (at most 150)

The new driver of each priority net was an AO21x1 with 18 loads
(18.6 fF, 101 ps). With the drive rule (commit 9482aaf) it is an AO21x2,
and the flow's final report of the rebuilt revision reads +5.5 ps of setup
and +5.7 ps of hold. The slew rows and the slack row were removed from
``signoff/pending``, and a sign-off run of that revision in the working
build, with ``--record``, ended with only the cell count open::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  goals        4 of 5 items passed
   SIGNOFF OPEN hosho_ipp_eco2 (not signed off): 29 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13, first build
     - Run 13, drive rule
   * - instances added / removed / moved
     - 306 / 42 / 0
     - 199 / 4 / 0
     - 199 / 4 / 0
   * - new flops
     - 47
     - 49
     - 49
   * - setup at SS (sign-off)
     - -110.6 ps
     - -9.3 ps
     - +5.5 ps
   * - worst scan enable slew
     - 1.557 ns
     - within 0.32 ns
     - within 0.32 ns
   * - worst clock slew at TT
     - 61.0 ps
     - 48.2 ps
     - 48.2 ps

The same revision is built and judged again in the clean ``make signoff`` of run 14.
