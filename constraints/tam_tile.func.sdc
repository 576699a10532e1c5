# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# scan_en is the scan flops' SE and the clock gates' test enable, and is held low in mission mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The timing views leave the clock port undriven, because write_timing_model would add the
# driver's delay to every arc of the tile.
if {![info exists ::tile_views] || !$::tile_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# stream and result ports, from and to the station's flops across the channel
set station_in [get_ports {str_data* str_user* str_valid res_ready rst_core_n}]
set station_out [get_ports {str_ready res_data* res_valid res_last}]
set_input_delay {*}$outside -max 600 $station_in
set_input_delay {*}$outside -min 0 $station_in
set_output_delay {*}$outside -max 600 $station_out
set_output_delay {*}$outside -min 0 $station_out

# elevator, at most 250 ps inside the tile
set elevator_out [get_ports {elv_up* elv_strobe elv_capture}]
set_input_delay {*}$outside -max 750 [get_ports elv_dn*]
# The down lanes reach the tile from the block's own pins across the channel, and the top
# keeps at least 30 ps between its pin and the tile's (its hold repair reads the tile's
# hold arcs, and flat timing checks it). Inside, the capture flops are clocked up to 40 ps
# after the mean arrival, and a hold of 0 ps here left no room for setup.
set_input_delay {*}$outside -min 30 [get_ports elv_dn*]
set_output_delay {*}$outside -max 750 $elevator_out
set_output_delay {*}$outside -min 0 $elevator_out

# scan
# scan_en is low here, so the scan pins are ordinary ports of the chains' end flops and
# get the same budget as the block's other registered ports, with no exception.
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
