# STEPPING B
# Read over the base's settings by every stage of B (PNR_SETTINGS in
# flow/b.mk) and by B's floorplan check. The base's own settings and stage
# scripts are left as they are, so the base and its ECO revisions rebuild
# byte for byte.

# OUTLINE
# From B's first synthesis on whole sites and rows (doc/plan.rst, "Stepping
# B"): the die of the largest core at 1.4:1 within 30,000 um2 and 2.16 um
# margins. The core inside it is sized for the planned utilization of the
# netlist with the capture and dispatch mends.
set die_size {203.904 146.88}
set core_size {200.88 143.64}
set planned_utilization 0.5404          ;# cells and macros over the core at the floorplan (54.04%)

# ARRANGEMENT
# a: lanes 0 and 1 flush north, lane 2 in the south-east corner flush east,
#    results pins on the east edge above it.
# b: the base's three lane columns, with capture and dispatch narrowed.
# The candidates were compared at global route (runs/18_b_floorplans.rst).
set arrangement b
if {[info exists ::env(PNR_ARRANGEMENT)] && $::env(PNR_ARRANGEMENT) ne ""} {
  set arrangement $::env(PNR_ARRANGEMENT)
}
if {$arrangement eq "b"} {
  # About 29.1 um remain for capture and dispatch beside the FIFO and three
  # lane columns of 51.25 um. Capture keeps 14 um of rows west of the FIFO
  # keep-out.
  set capture_width_min 16.0
  set dispatch_width_min 10.0
}
# Lane macros flush with the south edge
set south_lane_macros [expr {$arrangement eq "a" ? 1 : 0}]

# PLACEMENT
# B's cells take about 40% of the free area against the base's 33%.
set place_density 0.60

# SPARE CELLS
# Clusters spread on a grid over the standard-cell area, and extra clusters
# at the logic where the two late changes landed: the lanes' stage C,
# dispatch, the classifier and configuration. Each cluster holds one of each
# gate, scan flops on the nearest clock-gate leaf of its domain, and one tie
# cell for all their inputs.
set spare_prefix spare
set spare_grid {6 4}                    ;# columns and rows of the spread clusters
set spare_focus_patterns {^u_dispatch/ ^u_classifier/ ^u_config/
  {^g_lane\\\[0\\\]\.u_lane/[a-z_]+_c(\\|$)} {^g_lane\\\[1\\\]\.u_lane/[a-z_]+_c(\\|$)}
  {^g_lane\\\[2\\\]\.u_lane/[a-z_]+_c(\\|$)}}
set spare_focus_clusters 3              ;# for each focus pattern
set spare_gates {INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 OA22x2 AND2x2 OR2x2}
set spare_flops 2                       ;# SDFHx1 in each cluster
set spare_vt R
