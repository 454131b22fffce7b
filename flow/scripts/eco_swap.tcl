source [file join [file dirname [info script]] load.tcl]

# A pass that routes every net again can leave a fan-out net a little over
# the slew or capacitance limit, which only the next extraction shows. The
# driver of such a net takes the SLVT cell of its own type, which has the
# same footprint and pins, so no wire changes.
set ::clock_tree_built 1
set eco_from $::env(PNR_ECO_FROM)
load_stage $build/$eco_from.odb
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_from.spef
}

proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "eco swap: unparsed line \"$line\""
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# DRIVER SWAP
set violators [electrical_violators]
puts "eco swap: [llength $violators] pins over the slew or capacitance limit"
set swapped {}
foreach name $violators {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "eco swap: $name has [llength $drivers] cell drivers"
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects [lindex $drivers 0]]]]
  if {[lsearch -exact $swapped $inst] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    error "eco swap: driver [$inst getName] of $name is $master, with no faster twin"
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "eco swap: no ${stem}SL"
  }
  $inst swapMaster $twin
  lappend swapped $inst
  puts "eco swap: [$inst getName] $master -> ${stem}SL for $name"
}

# CHECK
set left [electrical_violators]
report_worst_slack -max
report_worst_slack -min
if {[llength $left] > 0} {
  error "eco swap: still over the limit at [join $left {, }]"
}
if {[llength $swapped] > 0 && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
  error "eco swap: the swapped drivers leave a timing miss"
}
puts "eco swap: [llength $swapped] drivers swapped"
write_stage 5_2_eco
