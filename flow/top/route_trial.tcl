source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl

# A trial route takes the global route of the route stage and gives the detailed router a
# fixed count of passes. It keeps the database with whatever violations are left, so that
# fill, GDS, views and the sign-off can show every class of miss before the routing closes.
set out_dir $::env(OUT_DIR)
set end_iteration $::env(ROUTE_END_ITER)

read_db $out_dir/grt.odb
read_guides $out_dir/route.guide

# DETAILED ROUTE
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $end_iteration -verbose 1

set drc_count 0
set handle [open $out_dir/route_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $handle

check_antennas -report_file $out_dir/route_antennas.txt

set handle [open $out_dir/route_summary.txt w]
puts $handle "router_violations $drc_count"
puts $handle "router_passes [expr {$end_iteration + 1}]"
puts $handle "routed [expr {[design_is_routed] ? "yes" : "no"}]"
puts $handle "trial yes"
close $handle
write_db $out_dir/route.odb
