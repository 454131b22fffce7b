source [file join [file dirname [info script]] .. flow scripts settings.tcl]
# A derivative's settings, read over the base's as its stages read them
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

# TARGETS
# The base holds 46% at the floorplan. Stepping B is a derivative outside
# the base tile's 46% and holds the figure of its own outline derivation
# (planned_utilization in flow/b/settings.tcl).
set target_utilization [expr {[info exists planned_utilization] ? $planned_utilization : 0.46}]
set target_south_lanes [expr {[info exists south_lane_macros] ? $south_lane_macros : 0}]
set target_aspect 1.4
set target_top_layer M7
set target_held_every 3
set target_slvt_share 0.28
set target_chains 16
set target_chain_length 1000
set target_lane_pitch 46.0
set target_channel 6.0

# The core is rounded to whole rows and sites, which moves the aspect by
# under 0.2% and utilization by a few hundredths of a point.
set utilization_margin 0.001
set aspect_margin 0.005
set chain_length_margin 0.25

set failures 0

proc item {name body} {
  global failures
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL  $name: $result"
    incr failures
  } else {
    puts "PASS  $name: $result"
  }
}

set units 1000

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc dbu_of {microns} {
  return [expr {round($microns * $::units)}]
}

set build $::env(PNR_BUILD)
set placed_odb $::env(CHECK_ODB)

# SETTINGS
item "flow settings" {
  foreach {name value} [list signal_layer_max $target_top_layer held_layer M7 \
      held_track_every $target_held_every scan_chains $target_chains slvt_share_max $target_slvt_share] {
    if {[set $name] != $value} {
      error "$name is [set $name], the target is $value"
    }
  }
  if {$pin_channel_min < $target_channel || $lane_pitch_min < $target_lane_pitch} {
    error "channel $pin_channel_min um or lane pitch $lane_pitch_min um under target"
  }
  lassign $core_size core_width core_height
  set aspect_ratio [expr {$core_width / $core_height}]
  if {abs($aspect_ratio - $target_aspect) > $aspect_margin} {
    error [format "core %.2f x %.2f um is %.3f:1" $core_width $core_height $aspect_ratio]
  }
  format "core %.2f x %.2f um (%.3f:1), signals up to %s, one M7 track in %d held" \
    $core_width $core_height $aspect_ratio $signal_layer_max $held_track_every
}

# UTILIZATION AT FLOORPLAN
item "utilization at floorplan" {
  set floorplan [odb::dbDatabase_create]
  if {![file exists $build/2_1_floorplan.odb]} {
    error "no $build/2_1_floorplan.odb"
  }
  odb::read_db $floorplan $build/2_1_floorplan.odb
  set block [[$floorplan getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set value [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  if {abs($value - $target_utilization) > $utilization_margin} {
    error [format "%.2f%% against %.2f%%" [expr {100 * $value}] [expr {100 * $target_utilization}]]
  }
  format "%.2f%% (target %.2f%% within %.1f points)" [expr {100 * $value}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]
}

if {![file exists $placed_odb]} {
  puts "FAIL  database: no $placed_odb"
  exit 1
}
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
item "aspect" {
  set value [expr {double([$core dx]) / [$core dy]}]
  if {abs($value - $target_aspect) > $aspect_margin} {
    error [format "%.3f" $value]
  }
  format "core %.2f x %.2f um, %.3f" [um [$core dx]] [um [$core dy]] $value
}

# PINS
item "pin sides" {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob -- $name {
      pb_* - clk_mac { set side west }
      res_* { set side east }
      scan_* - test_mode - rst_* - clk_core { set side south }
      default { set side none }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set on [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMin] == [$die yMin] ? "south" : "north"}]
    if {$on ne $side} {
      lappend misplaced "$name on $on"
    }
    incr count
  }
  if {[llength $misplaced]} {
    error "[llength $misplaced] pins off their side, first [lindex $misplaced 0]"
  }
  format "%d pins on their sides" $count
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc pin_edge {macro} {
  set box [$macro getBBox]
  set edges {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict incr edges west
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr edges east
    } elseif {[$pin yMin] == [$box yMin]} {
      dict incr edges south
    } else {
      dict incr edges north
    }
  }
  if {[dict size $edges] != 1} {
    error "[$macro getName] has pins on [dict keys $edges]"
  }
  return [lindex [dict keys $edges] 0]
}

item "macros placed" {
  if {[llength $macros] != 11} {
    error "[llength $macros] macros, 11 expected"
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      error "[$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$macro getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  format "%d macros fixed inside the core, no overlap" [llength $macros]
}

item "macro pins on M4 tracks" {
  set m4 [$tech findLayer M4]
  set grid [$block findTrackGrid $m4]
  set tracks [dict create]
  foreach y [$grid getGridY] {
    dict set tracks $y 1
  }
  set off 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set pin [$iterm getBBox]
        if {![dict exists $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
          incr off
        }
      }
    }
  }
  if {$off} {
    error "$off pins off the M4 tracks"
  }
  format "every signal pin centred on an M4 track"
}

