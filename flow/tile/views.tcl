source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set views_dir $out_dir/views
file mkdir $views_dir

# One corner a session, since a view written with several loaded mixes their delays.
set ::clock_tree_built $::env(CLOCK_TREE)
load_stage $::env(VIEWS_DB) $corner $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}

# CLOCK PINS
# Only the built tree has a clock slew and spread worth reporting.
if {$::clock_tree_built} {
  set handle [open $views_dir/${top}_${corner}_clock.txt w]
  set worst_slew 0.0
  set latencies {}
  set early {}
  foreach pin [sta::all_registers -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    lappend latencies [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  puts $handle [format "clock_pins %d" [llength $latencies]]
  puts $handle [format "clock_pin_slew_max_ps %.1f" $worst_slew]
  puts $handle [format "latency_min_ps %.1f" [tcl::mathfunc::min {*}$latencies]]
  puts $handle [format "latency_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  puts $handle [format "latency_max_ps %.1f" [tcl::mathfunc::max {*}$latencies]]
  # The figures above are late arrivals, with the late derate. The port budgets of both levels
  # count from the mean of early and late arrival, and so does the top's balance of its tiles.
  set late_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  puts $handle [format "latency_early_mean_ps %.1f" $early_mean]
  puts $handle [format "latency_midpoint_ps %.1f" [expr {($early_mean + $late_mean) / 2}]]
  close $handle
}
