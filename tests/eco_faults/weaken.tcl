# Deliberate test fault: a copy of an ECO revision's database in which the
# driver of the net on FAULT_PIN (instance/pin) becomes FAULT_MASTER, so
# that the stage's slew checks meet a pin over their limit. Wires and
# locations are left as they are.
source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
load_stage $::env(FAULT_IN) 0
set block [ord::get_db_block]
lassign [split $::env(FAULT_PIN) ":"] inst_name pin_name
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
  error "weaken: no instance $inst_name"
}
set net [[$inst findITerm $pin_name] getNet]
set driver [$net getFirstOutput]
if {$driver eq "NULL"} {
  error "weaken: no driver on [$net getName]"
}
set master [[ord::get_db] findMaster $::env(FAULT_MASTER)]
if {$master eq "NULL"} {
  error "weaken: no master $::env(FAULT_MASTER)"
}
set old [[[$driver getInst] getMaster] getName]
if {![[$driver getInst] swapMaster $master]} {
  error "weaken: [[$driver getInst] getName] cannot take $::env(FAULT_MASTER)"
}
puts "weaken: [[$driver getInst] getName] $old -> $::env(FAULT_MASTER), driving [$net getName]"
write_db $::env(FAULT_OUT)
