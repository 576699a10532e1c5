source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/tile/settings.tcl

set out_dir $::env(OUT_DIR)
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]

set ::clock_tree_built 1
load_scenes $out_dir/route.odb $modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED PARASITICS
# Each scene reads the SPEF for itself, since one read leaves the fast scenes' hold off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_before.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/eco_before.spef
}
report_scene_slacks $out_dir/eco_before.txt

# HOLD BUFFERS
# Sign-off read hold 1.3 ps worse than this stage's own extraction (run tile-signoff-2).
set eco_hold_margin 3
# Only the new buffers may move, so every other cell keeps its routed place.
set block [ord::get_db_block]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
set added [mend_hold $eco_hold_margin $hold_mend_buffer $hold_mend_rounds]

# A routed database that needs no buffer is kept as it is.
if {$added == 0} {
  global_route -end_incremental
  set handle [open $out_dir/eco_summary.txt w]
  puts $handle "hold_buffers 0"
  puts $handle "rerouted_nets 0"
  puts $handle "router_violations 0"
  puts $handle "routed [expr {[design_is_routed] ? "yes" : "no"}]"
  close $handle
  write_db $out_dir/eco.odb
  exit
}

foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $locations {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $entry 1]
  }
}
check_placement -verbose
global_connect

# ROUTES
# The router cannot take up the routed wires again (it stops on their zero-length
# patches), so every signal wire is removed and routed afresh from the global routes.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
global_route -end_incremental
puts "eco: $added hold buffers, $changed nets rerouted"

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

set drc_count 0
if {[file exists $out_dir/eco_drc.rpt]} {
  set handle [open $out_dir/eco_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $handle
}
set handle [open $out_dir/eco_summary.txt w]
puts $handle "hold_buffers $added"
puts $handle "rerouted_nets $changed"
puts $handle "router_violations $drc_count"
puts $handle "routed [expr {[design_is_routed] ? "yes" : "no"}]"
close $handle

if {$drc_count > 0 || ![design_is_routed]} {
  write_db $out_dir/eco_failed.odb
  error "ECO route left $drc_count violations, see $out_dir/eco_drc.rpt"
}
write_db $out_dir/eco.odb
