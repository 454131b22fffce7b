source [file join [file dirname [info script]] load.tcl]

load_stage $build/2_2_scan.odb 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

foreach layer {M5 M6 M8 M9} strap [list $m5_strap $m6_strap $m8_strap $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M7 straps are one wire wide and sit on the two free tracks between held
# ones, VDD on the first and VSS on the second. The offset gives the centre
# of the first strap.
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitchX]
set core [$block getCoreArea]
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $held_track_every == 1 && $x > [$core xMin]} {
    set first_free $x
    break
  }
  incr index
}
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -starts_with POWER \
  -spacing [um [expr {$m7_pitch - [dbu $m7_strap_width]}]] \
  -pitch [um [expr {$m7_strap_pitch_tracks * $m7_pitch}]] \
  -offset [um [expr {$first_free - [$core xMin]}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# LANE MACRO GRIDS
# Both macros carry their supplies as M4 bars across the full width. Over a
# lane macro the core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $ram_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# FIFO MACRO GRIDS
# The FIFO columns draw the densest current of the block, and the thin core
# M7 straps above them limit the drop most. Each macro gets its own M5 straps
# on every bar, M6 above them and M7 straps on free tracks down from M8. The
# free tracks fall at a different phase over the two columns, so each column
# is its own grid with its own M7 offset.
set columns [dict create]
foreach regfile [find_insts $regfile_master] {
  # pdngen takes instance names as regular expressions
  regsub -all {[][\\.*+?(){}|^$]} [$regfile getName] {\\&} pattern
  dict lappend columns [[$regfile getBBox] xMin] ^$pattern\$
}
set track_x [[$block findTrackGrid $m7] getGridX]
set column 0
dict for {column_x names} $columns {
  set grid fifo_$column
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $names -halo {0 0 0 0}
  foreach layer {M5 M6} strap [list $fifo_m5_strap $fifo_m6_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  set index 0
  foreach x $track_x {
    if {$index % $held_track_every == 1 && $x - $m7_pitch > $column_x} {
      break
    }
    incr index
  }
  add_pdn_stripe -grid $grid -layer M7 -width $m7_strap_width -starts_with POWER \
    -spacing [um [expr {$m7_pitch - [dbu $m7_strap_width]}]] \
    -pitch [um [expr {$fifo_m7_strap_pitch_tracks * $m7_pitch}]] \
    -offset [um [expr {$x - $column_x}]]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid $grid -layers {M7 M8}
  incr column
}

pdngen

# HELD M7 TRACKS
# Every third M7 track, counted from the first one at the die's west edge,
# belongs to the chip's crossing buses. A blockage one wire wide on each
# keeps our signal wires off it. The blockages go in after pdngen, which
# stops with PDN-0179 (an M6 channel over the whole core) when they exist.
set held [$tech findLayer $held_layer]
set supply_wires {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $held} {
        lappend supply_wires [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set half_width [expr {[$held getWidth] / 2}]
set die [$block getDieArea]
set held_count 0
set clashes 0
set index 0
foreach x [[$block findTrackGrid $held] getGridX] {
  if {$index % $held_track_every == 0} {
    set left [expr {$x - $half_width}]
    set right [expr {$x + $half_width}]
    foreach wire $supply_wires {
      if {[lindex $wire 0] < $right + [$held getSpacing] && $left - [$held getSpacing] < [lindex $wire 1]} {
        incr clashes
      }
    }
    odb::dbObstruction_create $block $held $left [$die yMin] $right [$die yMax]
    incr held_count
  }
  incr index
}
if {$clashes} {
  error "$clashes supply wires lie on or beside held $held_layer tracks"
}
puts "held $held_count $held_layer tracks, [llength $supply_wires] $held_layer supply straps clear of them"

# SUPPLY CHECK
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# FEED POINTS
# Bumps stand on a square array with the rails alternating like a
# checkerboard. Each bump feeds its rail's M9 straps under its pad at three
# points along each strap.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9 [$tech findLayer M9]
set sources {}
foreach net_name {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [um [$wire xMin]] [um [$wire xMax]] [um [$wire yMin]] [um [$wire yMax]]]
      }
    }
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 != $parity} {
        continue
      }
      set x [expr {$x0 + $column * $bump_pitch}]
      set y [expr {$y0 + $row * $bump_pitch}]
      foreach strap [lsort -unique -real -index 0 $straps] {
        lassign $strap left right bottom top
        if {$right < $x - $bump_pad / 2 || $left > $x + $bump_pad / 2} {
          continue
        }
        for {set point 0} {$point < $bump_points_per_strap} {incr point} {
          set offset [expr {($point - ($bump_points_per_strap - 1) / 2.0) * $bump_pad / $bump_points_per_strap}]
          if {$y + $offset >= $bottom && $y + $offset <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $offset}]]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no feed point on $net_name"
  }
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name feed points: [llength $points]"
}
set file [open $build/power_sources.toml w]
puts $file "\[power\]"
puts $file [join $sources \n]
close $file
puts [join $sources \n]

write_stage 2_3_pdn