item "lane macros" {
  set lanes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $ram_master} {
      lappend lanes [list [[$macro getBBox] xMin] $macro]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  if {[llength $lanes] != 3} {
    error "[llength $lanes] lane macros"
  }
  # Lane macros stand flush north in columns; the target number of them
  # (stepping B's arrangement a: one) stand in the south-east corner,
  # flush with the south and east edges.
  set previous {}
  set south 0
  foreach pair $lanes {
    set macro [lindex $pair 1]
    set box [$macro getBBox]
    if {[$macro getOrient] ne "R0" || [pin_edge $macro] ne "west"} {
      error "[$macro getName] is [$macro getOrient] with pins [pin_edge $macro]"
    }
    if {[$box yMin] == [$core yMin] && [$box xMax] == [$core xMax]} {
      incr south
      continue
    }
    if {[$box yMax] != [$core yMax]} {
      error "[$macro getName] is not flush with the north edge"
    }
    if {$previous ne "" && [um [expr {[lindex $pair 0] - $previous}]] < $target_lane_pitch} {
      error [format "lane columns %.2f um apart" [um [expr {[lindex $pair 0] - $previous}]]]
    }
    set previous [lindex $pair 0]
  }
  if {$south != $target_south_lanes} {
    error "$south lane macros in the south-east corner, $target_south_lanes planned"
  }
  format "R0, pins west, %d flush north in columns %.2f um apart, %d in the south-east corner" \
    [expr {[llength $lanes] - $south}] [um [expr {[lindex $lanes 1 0] - [lindex $lanes 0 0]}]] $south
}

# Results pins leave on the east edge clear of the pin channel of any lane
# macro that stands against that edge.
item "results pins" {
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match res_* [$bterm getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[[$macro getMaster] getName] ne $ram_master || [$macro_box xMax] != [$core xMax]} {
        continue
      }
      if {[$box yMax] > [$macro_box yMin] - [dbu_of $target_channel] &&
          [$box yMin] < [$macro_box yMax] + [dbu_of $target_channel]} {
        error "[$bterm getName] lies beside [$macro getName] or its channel"
      }
    }
    incr count
  }
  if {$count == 0} {
    error "no results pin"
  }
  format "%d results pins clear of the east-edge lane macros by %.1f um" $count $target_channel
}

item "FIFO macros" {
  set faces {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $regfile_master} {
      dict lappend faces "[$macro getOrient] [pin_edge $macro]" [$macro getName]
    }
  }
  if {[lsort [dict keys $faces]] ne {{MY east} {R0 west}} ||
      [llength [dict get $faces {R0 west}]] != 4 || [llength [dict get $faces {MY east}]] != 4} {
    error "orientations [dict keys $faces]"
  }
  format "four R0 facing west, four MY facing east"
}

