source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage $::env(ECO_START)
# A route's result can depend on the thread count, so the stage pins its
# own, as the base's routing stages do. The ECO revisions are
# laid out at 8; the count that make passes (THREADS) is not used here.
set_thread_count 8
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach layer {M2 M3 M4 M5 M6 M7} adjustment {0.45 0.30 0.25 0.25 0.20 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# PATCH
# Every reference is resolved to a database net before any connection
# changes, because it names a net by the driver that the frozen netlist had.
set file [open $::env(ECO_PATCH)]
set lines {}
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend lines $line
  }
}
close $file

set new_nets [dict create]
set old_nets [dict create]
set new_insts {}
set touched {}
set ties 0

proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "cannot create net $name"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

proc tie_net {value} {
  global block db ties new_insts prefix
  set kind [expr {$value eq "1" ? "TIEHI" : "TIELO"}]
  set pin [expr {$value eq "1" ? "H" : "L"}]
  set inst [odb::dbInst_create $block [$db findMaster ${kind}x1_ASAP7_75t_R] ${prefix}_tie$ties]
  set net [odb::dbNet_create $block ${prefix}_tie${ties}_net]
  [$inst findITerm $pin] connect $net
  lappend new_insts $inst
  incr ties
  return $net
}

# The old value of a net that gets a new driver, kept on a net of its own
proc old_net {inst pin} {
  global old_nets block prefix
  if {![dict exists $old_nets $inst/$pin]} {
    dict set old_nets $inst/$pin [odb::dbNet_create $block ${prefix}_old[dict size $old_nets]]
  }
  return [dict get $old_nets $inst/$pin]
}

proc resolve {alternatives} {
  global block
  foreach alternative $alternatives {
    lassign $alternative kind first second
    switch $kind {
      net {
        return [new_net $first]
      }
      old {
        return [old_net $first $second]
      }
      constant {
        return [tie_net $first]
      }
      port {
        set bterm [$block findBTerm $first]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
          return [$bterm getNet]
        }
      }
      driver {
        set inst [$block findInst $first]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm $second]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
          }
        }
      }
    }
  }
  error "no database net for $alternatives"
}

# Nets that a target takes over as its own output
set aliases [dict create]
foreach line $lines {
  if {[lindex $line 0] eq "drive" && [llength [lindex $line 3]] == 1 && [lindex $line 3 0 0] eq "net"} {
    set net [resolve [list [list driver [lindex $line 1] [lindex $line 2]]]]
    set name [lindex $line 3 0 1]
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name $net
      dict set aliases $name [lindex $line 1]
    }
  }
}

set actions {}
set registers {}
foreach line $lines {
  set kind [lindex $line 0]
  switch $kind {
    register {
      lassign $line kind name master output_pin net_name
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "no scan flop for $master"
      }
      set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
      [$flop findITerm QN] connect [new_net $net_name]
      lappend new_insts $flop
      lappend registers $flop
    }
    cell {
      lassign $line kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "cannot create $name ($master)"
      }
      lappend new_insts $inst
    }
    pin - endpoint - clock - port {
      lappend actions [list $kind [lindex $line 1] [lindex $line 2] [resolve [lindex $line end]]]
    }
    drive {
      set old [[[$block findInst [lindex $line 1]] findITerm [lindex $line 2]] getNet]
      set name [lindex $line 3 0 1]
      if {[dict exists $aliases $name] && [dict get $aliases $name] eq [lindex $line 1]} {
        lappend actions [list release [lindex $line 1] [lindex $line 2] $old]
      } else {
        lappend actions [list merge [lindex $line 1] [lindex $line 2] $old [resolve [lindex $line 3]]]
      }
    }
    remove {
      error "removing register [lindex $line 1] is not supported"
    }
  }
}

