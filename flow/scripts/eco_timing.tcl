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

# REPAIR
# Nothing is touched when slacks and electrical limits are met. Otherwise
# the repaired cells are placed and the design is routed again.
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || [llength $split_leaves] > 0} {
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
  if {$electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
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
  # A split leaf's old wire still reaches the registers it gave away.
  lappend nets {*}$split_leaves
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed new, resized or moved cells, [llength $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $build/${eco_to}_congestion.rpt

  # Every signal net is then routed again, as in the route stage. Routed
  # incrementally, the changed nets stopped with DRT-1231 on an untouched
  # register pin, in stepping B (runs 19 and 25) and in the base (run 26,
  # also with the access points found again first).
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
  puts "eco: every signal net routed again ($rerouted wires destroyed)"
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $build/${eco_to}_congestion.rpt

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
