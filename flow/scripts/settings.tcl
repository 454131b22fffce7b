# DESIGN
set design hosho_ipp
set vt_flavours {L R SL}
set primary_vt L
set ram_master fakeram7_64x256
set regfile_master fakeregfile_64x64

# FLOORPLAN
set die_size {220.752 159.84}          ;# um, fixed at RTL freeze
set core_size {217.512 155.52}         ;# um, 46% of the netlist at 1.4:1 within that die
set die_margin_min 1.08

set capture_width_min 24.0
set dispatch_width_min 14.0
set lane_pitch_min 46.0
set pin_channel_min 6.0
set channel_max_density 80              ;# percent, global placement only
set macro_halo 2.0
set regfile_stack_pitch 28.08
set manufacturing_grid 0.001

set tap_distance 25
set row_min_width 14.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_span 10.0

# LAYERS
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set held_layer M7
set held_track_every 3
set layer_adjustment 0.25

# POWER
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}      ;# width, spacing, pitch, offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap_width 0.032
set m7_strap_pitch_tracks 84           ;# a multiple of three, so every strap stays on free tracks
set m8_strap {1.6 2.0 10.8 1.0}
set m9_strap {1.6 2.0 10.8 1.0}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set fifo_m5_strap {0.12 0.072 1.08 0.3}   ;# width, spacing, pitch, offset from the macro edge
set fifo_m6_strap {0.288 0.096 2.7 0.6}
set fifo_m7_strap_pitch_tracks 24
set bump_pitch 35.0                     ;# rails alternate, so a rail's bumps are 49.5 um apart
set bump_pad 16.0
set bump_points_per_strap 3

# SCAN
set scan_chains 16
set scan_mac_chains 5                   ;# chains 0 to 4, as the constraints number them
set async_inputs {rst_core_n rst_mac_n}
set synchronizer_pattern {(^|/)[^/]*sync[^/]*/}

# PLACEMENT
set place_density 0.55
set eco_patterns {^u_dispatch/ ^u_classifier/ {^g_lane[^/]*u_lane/[a-z_]+_c(\\|\$)}}
set eco_padding_sites 1

# REPAIR
set setup_margin 20                     ;# ps
set hold_margin 10                      ;# ps
set slvt_share_max 0.28
