# FLOORPLAN
# A die of 356 rows of 0.27 um leaves a 3.88 um channel in the 100 um tile pitch. The
# outer row at each end is left empty, so the edge rails and their vias lie inside the die.
set tile_rows 356
set core_margin_rows 1
set target_utilisation 0.58
# Area added after synthesis, beyond the scan swap, by the clock tree, repair, hold buffers
# and taps. Global route of run tile-signoff-3 measured 11.8%.
set growth_after_synthesis 0.12

# PINS
set pin_margin 0.5                ;# clear of the south and north corners
set pin_length 0.24
set pin_layers {M4 M6}

# POWER GRID
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
# The last M5 pair ends about 2 um from the east edge. With 4 um kept free, the pitch left
# 7.4 um without M5, and the static drop there was 0.81% against the tile's 0.6%.
set m5_east_keepout 1.5           ;# pin fan-in strip without M5 straps
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m6_pin_clearance 0.1          ;# between a signal pin on M6 and a strap

# PLACEMENT
set lane_group 8                  ;# lanes a fence
set lane_fence_width 14.0
set lane_fence_east_gap 7.6       ;# room for the port registers east of the fences
set place_density 0.62
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_grid {10 10}      ;# columns and rows of the scan enable's leaf buffers
set scan_chains 8
set scan_strip_height 2.16        ;# chains run west and east in strips of 8 rows

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Inside the tile, hold in the top's flat timing equals hold in the tile alone; only the
# port paths move, with the top's clock. The margin covers the step from global-route
# estimates to extracted wires.
set hold_margin 3

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set slew_margin 30                ;# percent
set route_threads 8               ;# detailed routing only; every other stage runs on 4
# Hold buffers that mend_hold puts at endpoints that repair_timing leaves under the margin
set hold_mend_buffer BUFx2_ASAP7_75t_R
set hold_mend_rounds 2

# FILL
# The filler next to a cell must match its threshold implant, so each flavour has its own.
set fill_cells {}
foreach tag $vt_tags {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$tag
  }
}
