package require struct::set

# MACROS AND GRID AGAINST THE START DATABASE
# The sign-off's frozen check covers pins, outline, clock tree and the M8
# and M9 layers. Macro placement and the whole power grid are compared here.
proc read_block {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend found [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return [lsort -index 0 $found]
}

proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set start [read_block $::env(FROZEN_START)]
set revision [read_block $::env(FROZEN_ODB)]
set failures 0

set start_macros [macros $start]
set revision_macros [macros $revision]
if {[llength $start_macros] == 0} {
  puts "FAIL  macros: none in the start database"
  incr failures
} elseif {$start_macros ne $revision_macros} {
  set moved 0
  foreach a $start_macros b $revision_macros {
    if {$a ne $b} {
      incr moved
    }
  }
  puts "FAIL  macros: $moved of [llength $start_macros] differ in name, master, place, orientation or status"
  incr failures
} else {
  puts "PASS  macros: [llength $start_macros] in the same place, orientation and status"
}

set start_grid [grid_shapes $start]
set revision_grid [grid_shapes $revision]
if {[llength $start_grid] == 0} {
  puts "FAIL  grid: no supply shapes in the start database"
  incr failures
} elseif {$start_grid ne $revision_grid} {
  set only_start [llength [struct::set difference $start_grid $revision_grid]]
  set only_revision [llength [struct::set difference $revision_grid $start_grid]]
  puts "FAIL  grid: $only_start supply shapes removed, $only_revision added"
  incr failures
} else {
  puts "PASS  grid: [llength $start_grid] supply shapes and vias unchanged"
}

puts "check_frozen: $failures failed"
exit [expr {$failures ? 1 : 0}]
