source flow/scripts/settings.tcl
source flow/scripts/sdc_figures.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set failed 0

# KIT LIBERTY AND HAND-OFF NETLIST
set tag [dict get {ss SS ff FF} $corner]
suppress_msg 1212
foreach vt $vt_flavours {
  foreach group {AO_*_nldm_211120 INVBUF_*_nldm_220122 OA_*_nldm_211120 SEQ_*_nldm_220123 SIMPLE_*_nldm_211120} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT_$tag] $group].lib*]
    if {[llength $files] != 1} {
      error "no single Liberty file for $group, $vt, $tag"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/$ram_master.lib
read_liberty $platform/lib/NLDM/$regfile_master.lib
read_verilog $::env(CHECK_NETLIST)
link_design $design

# SDC ALONE
# The file may not lean on any other, so source is refused while it is
# read. Every warning counts, since a name that matches nothing only warns.
proc source {args} {
  error "the SDC sources [lindex $args end]"
}
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$read_failed} {
  puts "FAIL read: $message"
  set failed 1
}
set complaints [regexp -all -line {^.*(Warning|Error).*$} $text]
if {$complaints} {
  puts "FAIL read: $complaints warnings or errors"
  set failed 1
}

# FIGURES AGAINST THE MODE
set file [open $::env(CHECK_FIGURES)]
set expected [read $file]
close $file
set readback $::env(CHECK_READBACK)
write_sdc -no_timestamp $readback
set found [sdc_figures $readback]
puts [format "%-28s %10s %10s" figure mode read]
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : "-"}]
  set got [expr {[dict exists $found $key] ? [dict get $found $key] : "-"}]
  if {$want ne $got} {
    puts [format "%-28s %10s %10s  FAIL" $key $want $got]
    set failed 1
  } elseif {$want ne "0"} {
    puts [format "%-28s %10s %10s" $key $want $got]
  }
}

# Written again from this session, a delivered file comes out unchanged
# apart from its units, which write_sdc leaves out.
set file [open $sdc]
set delivered [read $file]
close $file
regsub {^set_units [^\n]*\n} $delivered {} delivered
set file [open $readback]
set written [read $file]
close $file
if {$written ne $delivered} {
  puts "FAIL written again, the SDC differs from $sdc"
  set failed 1
}

if {$failed} {
  puts "SDC CHECK FAIL $sdc at $corner"
  exit 1
}
puts "SDC CHECK PASS $sdc at $corner"
