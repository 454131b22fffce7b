# COPIED MODE FILE
# constraints/func.sdc as of 484cf3a, copied unchanged below this note.
# It sources flow.sdc from its own folder and the sign-off command's
# sdc.tcl, so the mode SDC check must fail on it:
#   make check-mode-sdc CHECK_SDC=tests/cases/copied_func.sdc

# FUNCTIONAL MODE
# Scan shift is off in operation, so every scan flop takes D and every clock
# gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# test_mode is held low outside scan test.
set_case_analysis 0 [get_ports test_mode]

# The flow's constraints are the functional timing with these two ports left
# free, so this file adds the case analysis to them.
source [file join [file dirname [info script]] flow.sdc]
