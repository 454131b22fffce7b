source [file join [file dirname [info script]] load.tcl]

# CLOCK SLEW AT TT ON AN ECO REVISION
# The specification holds the clock slew at every register's clock pin to
# 60 ps at TT. The ECO stage routes the clock leaves again with the rest of
# the block, so a leaf can come out slower than the tree was built. This
# session reads the revision's database with the TT libraries, its SPEF and
# the functional SDC, as sign-off does, and stops the stage on a register
# over the limit, listing each with its leaf net. The clock tree of a
# revision is frozen, so the stage has no mend for it.
set clock_slew_limit 60.0
set ::clock_tree_built 1

proc read_typical {} {
  global platform vt_flavours ram_master regfile_master
  foreach vt $vt_flavours {
    foreach group {AO_*_nldm_211120 INVBUF_*_nldm_220122 OA_*_nldm_211120 SEQ_*_nldm_220123 SIMPLE_*_nldm_211120} {
      set pattern asap7sc7p5t_[string map [list * ${vt}VT_TT] $group].lib*
      set files [glob -nocomplain $platform/lib/NLDM/$pattern]
      if {[llength $files] != 1} {
        error "no single Liberty file for $pattern"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/$ram_master.lib
  read_liberty $platform/lib/NLDM/$regfile_master.lib
}

read_typical
read_db $build/$::env(ECO_CLOCK_ODB).odb
read_sdc $::env(ECO_CLOCK_SDC)
read_spef $build/$::env(ECO_CLOCK_SPEF).spef

# Registers: every cell with a CLK pin but the clock gates and the macros
set registers 0
set over {}
set worst {0.0 ""}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set iterm [$inst findITerm CLK]
  if {[$master isBlock] || $iterm eq "NULL" || [string match ICG* [$master getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  incr registers
  set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "eco clock: no slew at [get_full_name $pin]"
  }
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
  if {$slew > $clock_slew_limit} {
    lappend over [list $slew [get_full_name $pin] [[$iterm getNet] getName]]
  }
}
if {$registers == 0} {
  error "eco clock: no register clock pin found"
}
puts [format "eco clock: worst clock slew at TT %.1f ps at %s; %d of %d register clock pins over %.0f ps" \
  {*}$worst [llength $over] $registers $clock_slew_limit]
foreach entry [lsort -real -decreasing -index 0 $over] {
  puts [format "eco clock:   %.1f ps at %s on %s" {*}$entry]
}
if {[llength $over] > 0} {
  error [format "eco clock: %d register clock pins over %.0f ps at TT" [llength $over] $clock_slew_limit]
}
