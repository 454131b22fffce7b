source [file join [file dirname [info script]] load.tcl]

load_stage $build/3_3_place.odb
set block [ord::get_db_block]
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# The platform estimates clock wires at 51 ohm/um, where the tree's trunks
# run on M5 at 19. The stock value inflates insertion delay and buffer count.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Every macro clock pin has a clock gate of its own. The tree builder would
# put the macros on a tree of their own and clock them well ahead of the
# flops that talk to them, so each gate is taken off its clock net here and
# hung on the register tree once it is built. An ICGx1 would drive the
# 25 fF pin with about 385 ps of slew at SS, hence the strongest gate.
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$primary_vt]
set macro_gates {}
foreach inst [concat [find_insts $ram_master] [find_insts $regfile_master]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "clock gate [[$driver getInst] getName] drives more than its macro pin"
    }
    set gate [$driver getInst]
    set clock_iterm [$gate findITerm CLK]
    lappend macro_gates [list $gate $iterm [[$clock_iterm getNet] getName]]
    $gate swapMaster $macro_gate_master
    $clock_iterm disconnect
  }
}
if {[llength $macro_gates] == 0} {
  error "no macro clock pin found"
}
puts "[llength $macro_gates] macro clock gates taken off their clock nets"

# Clock nets of the clock gates, in case the tree builder drops one
set gate_clocks {}
foreach gate [find_insts ICG*] {
  set net [[$gate findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set gate_clocks [$gate getName] [$net getName]
  }
}

# TREE
# Non-default rules on the tree nets stop repair_timing with ODB-0445, so
# the tree is built without them.
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx6f_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$primary_vt \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# Every flop leaf net of a clock, found by walking down its buffers. Clock
# gates end the walk, so macros only join free-running leaves.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Manhattan distance from a point to the nearest cell on a net
proc distance_to_net {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# MACRO GATES ON THE REGISTER TREE
# Each macro clock gate stands at its pin and is driven by the same branch
# as the nearest flop leaf of its clock. The macro is then clocked with the
# flops around it, and no flop leaf carries the long wire to a macro pin.
set index 0
foreach entry $macro_gates {
  lassign $entry gate iterm root_name
  set leaves [leaf_nets [$block findNet $root_name]]
  if {[llength $leaves] == 0} {
    error "$root_name has no flop leaf for [[$iterm getInst] getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf ""
  foreach net $leaves {
    set distance [distance_to_net $net $x $y]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  set branch NULL
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set branch [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  if {$branch eq "NULL"} {
    error "leaf [$leaf getName] has no buffer above it"
  }
  [$gate findITerm CLK] connect $branch
  [[$gate findITerm GCLK] getNet] setSigType CLOCK

  # The gate goes beside the pin, just past the macro's halo, and is
  # legalized with the rest.
  set macro_box [[$iterm getInst] getBBox]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set gate_x [expr {[$macro_box xMin] - [dbu $macro_halo] - [$macro_gate_master getWidth]}]
  } else {
    set gate_x [expr {[$macro_box xMax] + [dbu $macro_halo]}]
  }
  set core [$block getCoreArea]
  set gate_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$macro_gate_master getHeight])}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  puts [format "%s for %s/%s on %s, beside %s at %.1f um" [$gate getName] [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$branch getName] [$leaf getName] [um $leaf_distance]]
  incr index
}

# CLOCK GATES
# Every clock gate must still drive a tree of its own below the root tree.
# The tree builder has been seen to drop one gate from the gate tree of its
# clock, leaving its clock pin without a net. Such a gate goes on the same
# gate-tree net as the nearest gate of its clock, so that its registers are
# clocked with those of its neighbours.
set gates [find_insts ICG*]
set dropped {}
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    lappend dropped $gate
  }
}
foreach gate $dropped {
  set root [dict get $gate_clocks [$gate getName]]
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  foreach other $gates {
    set net [[$other findITerm CLK] getNet]
    if {$other in $dropped || $net eq "NULL" || [dict get $gate_clocks [$other getName]] ne $root} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $gate_x) + abs($other_y - $gate_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "clock gate [$gate getName] was dropped and no other gate of $root is on the tree"
  }
  set branch [[$nearest findITerm CLK] getNet]
  [$gate findITerm CLK] connect $branch
  puts [format "clock gate %s reconnected to %s, beside %s at %.1f um" [$gate getName] \
    [$branch getName] [$nearest getName] [um $nearest_distance]]
}

foreach gate $gates {
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  if {$clock eq "NULL" || $gated eq "NULL"} {
    error "clock gate [$gate getName] is not on the clock tree (clock $clock, gated $gated)"
  }

  # The tree builder leaves some leaf nets typed as signals. A gate is on
  # the tree as long as its clock pin is driven by a tree buffer.
  if {[$clock getSigType] ne "CLOCK"} {
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "clock gate [$gate getName] is not driven by the clock tree ([$clock getName], [$clock getSigType])"
    }
    $clock setSigType CLOCK
    puts "clock gate [$gate getName] on [$clock getName], retyped as a clock net"
  }
}
puts "[llength $gates] clock gates on the tree, [llength $dropped] reconnected"

# PROPAGATED CLOCKS
# The SDC is read again with the tree in place, so the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_flow_sdc
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Latency at the slow corner of free-running and gated registers, and of
# the registers behind each gate, from the worst arrival at their clock pins
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "clock net has no port at its root"
}

proc report_latency_spread {} {
  global block ram_master regfile_master
  report_worst_slack -max
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      set pins [list CLK]
    } elseif {$master eq $ram_master} {
      set pins [list clk]
    } elseif {$master eq $regfile_master} {
      set pins [list wclk rclk]
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
      set gate [gate_above [$iterm getNet]]
      set clock [clock_root [$iterm getNet]]
      set kind [expr {$gate eq "" ? "free" : "gated"}]
      if {[[$inst getMaster] isBlock]} {
        set kind macro
      }
      dict lappend groups "$clock $kind" $arrival
      if {$gate ne ""} {
        dict lappend groups "$clock gate $gate" $arrival
      }
    }
  }
  set gate_means {}
  dict for {key values} $groups {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {[lindex $key 1] eq "gate"} {
      lappend gate_means [list $mean [lindex $values 0] [lindex $values end] [lrange $key 2 end] [lindex $key 0]]
      continue
    }
    puts [format "latency %-8s %-5s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" {*}$key \
      [llength $values] [lindex $values 0] $mean [lindex $values end]]
  }
  set gate_means [lsort -real -index 0 $gate_means]
  foreach entry [concat [lrange $gate_means 0 2] [lrange $gate_means end-2 end]] {
    lassign $entry mean low high gate clock
    puts [format "latency %-8s behind %s  min %6.1f  mean %6.1f  max %6.1f ps" $clock $gate $low $mean $high]
  }
}
write_stage 4_1_tree
report_latency_spread