item "pin channels" {
  set narrowest 1e9
  foreach macro $macros {
    set box [$macro getBBox]
    switch [pin_edge $macro] {
      west {
        set limit [$core xMin]
        foreach other $macros {
          set other_box [$other getBBox]
          if {[$other_box xMax] <= [$box xMin] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set limit [expr {max($limit, [$other_box xMax])}]
          }
        }
        set gap [expr {[$box xMin] - $limit}]
      }
      east {
        set limit [$core xMax]
        foreach other $macros {
          set other_box [$other getBBox]
          if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set limit [expr {min($limit, [$other_box xMin])}]
          }
        }
        set gap [expr {$limit - [$box xMax]}]
      }
      default {
        error "[$macro getName] has pins on the [pin_edge $macro] edge"
      }
    }
    if {$gap < [dbu_of $target_channel]} {
      error [format "%.2f um in front of the pins of [$macro getName]" [um $gap]]
    }
    set near [expr {[pin_edge $macro] eq "west" ? [$box xMin] - [dbu_of $target_channel] : [$box xMax] + [dbu_of $macro_halo]}]
    set far [expr {$near + [dbu_of $target_channel] - [dbu_of $macro_halo]}]
    set covered 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dx [expr {min($far, [$row_box xMax]) - max($near, [$row_box xMin])}]
      set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + double($dx) * $dy}]
      }
    }
    if {$covered < 0.9 * ($far - $near) * [$box getDY]} {
      error [format "the channel of [$macro getName] is %.0f%% rows" [expr {100 * $covered / (($far - $near) * [$box getDY])}]]
    }
    set narrowest [expr {min($narrowest, $gap)}]
  }
  format "narrowest %.2f um in front of a pin edge (target %.1f), rows in every channel" [um $narrowest] $target_channel
}

# Rows are cut back around every macro, so no cell can be legalized into
# its keep-out. Global placement alone does not respect it yet.
item "macro keep-outs" {
  set halo [dbu_of $macro_halo]
  if {$halo <= 0} {
    error "no keep-out"
  }
  set intruders 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
        incr intruders
      }
    }
  }
  if {$intruders} {
    error "$intruders rows reach into a macro keep-out"
  }
  format "no row within %.1f um of a macro" $macro_halo
}

# LAYERS
item "held M7 tracks" {
  set m7 [$tech findLayer M7]
  set held {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set held [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing 0
  set expected 0
  set index 0
  foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $target_held_every == 0} {
      incr expected
      if {![dict exists $held $x]} {
        incr missing
      }
    }
    incr index
  }
  set clashes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
          set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
          foreach x [dict keys $held] {
            if {abs($x - $center) < [$m7 getPitchX]} {
              incr clashes
            }
          }
        }
      }
    }
  }
  if {$missing || $clashes} {
    error "$missing of $expected held tracks missing, $clashes supply wires on or next to them"
  }
  format "%d of %d tracks held over the full height, supply wires clear" $expected $index
}

item "routing layers" {
  set top [[$tech findLayer $target_top_layer] getRoutingLevel]
  if {[[$tech findLayer $signal_layer_max] getRoutingLevel] > $top} {
    error "flow routes signals to $signal_layer_max"
  }
  set high 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[[$wire getTechLayer] getRoutingLevel] > $top} {
          incr high
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getRoutingLevel] > $top} {
        incr high
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          incr high
        }
      }
    }
  }
  if {$high} {
    error "$high signal shapes above $target_top_layer"
  }
  format "pins, special wires and %d routed nets of signals up to %s, flow routes up to %s" \
    $routed $target_top_layer $signal_layer_max
}

# THRESHOLD VOLTAGE
item "SLVT share" {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  if {$share > $target_slvt_share} {
    error [format "%.1f%% of %d cells" [expr {100 * $share}] $cells]
  }
  format "%.1f%% of %d cells" [expr {100 * $share}] $cells
}

