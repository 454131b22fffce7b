source [file join [file dirname [info script]] load.tcl]

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED ECO DATABASE
# An ECO revision that routes the whole block again moves the slack of
# untouched paths by a few ps either way. This stage mends what is left
# below the margins without adding or moving a cell or changing its drive:
# a cell on a path short of hold takes the next slower flavour of its own
# type (SLVT to LVT to RVT), and one on a path short of setup the next
# faster. The flavours of one type share footprint and pins, so no wire
# changes. Cells nearest the endpoint are tried first, the launching flop
# last. A swap stands only if the endpoint's slack grows, the other side's
# slack through the cell stays above its margin (or does not fall where it
# was below), a flop's own inputs keep their setup and hold in the same
# way, the design's worst slack on either side does not fall below its
# margin, and no more pins are over their slew or capacitance limits.
# Clock gates, latches, the cells of the clock tree and macros are never
# swapped; a flop's clock pin keeps its place and net.
# Before the timing swaps, the driver of a pin over its slew or
# capacitance limit at SS or FF takes the next faster flavour until the pin
# is within it, since the route can leave a fan-out net over the limit; a
# pin that no flavour brings within its limit stops the stage.
set ::clock_tree_built 1
set eco_from $::env(PNR_ECO_FROM)
set eco_to $::env(PNR_ECO_TO)
load_stage $build/$eco_from.odb
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_from.spef
}

# Margins in ps over the flow's own extraction, which gave sign-off's worst
# slacks to 0.01 ps on eco2's database of run 27.
set hold_target 2.0
set setup_target 2.0
set passes 6

# Logic cells and scan flops
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]
}

# The data inputs of a flop, whose setup and hold the swap also changes
proc register_inputs {inst} {
  set pins {}
  if {[string match SDF* [[$inst getMaster] getName]]} {
    foreach name {D SI SE} {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/$name]
    }
  }
  return $pins
}

# The next flavour in the direction asked, or NULL
proc neighbour_master {inst direction} {
  set name [[$inst getMaster] getName]
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt
  set order {SL L R}
  set index [expr {[lsearch -exact $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# Worst slack through a pin over both corners, in ps (the SDC's unit); a
# pin on no constrained path gives a large number.
proc pin_slack {pin side} {
  set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

proc endpoint_slack {pin side} {
  pin_slack $pin $side
}

# The logic cells of a path with their output pins, from its end backwards
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[swappable $inst] && [lsearch -exact -index 0 $cells $inst] < 0} {
      lappend cells [list $inst $pin]
    }
  }
  return [lreverse $cells]
}

# The design's worst slack on one side, in ps. (sta::worst_slack_cmd gave
# -470 ps for -3.2 ps once after a swap.)
proc worst {side} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc electrical {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Pins over their slew or capacitance limit at either corner, each with
# its excess over the limit. The flow's extraction gave sign-off's worst
# slew of eco2 at SS to 0.1 fs (run 30). eco_swap.tcl parses the same
# report in its own copy, since it is an input of the base's timing ECO
# stage, which any edit to it redoes.
proc electrical_excess {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set excess [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin slack]} {
      error "eco vt: unparsed line \"$line\""
    }
    dict incr excess $pin 0
    dict set excess $pin [expr {[dict get $excess $pin] - $slack}]
  }
  return $excess
}

proc total_excess {excess} {
  set total 0.0
  foreach value [dict values $excess] {
    set total [expr {$total + $value}]
  }
  return $total
}

set swaps {}
# One round: the driver of each violating pin takes the next faster
# flavour while that lowers the total excess over the limits without
# putting more pins over one.
proc mend_electrical {} {
  global swaps
  set changed 0
  set done {}
  foreach name [dict keys [electrical_excess]] {
    set pin [get_pins $name]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "eco vt: $name has [llength $drivers] cell drivers"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]]
    if {[lsearch -exact $done $inst] >= 0 || ![swappable $inst]} {
      continue
    }
    lappend done $inst
    while {[set new [neighbour_master $inst faster]] ne "NULL"} {
      set before [electrical_excess]
      set old [$inst getMaster]
      $inst swapMaster $new
      set after [electrical_excess]
      if {[dict size $after] > [dict size $before] || [total_excess $after] >= [total_excess $before]} {
        $inst swapMaster $old
        break
      }
      lappend swaps [list [$inst getName] [$old getName] [$new getName]]
      puts [format "eco vt: %s %s -> %s for %s (%d -> %d pins over a limit)" [$inst getName] [$old getName] \
        [$new getName] $name [dict size $before] [dict size $after]]
      incr changed
    }
  }
  return $changed
}

