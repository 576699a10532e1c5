source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl
source $flow_dir/top/repair.tcl

# A trial route gives the detailed router a fixed count of passes on the global route and
# keeps whatever violations are left, so that the foot can be judged after one pass, and
# fill, GDS, views and the sign-off can see every class of miss before the routing closes.
# Its outputs are named apart from the route stage's, which make rebuilds.
set out_dir $::env(OUT_DIR)
set end_iteration $::env(ROUTE_END_ITER)

read_db $out_dir/grt.odb
read_guides $out_dir/route.guide
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $clock_layers

wait_for_memory $route_memory_gb

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $out_dir/route_trial_drc.rpt -droute_end_iter $end_iteration -verbose 1
set drc_count [router_violations $out_dir/route_trial_drc.rpt]
report_markers $out_dir/route_trial_drc.rpt $out_dir/route_trial_markers.txt 10.0

set handle [open $out_dir/route_trial_summary.txt w]
puts $handle "router_violations_listed $drc_count"
puts $handle "router_passes [expr {$end_iteration + 1}]"
puts $handle "routed [expr {[design_is_routed] ? "yes" : "no"}]"
close $handle
write_db $out_dir/route_trial.odb
write_def $out_dir/route_trial.def
