source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
# Each of the three passes reads PNR_ECO_FROM and writes PNR_ECO_TO
# (route.mk).
set eco_from [expr {[info exists ::env(PNR_ECO_FROM)] && $::env(PNR_ECO_FROM) ne "" ? $::env(PNR_ECO_FROM) : "5_route"}]
set eco_to [expr {[info exists ::env(PNR_ECO_TO)] && $::env(PNR_ECO_TO) ne "" ? $::env(PNR_ECO_TO) : "5_2_eco"}]
load_stage $build/$eco_from.odb
set block [ord::get_db_block]
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach layer {M2 M3 M4 M5 M6 M7} adjustment {0.45 0.30 0.25 0.25 0.20 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
# The SPEF comes from a session of its own, because extraction drops the
# router's patches from the database that it runs on.
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_from.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# CLOCK LEAVES
# After routing, the far registers of a few leaf nets reach 67 ps of clock
# slew at SS, which is 61 ps at TT against the limit of 60 (run 08). Such a
# leaf gets a second buffer of its driver's size, fed from the same branch
# and placed among the far half of its registers, which it takes over.
set slew_limit 58.0
set split_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $slew_limit} {
        lappend split_leaves $net
        break
      }
    }
  }
}
puts "eco: [llength $split_leaves] clock leaves to split"

proc split_leaf {net index} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
  }
  set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 2]
    incr sum_y [lindex $load 3]
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] clock_leaf_split_$index]
  # A net must not share its buffer's name, or the written netlist holds a
  # wire and a cell of one name, which Yosys refuses.
  set new_net [odb::dbNet_create $block clock_leaf_net_$index]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  foreach load $far {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "eco: [$net getName] split, [llength $far] of [llength $loads] registers moved to [$buffer getName]"
}

# PORT REGISTERS
# Sign-off holds the clock arrival at each register at a port within 5% of
# the period of the mean over those registers (port skew). A register at a
# port is one that meets the port through buffers only, the chain ends of
# scan included. In run 26 the south-west leaves of clk_core, 70 um from
# their branch, clocked seven chain ends 64 ps after the mean. Such a
# register is hung on a buffer of its own, driven from the net up its
# branch whose arrival, plus the delay that the tree shows for the distance,
# comes nearest the mean. Registers behind a clock gate stay behind it.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
# The registers in a port's cone: for an input, those that its fan-out
# reaches at D or SI through logic; for an output, those whose outputs its
# fan-in reaches. res_ready so meets the 18 result registers and the 18 of
# the skid entry behind them.
proc port_registers_from {net direction} {
  set found {}
  set seen [dict create]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$direction eq "in"} {
        set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      } else {
        set driver [$net getFirstOutput]
        set pins [expr {$driver eq "NULL" ? {} : [list $driver]}]
      }
      foreach iterm $pins {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          if {$direction eq "out" || [lsearch -exact {D SI} [[$iterm getMTerm] getName]] >= 0} {
            lappend found $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net isSpecial]} {
            continue
          }
          if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}
proc port_registers {} {
  set block [ord::get_db_block]
  # Clock ports, the asynchronous resets, whose first registers are
  # synchronizers, and the test inputs, which modes hold, have no port
  # registers.
  set skipped [concat [clock_ports] $::async_inputs {scan_en test_mode}]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $skipped [$bterm getName]] >= 0} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
    lappend registers {*}[port_registers_from $net $direction]
  }
  return [lsort -unique $registers]
}
# Arrivals as sign-off takes them: the rising edge at SS, midway between
# early and late, in ps.
proc mid_arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock ss]} {
    error "eco: no SS arrival of $clock at $pin_name"
  }
  expr {[dict get $found $clock ss] * 1e12}
}
proc clock_arrival {inst} {
  mid_arrival [$inst getName]/CLK [register_clock $inst]
}
proc register_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  get_full_name [lindex $clocks 0]
}
proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Delay of one tree buffer against its distance from its parent, fitted
# over the built tree: ps = slope * dbu + offset.
proc tree_delay_fit {} {
  set block [ord::get_db_block]
  set n 0
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [$driver getInst]
    set clocks [get_property [get_pins [$parent getName]/Y] clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    set parent_arrival [mid_arrival [$parent getName]/Y $clock]
    foreach iterm [$net getITerms] {
      set child [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$child getMaster] getName]]} {
        continue
      }
      set x [manhattan $parent $child]
      set y [expr {[mid_arrival [$child getName]/Y $clock] - $parent_arrival}]
      incr n
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set sxx [expr {$sxx + double($x) * $x}]
      set sxy [expr {$sxy + double($x) * $y}]
    }
  }
  if {$n < 10} {
    error "eco: only $n tree buffers to fit the clock delay on"
  }
  set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
  set offset [expr {($sy - $slope * $sx) / $n}]
  return [list $slope $offset]
}

