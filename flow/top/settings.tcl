# SYNTHESIS
set tile_module tam_tile
set tile_instances {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# FLOORPLAN
# The tile pitch is two bump pitches, so every tile sees the same bumps.
set bump_pitch 50.0
set tile_pitch 100.0
set east_channel 5.0              ;# between the tile column and the spine rows
# About 680 trunk and return nets cross each station northward. Vertical tracks on M3, M5
# and M7 come to 64 per um, and the trunk is given a third of them, so 32 um, rounded up
# for the straps and the stations' own wiring.
set spine_width 35.0
# The hub has 4,066 um2 of cells and 4,775 flops at synthesis. The scan swap adds 0.073 um2
# a flop and repair about a tenth, so 4,860 um2, which at the placement density of 0.60 over
# the 107.7 um wide core needs 75 um. The foot is given 296 rows, so the hub can grow by a
# further 6% before the foot must.
set hub_height 79.92              ;# 296 rows
set core_margin 1.08              ;# keeps straps off the pins at the die edge
# Tile origins sit on multiples of 0.192 um, the common step of the M4 and M6 tracks, so
# the tiles' pins stay on the top's tracks.
set tile_grid 0.192
set row_halo 1.0                  ;# rows stop this far from a tile

# PINS
set pin_length 0.24
set south_pin_layers {M5 M7}
set east_pin_layers {M4 M6}
set south_pin_margin 2.0          ;# clear of the south-west and south-east corners
set elevator_pin_margin 1.0       ;# inside the tile's south and north edges

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.0
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.5
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 5.4
set m7_offset 1.0
set tile_m7_width 0.544
set tile_m7_spacing 0.5
set tile_m7_pitch 2.16
# M8 and M9 carry all eight tiles at their peak at once. A VDD/VSS pair repeats every
# 8 um, so every 16 um pad footprint covers at least two straps of each net.
set m8_width 2.0
set m8_spacing 2.0
set m8_pitch 8.0
set m9_width 2.0
set m9_spacing 2.0
set m9_pitch 8.0
set pad_footprint 16.0
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# DROP ESTIMATE
# Assumed peak current of one tile at the typical supply, until its own run gives the
# figure: 15 mW at 0.70 V, about 2.4 W/mm2 over the tile.
set supply_voltage 0.70
set tile_peak_power 0.015
set drop_limit_pct 1.8

# SCAN
set spine_chains 12
set first_spine_chain 64
set chain_limit 1000
set chain_band 5.0                ;# height of one serpentine band

# PLACEMENT
set place_density 0.60
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_grid {8 64}       ;# columns and rows of the scan enable's leaf buffers

# ROUTING
set bottom_signal_layer M2
set top_signal_layer M7           ;# M8 and M9 carry power only

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A BUFx12f every 150 um of M5 gives the least delay a micron on the trunk and tile branches.
set clock_repeater_spacing 150.0
# Delay buffers balance the tiles and the gated branches. Each corner's step in ps is the
# buffer's delay driving another, and an RVT swap trims by the difference.
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_trim_buffer BUFx2_ASAP7_75t_R
set clock_delay_step {ss 18.7 ff 10.3}
set clock_trim_step {ss 5.5 ff 2.0}
set clock_balance_rounds 6
set repair_passes 10
set hold_margin 10

# ROUTING
set clock_layers M4-M7
set layer_adjustment 0.10            ;# 0.25 overflowed at global route on the placed top (1,691)
set slew_margin 30                ;# percent
set route_threads 8               ;# detailed routing only; every other stage runs on 4
# The router of a tile may run beside this one and take up to 22 GB.
set route_memory_gb 25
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
