source [file join [file dirname [info script]] load.tcl]

read_views
read_corners
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set_dont_use $::env(PNR_DONT_USE)

# TIE CELLS
# Each load gets its own tie cell. The new cells are placed next to loads
# that have no place yet, so they are left to global placement.
foreach tie [list TIEHIx1_ASAP7_75t_$primary_vt/H TIELOx1_ASAP7_75t_$primary_vt/L] {
  repair_tie_fanout -separation 5 [get_lib_pins */$tie]
}
foreach inst [find_insts TIE*] {
  $inst setPlacementStatus NONE
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]

# The die is fixed at RTL freeze. The core is centred in it from east to
# west, and its south margin grows by whole rows from the minimum until the
# north core edge, and with it every lane macro flush against that edge,
# has its M4 pins on tracks.
lassign $die_size die_width die_height
lassign $core_size core_width core_height
set west_margin [expr {($die_width - $core_width) / 2}]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set ram_height_dbu [[[ord::get_db] findMaster $ram_master] getHeight]
set south_margin $die_margin_min
while {([dbu [expr {$south_margin + $core_height}]] - $ram_height_dbu) % $m4_pitch} {
  set south_margin [expr {$south_margin + $row_height}]
}
set north_margin [expr {$die_height - $south_margin - $core_height}]
if {$west_margin < $die_margin_min || $north_margin < $die_margin_min - 1e-6} {
  error [format "core %.3f x %.3f um leaves margins of %.3f (west) and %.3f um (north)" \
    $core_width $core_height $west_margin $north_margin]
}
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $west_margin $south_margin [expr {$west_margin + $core_width}] [expr {$south_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO COLUMNS
set rams [find_insts $ram_master]
set regfiles [find_insts $regfile_master]
if {[llength $rams] == 0 || [llength $regfiles] != 8} {
  error "expected lane macros and eight FIFO macros, found [llength $rams] and [llength $regfiles]"
}
set ram_master_db [[lindex $rams 0] getMaster]
set ram_width [um [$ram_master_db getWidth]]
set ram_height [um [$ram_master_db getHeight]]
set regfile_width [um [[[lindex $regfiles 0] getMaster] getWidth]]
set lanes [llength $rams]

# West to east: capture, two FIFO columns back to back, dispatch, then one
# column per lane with its macro against the north edge. Width left over
# after the minimum strips is split evenly over capture, dispatch and lanes.
# A lane column must also leave whole rows in front of the macro's pins,
# since tapcell drops rows shorter than the row minimum.
set lane_pitch_min [expr {max($lane_pitch_min, $ram_width + 2 * $macro_halo + $row_min_width)}]
set fifo_width [expr {2 * $regfile_width}]
set slack [expr {$core_width - $capture_width_min - $fifo_width - $dispatch_width_min - $lanes * $lane_pitch_min}]
if {$slack < 0} {
  error [format "core is %.2f um too narrow for the macro columns" [expr {-$slack}]]
}
set share [expr {$slack / ($lanes + 2)}]
set capture_width [expr {$capture_width_min + $share}]
set lane_pitch [expr {$lane_pitch_min + $share}]
set dispatch_width [expr {$core_width - $capture_width - $fifo_width - $lanes * $lane_pitch}]
puts [format "capture %.2f um, FIFO %.2f um, dispatch %.2f um, %d lane columns of %.2f um" \
  $capture_width $fifo_width $dispatch_width $lanes $lane_pitch]

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

set core_x0 $west_margin
set core_y0 $south_margin
set core_x1 [expr {$west_margin + $core_width}]
set core_y1 [expr {$south_margin + $core_height}]

# Lane macros face their pins (west edge) to the lane's own channel. The
# east lane is flush with the east edge, the others step west by a column.
set ram_y [expr {$core_y1 - $ram_height}]
for {set index 0} {$index < $lanes} {incr index} {
  set ram [lindex $rams $index]
  set x [snap [expr {$core_x1 - $ram_width - ($lanes - 1 - $index) * $lane_pitch}] $manufacturing_grid]
  place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation R0 -exact
}

# FIFO columns stand back to back: the west one faces capture (R0) and the
# east one faces dispatch (MY). The stack pitch keeps every macro on M4 tracks.
set stack_height [expr {3 * $regfile_stack_pitch + [um [[[lindex $regfiles 0] getMaster] getHeight]]}]
set fifo_y [snap [expr {$core_y0 + ($core_height - $stack_height) / 2}] [um $m4_pitch]]
set fifo_x [snap [expr {$core_x0 + $capture_width}] $manufacturing_grid]
for {set index 0} {$index < 8} {incr index} {
  set regfile [lindex $regfiles $index]
  set column [expr {$index / 4}]
  set y [expr {$fifo_y + ($index % 4) * $regfile_stack_pitch}]
  set x [expr {$fifo_x + $column * $regfile_width}]
  place_macro -macro_name [$regfile getName] -location [list $x $y] \
    -orientation [lindex {R0 MY} $column] -exact
}

foreach macro [concat $rams $regfiles] {
  $macro setPlacementStatus FIRM
}

# MACRO LEGALITY
set grid_dbu [dbu $manufacturing_grid]
set core [$block getCoreArea]
foreach macro [concat $rams $regfiles] {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
    error "macro [$macro getName] is off the manufacturing grid"
  }
  foreach other [concat $rams $regfiles] {
    set other_box [$other getBBox]
    if {$other ne $macro &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# PIN CHANNELS
# Cells may sit in a channel, but at a capped density, so that the
# macro's pins keep M2 to M4 room for their escapes and hold buffers.
foreach ram $rams {
  set box [$ram getBBox]
  create_blockage -max_density $channel_max_density -region [list \
    [expr {[um [$box xMin]] - $pin_channel_min}] [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]]
}
foreach column {0 1} {
  set first [lindex $regfiles [expr {4 * $column}]]
  set last [lindex $regfiles [expr {4 * $column + 3}]]
  set y0 [um [[$first getBBox] yMin]]
  set y1 [um [[$last getBBox] yMax]]
  if {$column == 0} {
    set x1 [um [[$first getBBox] xMin]]
    set x0 [expr {$x1 - $pin_channel_min}]
  } else {
    set x0 [um [[$first getBBox] xMax]]
    set x1 [expr {$x0 + $pin_channel_min}]
  }
  create_blockage -max_density $channel_max_density -region [list $x0 $y0 $x1 $y1]
}

# ROWS AND TAPS
# Rows shorter than 14 um beside a macro get no tap, so they are removed.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

set untapped 0
set taps {}
foreach inst [find_insts TAPCELL_ASAP7_75t_*] {
  dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
if {$untapped} {
  error "$untapped rows have no tap cell"
}

# PINS
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_stage 2_1_floorplan