proc try_swap {inst pin direction endpoint side target} {
  global swaps
  set other [expr {$side eq "min" ? "max" : "min"}]
  set other_target [expr {$side eq "min" ? $::setup_target : $::hold_target}]
  set new [neighbour_master $inst $direction]
  if {$new eq "NULL"} {
    return 0
  }
  set before [endpoint_slack $endpoint $side]
  set other_before [pin_slack $pin $other]
  set inputs [register_inputs $inst]
  set inputs_before [lmap input $inputs {list [pin_slack $input max] [pin_slack $input min]}]
  set old [$inst getMaster]
  $inst swapMaster $new
  set after [endpoint_slack $endpoint $side]
  set other_after [pin_slack $pin $other]
  set kept [expr {$after > $before + 0.05 && ($other_after >= $other_target || $other_after >= $other_before)}]
  # A flop's own inputs and the design's worst slack on either side may
  # not fall below their margins, or below where they were.
  foreach input $inputs slacks $inputs_before {
    lassign $slacks max_before min_before
    set max_after [pin_slack $input max]
    set min_after [pin_slack $input min]
    if {($max_after < $::setup_target && $max_after < $max_before) ||
        ($min_after < $::hold_target && $min_after < $min_before)} {
      set kept 0
    }
  }
  if {$kept && [electrical] > $::electrical} {
    set kept 0
  }
  if {$kept} {
    foreach worst_side {max min} worst_target [list $::setup_target $::hold_target] {
      set worst_after [worst $worst_side]
      if {$worst_after < $worst_target && $worst_after < [dict get $::worst $worst_side] - 0.05} {
        set kept 0
      }
    }
  }
  if {$kept} {
    foreach worst_side {max min} {
      dict set ::worst $worst_side [worst $worst_side]
    }
    lappend swaps [list [$inst getName] [$old getName] [$new getName]]
    puts [format "eco vt: %s %s -> %s (%s slack at %s %.2f -> %.2f ps, %s slack through it %.2f -> %.2f ps)" \
      [$inst getName] [$old getName] [$new getName] $side [get_full_name $endpoint] $before $after \
      $other $other_before $other_after]
    return 1
  }
  $inst swapMaster $old
  return 0
}

proc failing_ends {side target} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack] [path_cells $path]]
  }
  return $ends
}

proc mend {side target direction} {
  set changed 0
  foreach entry [failing_ends $side $target] {
    # Paths from one find_timing_paths are freed by the next search, so
    # the cells of each path were taken before any swap.
    lassign $entry endpoint slack cells
    foreach cell $cells {
      lassign $cell inst pin
      if {[endpoint_slack $endpoint $side] >= $target} {
        break
      }
      while {[endpoint_slack $endpoint $side] < $target && [try_swap $inst $pin $direction $endpoint $side $target]} {
        incr changed
      }
    }
  }
  return $changed
}

report_worst_slack -max
report_worst_slack -min
set worst [dict create max [worst max] min [worst min]]
set electrical [electrical]
puts "eco vt: $electrical slew and capacitance violations before the swaps"
if {$electrical > 0} {
  dict for {name excess} [electrical_excess] {
    puts [format "eco vt:   over a limit at %s by %.4g" $name $excess]
  }
  for {set round 1} {$round <= 2 && [electrical] > 0} {incr round} {
    puts "eco vt: round $round, [mend_electrical] flavour swaps for slew or capacitance"
  }
  set electrical [electrical]
  set worst [dict create max [worst max] min [worst min]]
}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set hold_swaps [mend min $hold_target slower]
  set setup_swaps [mend max $setup_target faster]
  puts "eco vt: pass $pass, $hold_swaps swaps for hold, $setup_swaps for setup"
  if {$hold_swaps + $setup_swaps == 0} {
    break
  }
}

# CHECK
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
puts "eco vt: [electrical] slew and capacitance violations"
puts "eco vt: [llength $swaps] cells swapped"
set left [dict keys [electrical_excess]]
if {[llength $left] > 0} {
  error "eco vt: still over the slew or capacitance limit at [join $left {, }]"
}
foreach side {max min} target [list $setup_target $hold_target] {
  set left [failing_ends $side 0]
  puts "eco vt: [llength $left] endpoints below 0 ps ($side)"
  foreach entry [lrange $left 0 9] {
    puts [format "eco vt:   %s %.2f ps" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
  }
}
write_stage $eco_to
