source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set views_dir $out_dir/views
file mkdir $views_dir

# One corner a session, since a view written with several loaded mixes their delays.
set ::clock_tree_built 1
read_liberty $::env(TILE_LIB)
load_stage $out_dir/final.odb $corner $::env(SDC)
read_spef $out_dir/final.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}

# CLOCK PINS
# The registers' clock slew and arrival, and each tile's pin with the tile's own latency from
# its views (midway between early and late, as the port budgets count), against the
# registers' mean arrival.
set handle [open [file rootname $::env(TILE_LIB)]_clock.txt]
if {![regexp {latency_midpoint_ps\s+([0-9.]+)} [read $handle] -> tile_latency]} {
  error "no latency_midpoint_ps in [file rootname $::env(TILE_LIB)]_clock.txt"
}
close $handle

set worst_slew 0.0
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq $tile_module} continue
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  lappend latencies [get_property $pin arrival_max_rise]
}
set mean [mean_clock_arrival clk_core]

set handle [open $views_dir/${top}_${corner}_clock.txt w]
puts $handle [format "clock_pins %d" [llength $latencies]]
puts $handle [format "clock_pin_slew_max_ps %.1f" $worst_slew]
puts $handle [format "latency_min_ps %.1f" [tcl::mathfunc::min {*}$latencies]]
puts $handle [format "latency_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
puts $handle [format "latency_max_ps %.1f" [tcl::mathfunc::max {*}$latencies]]
puts $handle [format "mean_arrival_ps %.1f" $mean]
puts $handle [format "tile_latency_ps %.1f" $tile_latency]
foreach pin [get_pins u_tile_*/clk_core] {
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  puts $handle [format "%s_ps %.1f %+.1f" [get_full_name $pin] [expr {$arrival + $tile_latency}] \
    [expr {$arrival + $tile_latency - $mean}]]
}
close $handle
