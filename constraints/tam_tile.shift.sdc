# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# scan_en selects every scan flop's scan input and opens every clock gate for the shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# stream and result ports
set station_in [get_ports {str_data* str_user* str_valid res_ready rst_core_n}]
set station_out [get_ports {str_ready res_data* res_valid res_last}]
set_input_delay {*}$outside -max 3000 $station_in
set_input_delay {*}$outside -min 0 $station_in
set_output_delay {*}$outside -max 3000 $station_out
set_output_delay {*}$outside -min 0 $station_out

# elevator
set elevator_out [get_ports {elv_up* elv_strobe elv_capture}]
set_input_delay {*}$outside -max 3000 [get_ports elv_dn*]
# As in func: the top keeps at least 30 ps between its pin and the tile's.
set_input_delay {*}$outside -min 30 [get_ports elv_dn*]
set_output_delay {*}$outside -max 3000 $elevator_out
set_output_delay {*}$outside -min 0 $elevator_out

# scan
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