# SCAN CHAINS
proc clock_of {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no source"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

# Follows a net through buffers and inverters to the one scan input or
# scan output that it feeds.
proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

item "scan chains" {
  set on_chain 0
  set lengths {}
  set domains {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL"} {
      error "no scan_in\[$chain\]"
    }
    set next [next_in_chain [$port getNet]]
    set clocks {}
    set length 0
    while {[string match *dbInst $next]} {
      if {[info exists seen($next)]} {
        error "[$next getName] is on two chains"
      }
      set seen($next) 1
      dict set clocks [clock_of [[$next findITerm CLK] getNet]] 1
      incr length
      set next [next_in_chain [[$next findITerm QN] getNet]]
    }
    if {[$next getName] ne "scan_out\[$chain\]"} {
      error "chain $chain ends at [$next getName]"
    }
    if {[dict size $clocks] != 1} {
      error "chain $chain mixes [dict keys $clocks]"
    }
    set domain [dict keys $clocks]
    if {($chain < $scan_mac_chains) != ($domain eq "clk_mac")} {
      error "chain $chain is on $domain"
    }
    if {abs($length - $target_chain_length) > $chain_length_margin * $target_chain_length} {
      error "chain $chain has $length flops"
    }
    lappend lengths $length
    incr on_chain $length
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops != $on_chain} {
    error "[expr {$flops - $on_chain}] of $flops flops are on no chain"
  }
  format "%d chains of %d to %d flops, chains 0 to %d on clk_mac, all %d flops stitched" \
    $target_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [expr {$scan_mac_chains - 1}] $flops
}

# ECO ROOM
# Free area, fill included, in the 5 um bins that hold cells of each ECO
# region, counted in cells of the design's mean size.
set target_eco_cells 150
set bin [dbu_of 5.0]
item "ECO room" {
  set used [dict create]
  set logic_area 0.0
  set logic_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set box [$inst getBBox]
    if {![$master isBlock] && ![string match TAPCELL* $name]} {
      set logic_area [expr {$logic_area + [um [$box getDX]] * [um [$box getDY]]}]
      incr logic_cells
    }
    for {set x [expr {[$box xMin] / $bin}]} {$x * $bin < [$box xMax]} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y * $bin < [$box yMax]} {incr y} {
        set width [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
        set height [expr {min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin)}]
        dict set used $x,$y [expr {([dict exists $used $x,$y] ? [dict get $used $x,$y] : 0.0) + [um $width] * [um $height]}]
      }
    }
  }
  set mean_area [expr {$logic_area / $logic_cells}]
  set results {}
  foreach pattern $eco_patterns {
    set bins [dict create]
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        dict set bins [expr {$x / $bin}],[expr {$y / $bin}] 1
      }
    }
    if {[dict size $bins] == 0} {
      error "no cell matches $pattern"
    }
    set free 0.0
    foreach key [dict keys $bins] {
      lassign [split $key ,] x y
      set width [expr {min([$core xMax], ($x + 1) * $bin) - max([$core xMin], $x * $bin)}]
      set height [expr {min([$core yMax], ($y + 1) * $bin) - max([$core yMin], $y * $bin)}]
      set free [expr {$free + [um $width] * [um $height] - ([dict exists $used $key] ? [dict get $used $key] : 0.0)}]
    }
    set room [expr {int($free / $mean_area)}]
    lappend results [format "%s %.0f um2 (%d cells)" $pattern $free $room]
    if {$room < $target_eco_cells} {
      error "[lindex $results end], under $target_eco_cells cells"
    }
  }
  format "mean cell %.3f um2; %s" $mean_area [join $results "; "]
}

