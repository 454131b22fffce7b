include = ["signoff/hosho_ipp.limits.toml", "signoff/hosho_ipp.power.toml", "signoff/hosho_ipp.common.toml"]
design = "design.json"

[files]
synth = "build/hosho_ipp/1_synth.v"
odb = "build/hosho_ipp/6_final.odb"
gds = "build/hosho_ipp/6_final.gds"

# GENERATED FEED POINTS
# flow/scripts/pdn.tcl writes the bump feed points for the drop analysis,
# and the committed copy must equal what it writes.
[[rebuilt]]
committed = "signoff/hosho_ipp.power.toml"
built = "build/hosho_ipp/power_sources.toml"
