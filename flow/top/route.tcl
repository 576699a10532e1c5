source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl

set out_dir $::env(OUT_DIR)
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set tile_libs [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]

# SCENES
# load_scenes reads the standard cells only, so each corner's scenes get the tile's view here.
set ::clock_tree_built 1
foreach corner $corners {
  read_libraries $corner
  read_liberty [dict get $tile_libs $corner]
}
read_db $out_dir/cts.odb
dict for {mode sdc} $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode \
      -liberty [concat [liberty_files $corner] [dict get $tile_libs $corner]]
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_modes $modes
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# GLOBAL ROUTE
# The incremental global route after repair stopped on a clock net with heap underflow
# (GRT-0183), so the non-default rules that the tree builder puts on its root nets are removed.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# DESIGN REPAIR
# repair_design on global-route parasitics reroutes each changed net, and on this block it
# ran for over 20 minutes without a pass. The slew and load limits are repaired on placement
# parasitics instead, with the margin that the tile keeps at global route.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
global_connect

# M8 and M9 carry power only, and over the tiles only M7 is the top's.
set signal_layers $bottom_signal_layer-$top_signal_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
pin_access
global_route -congestion_report_file $out_dir/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Each move reroutes what it changes, so the passes and moves are bounded.
set repair_iterations 500
estimate_parasitics -global_routing
report_scene_slacks $out_dir/route_grt_before_repair.txt
repair_timing -setup -repair_tns 100 -max_passes $repair_passes -max_iterations $repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes \
  -max_iterations $repair_iterations -verbose
# repair_timing stops short of the margin on some endpoints (RSZ-0064), so those get a
# buffer each where setup allows it. The buffers go in after the incremental route has
# started, since legalising cells on nets that it has not seen crashed it (signal 11).
global_route -start_incremental
source $flow_dir/top/mend_hold.tcl
mend_hold $hold_margin $hold_mend_buffer $hold_mend_rounds
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt -verbose
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_scene_slacks $out_dir/route_grt_slacks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route_grt_drv.txt
write_guides $out_dir/route.guide
write_db $out_dir/grt.odb

# MEMORY
# Detailed routing of the top takes much of the machine, and a tile may be routing beside it,
# so it waits until enough memory is free.
proc available_gb {} {
  foreach line [split [exec free -g] \n] {
    if {[string match Mem:* $line]} {
      return [lindex $line 6]
    }
  }
  error "free -g shows no memory line"
}
while {[available_gb] < $route_memory_gb} {
  puts "Route: [available_gb] GB available, waiting for $route_memory_gb GB"
  after 60000
}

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
