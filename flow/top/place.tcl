source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/top/settings.tcl

set out_dir $::env(OUT_DIR)

read_liberty $::env(TILE_LIB_SS)
load_stage $out_dir/scan.odb ss $::env(SDC)

# The top keeps to LVT and RVT, and SLVT stays for the tiles.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# FENCES
# Without fences the hub spread over half the spine and the trunk's stage registers missed
# timing behind it. Each station is fenced into the spine beside its tile, and each trunk
# register joins the first of the two stations that it feeds. The channels between the tiles
# stay open for the few cells of the top module. The fences guide global placement only and are
# removed before repair, whose buffers belong to none.
proc make_fence {name xmin ymin xmax ymax} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $xmin $ymin $xmax $ymax
  return [odb::dbGroup_create $region $name]
}

set foot_top [$core yMin]
set spine_x [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin]} {
    set foot_top [expr {max($foot_top, [$box yMax])}]
  } else {
    set spine_x [expr {min($spine_x, [$box xMin])}]
  }
}

# HUB FOOT
# The hub is fenced in three parts. The ingress buffer's two beat registers and slot decoders
# lie in a band along the south edge, each bit next to its pin. Above the band, the schedule,
# the admission scheduler, the configuration decoder and the error register sit under the tile
# column, and the trunk's stage 0, pacing, record queues and egress under the spine, where the
# trunk leaves and the return chain arrives. The beat's bits then run east through the band and
# north beside the control units, not through them.
# The control units carry most of the foot's wire among themselves, so the datapath part is
# given only the area that keeps it at datapath_fill and the control part takes the rest.
set control_units {u_schedule u_admission_scheduler u_config_decoder u_error_register}
set band_top [expr {[$core yMin] + round($ingress_band_height * $dbu)}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
array set part_area {band 0.0 control 0.0 datapath 0.0}
array set part {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_hub\.u_ingress_buffer\.} $name]} {
    set part($name) band
  } elseif {[regexp {^u_hub\.(u_[a-z_]+)\.} $name -> unit] && $unit in $control_units} {
    set part($name) control
  } elseif {[regexp {^(u_hub|u_reset_sync)\.} $name]} {
    set part($name) datapath
  } else {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set part_area($part($name)) [expr {$part_area($part($name)) + $area}]
}
set datapath_width [expr {$part_area(datapath) / ($datapath_fill * ($foot_top - $band_top))}]
set split_x [expr {[$core xMax] - round($datapath_width / $site_step) * $site_step}]
set fences(band) [make_fence ingress_band [$core xMin] [$core yMin] [$core xMax] $band_top]
set fences(control) [make_fence hub_control [$core xMin] $band_top $split_x $foot_top]
set fences(datapath) [make_fence hub_datapath $split_x $band_top [$core xMax] $foot_top]
set fill_pct {}
foreach {key box_area} [list band [expr {double([$core dx]) * ($band_top - [$core yMin])}] \
    control [expr {double($split_x - [$core xMin]) * ($foot_top - $band_top)}] \
    datapath [expr {double([$core xMax] - $split_x) * ($foot_top - $band_top)}]] {
  lappend fill_pct $key [format %.1f [expr {100 * $part_area($key) / $box_area}]]
}
puts [format "Foot: band up to %.2f um, control and datapath split at %.2f um, fill %s%%" \
  [expr {double($band_top) / $dbu}] [expr {double($split_x) / $dbu}] $fill_pct]

