source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/tile/settings.tcl

set out_dir $::env(OUT_DIR)
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]

set ::clock_tree_built 1
load_scenes $out_dir/cts.odb $modes

# GLOBAL ROUTE
# The tile's signals stay at or below M6, which it shares with the power pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
pin_access
global_route -congestion_report_file $out_dir/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scene_slacks $out_dir/route_grt_before_repair.txt
# Extracted wires gave slews of up to 440 ps (limit 320 ps) on nets that passed repair
# at global route, so repair keeps a margin.
repair_design -slew_margin $slew_margin
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
# repair_timing stops short of the margin on some endpoints (RSZ-0064), so those get a
# buffer each where setup allows it.
mend_hold $hold_margin $hold_mend_buffer $hold_mend_rounds
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt -verbose
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_scene_slacks $out_dir/route_grt_slacks.txt
write_guides $out_dir/route.guide
write_db $out_dir/grt.odb

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

set drc_count 0
if {[file exists $out_dir/route_drc.rpt]} {
  set handle [open $out_dir/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $handle
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can only find nothing.
check_antennas -report_file $out_dir/route_antennas.txt

set handle [open $out_dir/route_summary.txt w]
puts $handle "router_violations $drc_count"
puts $handle "routed [expr {[design_is_routed] ? "yes" : "no"}]"
close $handle

if {$drc_count > 0 || ![design_is_routed]} {
  write_db $out_dir/route_failed.odb
  error "Detailed route left $drc_count violations, see $out_dir/route_drc.rpt"
}
write_db $out_dir/route.odb