# CONNECTIONS
# Nets are kept by name from here on, since the sweep destroys some.
set candidates {}
set clocks {}
set released {}
foreach action $actions {
  lassign $action kind name pin net other
  switch $kind {
    pin {
      [[$block findInst $name] findITerm $pin] connect $net
      lappend touched [$net getName]
    }
    endpoint {
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched [$old getName]
        set driver [$old getFirstOutput]
        if {$driver ne "NULL"} {
          lappend candidates [[$driver getInst] getName]
        }
      }
      $iterm connect $net
      lappend touched [$net getName]
    }
    clock {
      lappend clocks [list [$block findInst $name] $net]
    }
    port {
      error "a changed output port ($name) is not supported"
    }
    release {
      # The target net keeps its loads and its wires, and gets a new driver.
      # A scan input on it keeps the old value, since the patch is proved
      # against the netlist before scan.
      set iterm [[$block findInst $name] findITerm $pin]
      lappend released [list $net [[[$block findInst $name] getMaster] getName]]
      $iterm disconnect
      lappend touched [$net getName]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
          $load disconnect
          $load connect [old_net $name $pin]
          lappend touched [[old_net $name $pin] getName]
        }
      }
      if {[dict exists $old_nets $name/$pin]} {
        $iterm connect [dict get $old_nets $name/$pin]
        lappend touched [[dict get $old_nets $name/$pin] getName]
      } else {
        lappend candidates $name
      }
    }
    merge {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $other
        }
      }
      lappend touched [$net getName] [$other getName]
      if {[dict exists $old_nets $name/$pin]} {
        set kept [dict get $old_nets $name/$pin]
        foreach iterm [$kept getITerms] {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbNet_destroy $kept
      } else {
        lappend candidates $name
      }
    }
  }
}

# A patch cell that takes over a net of more than eight loads gets at least
# twice the smallest drive, in the old driver's flavour. Sizing on placement
# parasitics left such a driver 9 ps short after the route (run 13).
foreach entry $released {
  lassign $entry net old_master
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] <= 9} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $old_master -> flavour
  if {[regexp {^(\w+)x1_ASAP7_75t_\w+$} $master -> family]} {
    set stronger [$db findMaster ${family}x2_ASAP7_75t_$flavour]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      puts "eco: [$inst getName] takes over [$net getName] as ${family}x2_ASAP7_75t_$flavour"
    }
  }
}

# SWEEP
# Logic left without loads is removed back to the registers.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $candidates]} {
  set name [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_logic $inst] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend touched [$net getName]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend candidates [[$driver getInst] getName]
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed by the sweep"

# PLACEMENT
# A new cell starts at the mean place of the cells on its nets. Only new
# cells are legalized, later, while every other cell is locked.
proc neighbours {inst} {
  global placed
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [info exists placed($neighbour)]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed($inst) 1
  }
}
foreach pass {1 2 3} {
  foreach inst $new_insts {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
    set placed($inst) 1
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "[$inst getName] has no placed neighbour"
  }
}

# CLOCK LEAVES
# A new register takes the leaf net of the nearest register under the same
# clock gate, so that the tree itself is not changed. The leaves come back
# in the order of their names: a tie in distance goes to the first leaf,
# and an order of database handles follows memory addresses, which made
# one rebuild of eco2 pick other leaves for three registers (run 21).
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lmap name [lsort -unique [lmap net $leaves {$net getName}]] {[ord::get_db_block] findNet $name}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The scan input that a flop's output reaches, through buffers at most
proc next_scan_input {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [expr {[[$iterm getMTerm] getName] eq "SI" ? $inst : "NULL"}]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm Y] getNet]
    set next NULL
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        set next $other
      }
    }
    if {$next eq "NULL" || [llength [$net getITerms]] != 2} {
      return NULL
    }
    set iterm $next
  }
  return NULL
}

# A leaf takes at most two new registers while another leaf of the same
# gate is free, so that its slew stays as the tree was built.
set inserted {}
set joined [dict create]
foreach entry $clocks {
  lassign $entry flop root
  set best ""
  foreach leaf [leaf_nets $root] {
    set count [expr {[dict exists $joined [$leaf getName]] ? [dict get $joined [$leaf getName]] : 0}]
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDF* [[$other getMaster] getName]] &&
          [lsearch -exact $registers $other] < 0} {
        set gap [list [expr {$count >= 2}] [distance $flop $other]]
        if {$best eq "" || [lindex $gap 0] < [lindex $best 0 0] ||
            ([lindex $gap 0] == [lindex $best 0 0] && [lindex $gap 1] < [lindex $best 0 1])} {
          set best [list $gap $leaf $other]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no register under [$root getName] for [$flop getName]"
  }
  [$flop findITerm CLK] connect [lindex $best 1]
  dict incr joined [[lindex $best 1] getName]
  lappend touched [[lindex $best 1] getName]

  # SCAN CHAIN
  # The register goes into the chain right after the nearest register of
  # its leaf net that is not a chain end.
  set candidates_on_leaf {}
  foreach iterm [[lindex $best 1] getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDF* [[$other getMaster] getName]] && [lsearch -exact $registers $other] < 0} {
      lappend candidates_on_leaf [list [distance $flop $other] $other]
    }
  }
  set done 0
  foreach candidate [lsort -integer -index 0 $candidates_on_leaf] {
    set neighbour [lindex $candidate 1]
    set output [[$neighbour findITerm QN] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [next_scan_input $load] ne "NULL"} {
        $load disconnect
        $load connect [[$flop findITerm QN] getNet]
        [$flop findITerm SI] connect $output
        # The scan enable comes from the neighbour's own branch of the
        # scan_en tree, which is sized for a few more loads.
        set enable [[$neighbour findITerm SE] getNet]
        [$flop findITerm SE] connect $enable
        lappend touched [$enable getName]
        lappend touched [$output getName] [[[$flop findITerm QN] getNet] getName]
        lappend inserted [list [$neighbour getName] [$flop getName]]
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    error "no scan chain position for [$flop getName]"
  }
}