# SCHEDULE ENTRIES
# Each column of the array holds two read chains, one from each end towards the middle, so
# that a link joins neighbours and the chains' ends meet in the middle rows.
# Names in the database keep the escaped brackets of the generate blocks.
set entry_area 0.0
set entry_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_hub\.u_schedule\.g_entry\\?\[(\d+)\\?\]\.u_entry\.} [$inst getName] -> entry]} {
    set master [$inst getMaster]
    set entry_area [expr {$entry_area + double([$master getWidth]) * [$master getHeight]}]
    set entry_count [expr {max($entry_count, $entry + 1)}]
  }
}
set entry_rows [expr {$entry_count / $entry_columns}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set place_area [expr {$entry_area / $entry_count / $entry_fill}]
set place_width [expr {min(round(sqrt($place_area * $entry_aspect) / $site_step),
  ($split_x - [$core xMin]) / $entry_columns / $site_step) * $site_step}]
set place_height [expr {round($place_area / $place_width / $row_height) * $row_height}]
set array_x [expr {[$core xMin] + ($split_x - [$core xMin] - $entry_columns * $place_width) / 2}]
set array_x [expr {$array_x - $array_x % $site_step}]
set array_y [expr {$band_top + round(($foot_top - $band_top - $entry_rows * $place_height) * $entry_rise)}]
set array_y [expr {$array_y - ($array_y - [$core yMin]) % $row_height}]
for {set entry 0} {$entry < $entry_count} {incr entry} {
  set column [expr {$entry / $entry_rows}]
  set row [expr {$entry % $entry_rows}]
  if {$row >= $entry_chain_length} {
    set row [expr {$entry_rows - 1 - ($row - $entry_chain_length)}]
  }
  set x [expr {$array_x + $column * $place_width}]
  set y [expr {$array_y + $row * $place_height}]
  set fences(entry_$entry) [make_fence schedule_entry_$entry $x $y \
    [expr {$x + $place_width}] [expr {$y + $place_height}]]
}
puts [format "Schedule entries: %d places of %.2f x %.2f um from (%.2f, %.2f), %.1f um2 of cells" \
  $entry_count [expr {double($place_width) / $dbu}] [expr {double($place_height) / $dbu}] \
  [expr {double($array_x) / $dbu}] [expr {double($array_y) / $dbu}] [expr {$entry_area / $dbu / $dbu}]]

foreach name $tile_instances {
  regexp {_(\d+)$} $name -> tower
  set box [[$block findInst $name] getBBox]
  set fences($tower) [make_fence station_$tower $spine_x [$box yMin] [$core xMax] [$box yMax]]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_hub\.u_schedule\.g_entry\\?\[(\d+)\\?\]\.u_entry\.} $name -> entry]} {
    $fences(entry_$entry) addInst $inst
  } elseif {[info exists part($name)]} {
    $fences($part($name)) addInst $inst
  } elseif {[regexp {^u_station_(\d+)\.} $name -> tower]} {
    $fences($tower) addInst $inst
  } elseif {[regexp {^u_trunk_(\d+)\.} $name -> stage]} {
    $fences([expr {2 * $stage}]) addInst $inst
  }
}

# GLOBAL PLACEMENT
# Synthesis buffers are removed, so that repair buffers each net for its placed loads.
# The scan enable is kept out of the placer's own buffering and gets a tree of its own below.
remove_buffers
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# Every chain begins and ends near the scan pins on the south edge, so that its port paths
# stay short. The foot's flops are cut into bands from south to north, run east and west in
# turn. The spine column's flops are cut into strips by x, and each strip's chain runs north
# along the strip's west half and back south along its east half.
set foot_flops {}
set column_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
  lassign [$inst getLocation] x y
  if {$y < $foot_top} {
    lappend foot_flops [list $x $y $inst]
  } else {
    lappend column_flops [list $x $y $inst]
  }
}
set count [expr {[llength $foot_flops] + [llength $column_flops]}]
set column_chains [expr {round(double([llength $column_flops]) / $count * $spine_chains)}]
set foot_chains [expr {$spine_chains - $column_chains}]

set chains {}
set keyed {}
foreach flop $foot_flops {
  lassign $flop x y inst
  set band [expr {int(($y - [$core yMin]) / ($chain_band * $dbu))}]
  lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
set total [llength $ordered]
for {set chain 0} {$chain < $foot_chains} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $total / $foot_chains}] \
    [expr {($chain + 1) * $total / $foot_chains - 1}]]
}

