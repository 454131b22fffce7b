include = ["signoff/hosho_ipp.limits.toml", "signoff/hosho_ipp.power.toml", "signoff/hosho_ipp.common.toml"]
design = "build/hosho_ipp_eco1/design.json"

[files]
synth = "build/hosho_ipp_eco1/1_synth.v"
odb = "build/hosho_ipp_eco1/6_final.odb"
gds = "build/hosho_ipp_eco1/6_final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/hosho_ipp/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# GENERATED FEED POINTS
# flow/scripts/pdn.tcl writes the bump feed points for the drop analysis,
# and the committed copy must equal what it writes.
[[rebuilt]]
committed = "signoff/hosho_ipp.power.toml"
built = "build/hosho_ipp_eco1/power_sources.toml"