set port_regs [port_registers]
set port_moves {}
set port_by_clock [dict create]
foreach inst $port_regs {
  set clock [register_clock $inst]
  if {$clock ne ""} {
    dict lappend port_by_clock $clock $inst
  }
}
# The mean is the one that the constraints' reference pins stand at: that
# of every register of the clock.
dict for {clock insts} $port_by_clock {
  set arrivals [lmap inst $insts {clock_arrival $inst}]
  set mean [expr {[dict get [lindex [::clock_arrival::measure $clock] 2] ss] * 1e12}]
  set target [expr {0.04 * [get_property [get_clocks $clock] period]}]
  set late 0
  set worst 0.0
  foreach inst $insts arrival $arrivals {
    set off [expr {$arrival - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
    if {$off > $target} {
      lappend port_moves [list $inst $mean $clock]
      incr late
    } elseif {$off < -$target} {
      puts "eco: port register [$inst getName] of $clock is [format %.1f [expr {-$off}]] ps before the mean, which this stage does not move"
    }
  }
  puts [format "eco: %d port registers of %s, mean arrival of its registers %.1f ps at SS, worst port register %+.1f ps, %d later than %.1f ps after the mean" \
    [llength $insts] $clock $mean $worst $late $target]
}

# Each group of late registers on one leaf net chooses its net up the
# branch, and the groups that chose one net share one buffer among them.
proc rehang_port_registers {moves index} {
  set block [ord::get_db_block]
  lassign [tree_delay_fit] slope offset
  puts [format "eco: tree buffer delay %.4f ps/um + %.1f ps" [expr {$slope * 1000}] $offset]
  set groups [dict create]
  foreach move $moves {
    lassign $move inst mean clock
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $move
  }
  set chosen [dict create]
  dict for {leaf_name members} $groups {
    set leaf [$block findNet $leaf_name]
    lassign [lindex $members 0] - mean clock
    set insts [lmap member $members {lindex $member 0}]
    lassign [centroid $insts] cx cy
    set best ""
    set driver [$leaf getFirstOutput]
    set current [tcl::mathfunc::max {*}[lmap inst $insts {clock_arrival $inst}]]
    # Candidate nets up the branch, below any clock gate
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      set source [$driver getInst]
      lassign [$source getLocation] sx sy
      set arrival [mid_arrival [$source getName]/Y $clock]
      set estimate [expr {$arrival + $slope * (abs($sx - $cx) + abs($sy - $cy)) + $offset}]
      if {$best eq "" || abs($estimate - $mean) < abs([lindex $best 1] - $mean)} {
        set best [list $net $estimate]
      }
    }
    if {$best eq "" || [lindex $best 1] >= $current} {
      puts "eco: no earlier net up the branch of $leaf_name"
      continue
    }
    dict lappend chosen [[lindex $best 0] getName] [list $leaf $insts $mean]
  }
  set touched {}
  dict for {source_name entries} $chosen {
    set source_net [$block findNet $source_name]
    set insts {}
    set leaves {}
    foreach entry $entries {
      lassign $entry leaf members mean
      lappend insts {*}$members
      lappend leaves $leaf
    }
    lassign [centroid $insts] cx cy
    set source [[$source_net getFirstOutput] getInst]
    lassign [$source getLocation] sx sy
    set estimate [expr {[mid_arrival [$source getName]/Y [register_clock [lindex $insts 0]]] + $slope * (abs($sx - $cx) + abs($sy - $cy)) + $offset}]
    set leaf_driver [[[lindex $leaves 0] getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] port_clock_buffer_$index]
    set new_net [odb::dbNet_create $block port_clock_net_$index]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $new_net
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $new_net
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend touched $source_net $new_net
    puts [format "eco: %d port registers of %s moved to %s on %s, estimated at %.1f ps against the mean %.1f ps" \
      [llength $insts] [join [lmap leaf $leaves {$leaf getName}] {, }] [$buffer getName] $source_name $estimate $mean]
    incr index
    # A buffer of an earlier pass that lost all its registers goes.
    foreach leaf $leaves {
      set loads 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [[$leaf getFirstOutput] getInst]
      if {$loads == 0 && [string match port_clock_buffer_* [$driver getName]]} {
        lappend touched [[$driver findITerm A] getNet]
        puts "eco: [$driver getName] has no register left and goes"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
      } else {
        lappend touched $leaf
      }
    }
  }
  return [lsort -unique $touched]
}

# REPAIR
# Nothing is touched when slacks and electrical limits are met. Otherwise
# the repaired cells are placed and the design is routed again.
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || [llength $split_leaves] > 0 || [llength $port_moves] > 0} {
  global_route -start_incremental
  # A second pass numbers its splits on from the first pass's.
  set index 0
  while {[$block findInst clock_leaf_split_$index] ne "NULL"} {
    incr index
  }
  foreach net $split_leaves {
    split_leaf $net $index
    incr index
  }
  set port_index 0
  while {[$block findInst port_clock_buffer_$port_index] ne "NULL"} {
    incr port_index
  }
  set port_nets {}
  if {[llength $port_moves] > 0} {
    set port_nets [rehang_port_registers $port_moves $port_index]
  }
  # Every repairing pass mends nets within 10% of the slew and capacitance
  # limits. A whole-block route left a 15-pin lane net 6.5 ps over the slew
  # limit that had been under it before (scratch trial on run 26).
  repair_design -slew_margin 10 -cap_margin 10
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  if {[sta::worst_slack_cmd min] < 0} {
    unset_dont_use {HB*xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin 5
    set_dont_use {HB*xp67_ASAP7_75t_*}
  }
  detailed_placement
  check_placement -verbose

  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  # A split leaf's old wire still reaches the registers it gave away, and so
  # does the leaf of a port register that was hung elsewhere.
  lappend nets {*}$split_leaves
  lappend nets {*}$port_nets
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed new, resized or moved cells, [llength $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $build/${eco_to}_congestion.rpt

  # Every signal net is then routed again on the guides of the incremental
  # global route. Routed incrementally, the changed nets stopped with
  # DRT-1231 on an untouched register pin, in stepping B (runs 19 and 25)
  # and in the base (run 26, also with the access points found again
  # first). A new global route of the whole block moved the hold slack at
  # a header FIFO read enable by 10 to 18 ps in each pass of run 26; on the
  # kept guides it moved by 0.9 ps (scratch trial on run 26).
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: every signal net routed again ($rerouted wires destroyed), on the kept guides"

  set_thread_count 12
  file delete -force $build/${eco_to}_drc.rpt
  detailed_route -output_drc $build/${eco_to}_drc.rpt -droute_end_iter 40 -verbose 1
  set_thread_count 6
  check_antennas -report_file $build/${eco_to}_antennas.rpt

  set markers 0
  if {[file exists $build/${eco_to}_drc.rpt]} {
    set file [open $build/${eco_to}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco route leaves $markers markers"
}

write_stage $eco_to