set by_x [lsort -integer -index 0 $column_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $column_chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $total / $column_chains}] \
    [expr {($chain + 1) * $total / $column_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend chains [lmap flop [concat $north $south] {lindex $flop 2}]
}

set handle [open $out_dir/chains.txt w]
puts $handle [format "%-6s %-6s %-10s %-44s %s" chain flops wire_um first last]
set longest 0
set chain 0
foreach members $chains {
  set port [expr {$first_spine_chain + $chain}]
  set net [port_net "scan_in\[$port\]"]
  set wire 0.0
  set previous {}
  foreach inst $members {
    [$inst findITerm SI] connect $net
    if {$previous ne {}} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    set net [output_net $inst QN]
    set previous $inst
  }

  set out_term [$block findBTerm "scan_out\[$port\]"]
  if {[$out_term getNet] ne "NULL"} {
    $out_term disconnect
  }
  $out_term connect $net

  set longest [expr {max($longest, [llength $members])}]
  puts $handle [format "%-6d %-6d %-10.0f %-44s %s" $port [llength $members] $wire \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
# The RTL's tie-lows of the spine's scan outputs are left without a load.
remove_unused_ties

puts $handle [format "total %d flops in %d chains, longest %d, limit %d" \
  $count $spine_chains $longest $chain_limit]
if {$longest > $chain_limit} {
  puts $handle "FAIL: a chain is longer than the limit"
}
close $handle

# REPAIR
# The scan and elevator nets run the length of the spine, so long wires are cut for the
# buffering of repair_design (an 800 um scan net was left with one buffer and 5 ns of slew).
set max_wire_um 150
# Constants that cross a unit boundary keep their tie cells, since each unit is mapped on its
# own. Repair leaves tie nets alone, so each load gets a tie of its own beside it.
repair_tie_fanout -separation 1.0 [get_lib_pins $tie_low_cell/L]
repair_tie_fanout -separation 1.0 [get_lib_pins $tie_high_cell/H]

global_connect
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_um

# DETAILED PLACEMENT
detailed_placement

# SCAN ENABLE TREE
# The scan enable stays under case analysis, so repair never buffers it, and its tree is built
# here on the legal placement. The loads are cut in two across the longer side of their box
# until a group has at most scan_enable_loads pins within scan_enable_span, and each level of
# buffers is grouped the same way, scan_enable_fanout to a driver. The foot has one tree and
# the spine one for each tile pitch. Their roots hang on a chain of repeaters from the pin up
# the spine. A grid of leaves fixed before legalisation left a leaf with 101 pins over
# 26 x 41 um, which read 146 ps at placement and 332 ps once routed.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A group wider than the span is cut too, down to two points, so that a net that has to cross
# a long way drives only two buffers.
proc cut_groups {points limit} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  set span [expr {$::scan_enable_span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  if {$count <= $limit && ($count <= 2 || $width + $height <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$count / 2}]
  return [concat [cut_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cut_groups [lrange $sorted $half end] $limit]]
}

proc add_buffer {name x y loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Returns the root's input pin and its location.
proc grow_tree {points prefix} {
  set limit $::scan_enable_loads
  for {set level 0} {1} {incr level} {
    set inputs {}
    set index 0
    foreach group [cut_groups $points $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set buffer [add_buffer ${prefix}_${level}_$index $x $y [lmap point $group {lindex $point 2}]]
      lappend inputs [list $x $y [$buffer findITerm A]]
      incr index
    }
    if {[llength $inputs] == 1} {
      return [lindex $inputs 0]
    }
    set points $inputs
    set limit $::scan_enable_fanout
  }
}

set scan_enable_net [$block findNet scan_en]
set pitch [expr {round($tile_pitch * $dbu)}]
array set region_points {}
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [pin_point $iterm] x y
  set region [expr {$y < $foot_top ? "foot" : min(7, ($y - $foot_top) / $pitch)}]
  lappend region_points($region) [list $x $y $iterm]
}
set roots {}
foreach region [lsort [array names region_points]] {
  set prefix [expr {$region eq "foot" ? "scan_en_foot" : "scan_en_spine_$region"}]
  lappend roots [grow_tree $region_points($region) $prefix]
}

set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set chain_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set chain_top [tcl::mathfunc::max {*}[lmap root $roots {lindex $root 1}]]
set step [expr {round($scan_enable_tap_spacing * $dbu)}]
set taps [expr {int(ceil(double($chain_top - [$core yMin]) / $step)) + 1}]
set previous $scan_enable_net
set tap_nets {}
for {set tap 0} {$tap < $taps} {incr tap} {
  set y [expr {min($chain_top, [$core yMin] + $tap * $step)}]
  set buffer [add_buffer scan_en_tap_$tap $chain_x $y {}]
  [$buffer findITerm A] connect $previous
  set previous [[$buffer findITerm Y] getNet]
  lappend tap_nets [list $y $previous]
}
foreach root $roots {
  lassign $root x y iterm
  set nearest [lindex [lsort -integer -index 0 [lmap tap $tap_nets {
    list [expr {abs([lindex $tap 0] - $y)}] [lindex $tap 1]
  }]] 0 1]
  $iterm connect $nearest
}
set scan_enable_buffers 0
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    incr scan_enable_buffers
  }
}
puts "Scan enable: $scan_enable_buffers buffers, [array size region_points] trees, $taps taps"

detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_um

# TIMING REPAIR
# The scan and elevator feedthroughs cross up to 800 um of spine, so their wires are
# buffered for setup here rather than left to the clock-tree stage.
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_drv.rpt
check_setup -verbose > $out_dir/place_check_setup.txt

# Failing endpoints by the units that their worst paths start and end in
proc unit_name {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_hub\.u_[a-z_]+|u_hub|u_station_\d+|u_trunk_\d+|u_tile_\d+|u_reset_sync)[./]} \
      $name -> unit]} {
    return $unit
  }
  if {[regexp {^([a-z]+_[a-z]+)} $name -> bus]} {
    return "port $bus"
  }
  return $name
}