# Chain table with the new registers after their neighbours
set file [open $::env(ECO_CHAINS)]
set header [gets $file]
set rows {}
while {[gets $file line] >= 0} {
  lappend rows [split $line \t]
}
close $file
foreach pair $inserted {
  lassign [lmap name $pair {string map {\\ {}} $name}] neighbour name
  set index [lsearch -exact -index 3 $rows $neighbour]
  if {$index < 0} {
    error "$neighbour is not in the chain table"
  }
  set row [lindex $rows $index]
  set rows [linsert $rows [expr {$index + 1}] [list [lindex $row 0] [lindex $row 1] 0 $name]]
}
set file [open $build/[file tail $::env(ECO_CHAINS)] w]
puts $file $header
set position 0
set chain ""
foreach row $rows {
  if {[lindex $row 0] ne $chain} {
    set chain [lindex $row 0]
    set position 0
  }
  puts $file [join [list [lindex $row 0] [lindex $row 1] $position [lindex $row 3]] \t]
  incr position
}
close $file
foreach flop $registers {
  if {[[$flop findITerm SE] getNet] eq "NULL"} {
    error "[$flop getName] has no scan enable"
  }
}
puts "eco: [llength $inserted] registers put into scan chains"

# PATCH TIMING
# The patch cells start as the smallest cells that the mapping found, far
# from some of their loads. Every other instance is dont_touch while
# repair_timing sizes the patch on placement parasitics. Buffering is left
# out, because a buffer in front of a dont_touch load stops it (RSZ-3006).
set_dont_use $::env(PNR_DONT_USE)
estimate_parasitics -placement
report_worst_slack -max
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering
foreach inst $held {
  $inst setDoNotTouch 0
}
report_worst_slack -max

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Nets on new or moved cells and every net whose pins changed lose their
# wires, and only those are routed again.
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build/5_2_eco_congestion.rpt

# A routed block can stop the router with DRT-1231 on an untouched pin
# that lost its access next to a new cell. Destroying that pin's net and
# routing again served on the base of run 24; on the grown core of run 27
# the second try stopped on a third pin. After the first stop every signal
# net is routed again on the guides of the incremental global route, as
# the timing ECO does. That left 1,124 markers over the configuration
# block and dispatch for eco2's 150 cells in run 27, so markers left there
# send every net through a new global route of the whole block and a
# detailed route on it, as the timing ECO did until run 26.
proc route_markers {} {
  global build
  if {![file exists $build/5_2_eco_drc.rpt]} {
    return 0
  }
  set file [open $build/5_2_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
file delete -force $build/5_2_eco_drc.rpt
if {[catch {detailed_route -output_drc $build/5_2_eco_drc.rpt -droute_end_iter 40 -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error "detailed route failed: $message"
  }
  set rerouted [destroy_signal_wires]
  puts "eco: DRT-1231 in the route of the changed nets, so every signal net is routed again on the kept guides ($rerouted nets)"
  file delete -force $build/5_2_eco_drc.rpt
  detailed_route -output_drc $build/5_2_eco_drc.rpt -droute_end_iter 40 -verbose 1
  if {[route_markers] > 0} {
    puts "eco: [route_markers] markers on the kept guides, so every signal net is routed globally and in detail again"
    set rerouted [destroy_signal_wires]
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $build/5_2_eco_congestion.rpt
    file delete -force $build/5_2_eco_drc.rpt
    detailed_route -output_drc $build/5_2_eco_drc.rpt -droute_end_iter 40 -verbose 1
  }
}
check_antennas -report_file $build/5_2_eco_antennas.rpt

set markers [route_markers]

write_stage 5_2_route

puts "eco: instances added [llength $new_insts], removed [llength $removed], resized $resized, moved $moved"
puts "eco: nets rerouted $rerouted"
puts "eco: router markers $markers"
if {$markers > 0} {
  error "eco: the route leaves $markers markers"
}