# SPARE CELLS
# Stepping B's spares, listed with their cluster points by flow/b/spares.tcl
# at global placement, counted and located on this database: every listed
# spare still stands with its master, gates and tie cells dont_touch with
# every input on their cluster's tie net, flops with D tied, their output
# on scan inputs only and on a chain (the scan chains item), each within
# reach of its cluster's point.
set spare_reach 12.0
if {[info exists spare_prefix]} {
  item "spare cells" {
    set listing $build/spare_cells.tsv
    if {![file exists $listing]} {
      error "no $listing"
    }
    set file [open $listing]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {[lindex $lines 0] ne "cluster\tkind\tinstance\tmaster\tx_um\ty_um\tfocus"} {
      error "$listing has no header"
    }
    set counts [dict create gate 0 flop 0 tie 0]
    set clusters [dict create]
    set focus_clusters [dict create]
    set listed [dict create]
    set farthest 0.0
    foreach line [lrange $lines 1 end] {
      set fields [split $line "\t"]
      if {[llength $fields] != 7} {
        error "unparsed line in $listing: $line"
      }
      lassign $fields cluster kind name master x y focus
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "spare $name is gone"
      }
      if {[[$inst getMaster] getName] ne $master} {
        error "spare $name is [[$inst getMaster] getName], listed as $master"
      }
      if {![$inst isPlaced]} {
        error "spare $name is not placed"
      }
      set tie_net [[[$block findInst ${spare_prefix}_[format %02d $cluster]_tie] findITerm L] getNet]
      switch -- $kind {
        tie - gate {
          if {![$inst isDoNotTouch]} {
            error "spare $name is not dont_touch"
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
              error "input [[$iterm getMTerm] getName] of spare $name is not tied"
            }
          }
        }
        flop {
          if {[[$inst findITerm D] getNet] ne $tie_net} {
            error "D of spare flop $name is not tied"
          }
          # Its output reaches only scan inputs and scan outputs, through
          # buffers and inverters at most, so it steers no function.
          set pending [list [[$inst findITerm QN] getNet]]
          while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL"} {
              continue
            }
            foreach iterm [$net getITerms] {
              if {![$iterm isInputSignal]} {
                continue
              }
              set load [$iterm getInst]
              if {[[$iterm getMTerm] getName] eq "SI"} {
                continue
              }
              if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                  if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                  }
                }
                continue
              }
              error "spare flop $name drives [$load getName]/[[$iterm getMTerm] getName]"
            }
          }
        }
        default {
          error "unparsed kind $kind in $listing"
        }
      }
      lassign [$inst getLocation] ix iy
      set distance [expr {hypot([um $ix] - $x, [um $iy] - $y)}]
      if {$distance > $spare_reach} {
        error [format "spare %s stands %.1f um from its cluster's point" $name $distance]
      }
      set farthest [expr {max($farthest, $distance)}]
      dict incr counts $kind
      dict set clusters $cluster 1
      if {$focus ne "grid"} {
        dict set focus_clusters $cluster 1
      }
      dict set listed $name 1
    }
    set extra 0
    set others 0
    foreach inst [$block getInsts] {
      if {[string match ${spare_prefix}_* [$inst getName]]} {
        if {![dict exists $listed [$inst getName]]} {
          incr extra
        }
      } elseif {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr others
      }
    }
    if {$extra} {
      error "$extra cells carry the spare prefix but are not listed"
    }
    set total [expr {[dict get $counts gate] + [dict get $counts flop] + [dict get $counts tie]}]
    set share [expr {100.0 * $total / ($total + $others)}]
    if {$share < 0.9} {
      error [format "%d spares are %.2f%% of the cells, under 0.9%%" $total $share]
    }
    format "%d spares (%.2f%% of %d cells): %d gates, %d flops, %d tie cells in %d clusters, %d of them at the late-change logic; each within %.1f um of its point" \
      $total $share [expr {$total + $others}] [dict get $counts gate] [dict get $counts flop] [dict get $counts tie] \
      [dict size $clusters] [dict size $focus_clusters] $farthest
  }
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