array set endpoint_count {}
array set worst_slack {}
set other_wns 0.0
set other_tns 0.0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  set start [[[$path_end path] start_path] pin]
  set key "[unit_name $start] -> [unit_name [$path_end pin]]"
  set slack [expr {1e12 * [$path_end slack]}]
  incr endpoint_count($key)
  if {![info exists worst_slack($key)] || $slack < $worst_slack($key)} {
    set worst_slack($key) $slack
  }
  if {![string match "*port scan_*" $key]} {
    set other_wns [expr {min($other_wns, $slack)}]
    set other_tns [expr {$other_tns + $slack}]
  }
}
set rows [lsort -real -index 1 [lmap key [array names worst_slack] {
  list $key $worst_slack($key) $endpoint_count($key)
}]]
set handle [open $out_dir/place_paths.txt w]
puts $handle [format "%-60s %10s %10s" "from -> to" worst_ps endpoints]
foreach row $rows {
  puts $handle [format "%-60s %10.1f %10d" {*}$row]
}
close $handle

# Cell area over the rows of the foot and of the spine column
set foot_area 0.0
set foot_rows 0.0
set column_area 0.0
set column_rows 0.0
set cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {[$box yMax] <= $foot_top} {
    set foot_rows [expr {$foot_rows + $area}]
  } else {
    set column_rows [expr {$column_rows + $area}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[$box yMax] <= $foot_top} {
    set foot_area [expr {$foot_area + $area}]
  } else {
    set column_area [expr {$column_area + $area}]
  }
  if {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    incr cells
  }
}

set scan_enable_slew 0.0
foreach pin [get_pins -of_objects [get_nets scan_en*] -filter "direction == input"] {
  set scan_enable_slew [expr {max($scan_enable_slew, [get_property $pin slew_max])}]
}

set handle [open $out_dir/place.txt w]
puts $handle [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $handle [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $handle [format "setup_wns_ps_without_scan_ports %.1f" $other_wns]
puts $handle [format "setup_tns_ps_without_scan_ports %.1f" $other_tns]
puts $handle [format "cells %d" $cells]
puts $handle [format "scan_enable_buffers %d" $scan_enable_buffers]
puts $handle [format "scan_enable_slew_ps %.1f" $scan_enable_slew]
puts $handle [format "cell_area_um2 %.1f" [expr {$foot_area + $column_area}]]
puts $handle [format "utilisation_pct %.1f (foot %.1f, spine column %.1f)" \
  [expr {100 * ($foot_area + $column_area) / ($foot_rows + $column_rows)}] \
  [expr {100 * $foot_area / $foot_rows}] [expr {100 * $column_area / $column_rows}]]
close $handle
report_design_area

# OUTPUTS
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
