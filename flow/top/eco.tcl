source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl
source $flow_dir/top/clock.tcl
source $flow_dir/top/repair.tcl
source $flow_dir/top/mend_hold.tcl

set out_dir $::env(OUT_DIR)
# The stage runs twice. ECO_STAGE=eco repairs hold on the routed top (route.odb, with the route
# stage's markers). ECO_STAGE=drv puts repeaters on the nets that the threshold stage leaves over
# the slew and load limits (vt.odb, with the ECO's markers, which are none). Each writes its
# reports, SPEF and database under its own name.
set stage $::env(ECO_STAGE)
array set stage_input {eco route drv vt}
array set stage_markers {eco route_drc.rpt drv eco_drc.rpt}
if {![info exists stage_input($stage)]} {
  error "eco: ECO_STAGE is $stage, not eco or drv"
}
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set tile_libs [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]

# SCENES
# load_scenes reads the standard cells only, so each corner's scenes get the tile's view here.
set ::clock_tree_built 1
foreach corner $corners {
  read_libraries $corner
  read_liberty [dict get $tile_libs $corner]
}
read_db $out_dir/$stage_input($stage).odb
dict for {mode sdc} $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode \
      -liberty [concat [liberty_files $corner] [dict get $tile_libs $corner]]
  }
}
source $platform_dir/setRC.tcl
set signal_layers $bottom_signal_layer-$top_signal_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_clock_wires
read_modes $modes
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set tile_latency [tile_clock_latency $tile_libs]

# EXTRACTED PARASITICS
# Each scene reads the SPEF for itself, since one read leaves the fast scenes' hold off.
# The extraction runs in a session of its own (flow/top/extract.tcl), since the extractor
# rewrites the wires that the detailed router reads later in this stage.
exec env EXTRACT_DB=$out_dir/$stage_input($stage).odb EXTRACT_SPEF=$out_dir/${stage}_before.spef \
  openroad -no_init -exit $flow_dir/top/extract.tcl >@ stdout 2>@ stderr
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/${stage}_before.spef
}
# The port delays count again from the register nearest the mean on these wires.
read_modes $modes
report_scene_slacks $out_dir/${stage}_before.txt
report_clock_offsets $out_dir/${stage}_before_clock.txt $tile_latency $clock_window
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_before_drv.txt

# CHANGES
# Every change is estimated from placement while the other nets keep their extracted
# parasitics. Cells are recorded first, so that only new and changed cells move and only their
# nets are routed again. The global router stays out of the repair, since in its incremental
# mode it stops with GRT-0703 at the first resize.
# Each cell's connections are recorded too: the setup repair swaps pins and removes buffers,
# which leaves a cell's master and place as they were but ends a kept wire on a pin that its
# net no longer holds, and the router then stops with DRT-0206 (checkConnectivity break).
proc cell_connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus] [cell_connections $inst]]
}
est::set_parasitics_src placement

# SLEW AND LOAD
# In the ECO, nets over the limits are listed, not buffered, and setup is not repaired, since
# buffers placed on estimates and routed again through the foot detour and cost far more
# setup than they repair. Hold buffers sit at their loads and stay short. The threshold stage
# then leaves a few nets that no faster twin mends, with a driver far from its loads or a long
# net. The design-rule stage gives each one repeater, placed from the extracted pins rather
# than by the estimates' buffering (insert_repeaters).
set limit_nets [limit_nets $out_dir/${stage}_limits.txt]
set repeaters 0
if {$stage eq "drv"} {
  set repeaters [insert_repeaters $out_dir/${stage}_limits.txt $repeater_cell $repeater_near_um \
    $out_dir/${stage}_repeaters.txt]
}

# CLOCK DRIVERS
# limit_nets leaves clock nets out, since buffering one would unbalance the tree. A clock net
# over the slew limit on extracted wires (the root net at global route) gets the next
# stronger buffer as its driver instead, which moves all its
# loads by about the same time. Two rounds at most, each judged on the same extracted wires
# with the new driver's drive.
set stronger_clock_buffer [dict create \
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
proc clock_slew_drivers {report} {
  set drivers [dict create]
  foreach net [violator_nets $report -max_slew 1] {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return [dict values $drivers]
}
set clock_drivers_resized {}
foreach round {1 2} {
  set resized 0
  foreach inst [clock_slew_drivers $out_dir/${stage}_clock_slew_$round.txt] {
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger_clock_buffer $master]} {
      puts "eco: clock driver [$inst getName] ($master) over the slew limit has no stronger buffer"
      continue
    }
    replace_cell [$inst getName] [dict get $stronger_clock_buffer $master]
    lappend clock_drivers_resized "[$inst getName] $master [dict get $stronger_clock_buffer $master]"
    incr resized
  }
  if {$resized == 0} break
}
foreach line $clock_drivers_resized {
  puts "eco: clock driver $line"
}

# HOLD
# Extraction at sign-off is this stage's own, so the hold margin only covers the derates'
# rounding and the few ps that the reroute of the changed nets moves.
# The design-rule stage repairs only hold that its repeaters break, without a margin, since the
# ECO's margin has served once already.
set eco_hold_margin [expr {$stage eq "eco" ? 5 : 0}]
set repair_iterations 500
repair_hold_beside_inputs -hold_margin $eco_hold_margin -max_passes $repair_passes \
  -max_iterations $repair_iterations -verbose
set added [mend_hold $eco_hold_margin $hold_mend_buffer $hold_mend_rounds ${stage}_hold]

# PORT AND TILE-EDGE HOLD
# Our flat timing of both levels reads these paths worse than sign-off on the tile's views:
# it counts the port budgets from a register 7.75 ps earlier, since the tiles' registers
# count towards its mean, and a tile's views carry no derate on its clock-to-output (7.5 ps
# on the worst tile output). Paths from the inputs and from the tiles' outputs keep
# port_hold_margin, in both stages.
# Loads of an input whose setup is short first move up the input's hold chain as far as their
# hold allows with port_hold_margin and unshare_guard to spare, which gives the port margin's
# buffers setup room on the slot decoders' fields (ECO stage only).
# A load moved up a chain leaves the buffers behind it with fewer loads. Where every load of
# the chain's last net moved, those buffers drive nothing, their output nets hold one pin and
# get no guide from the global route, and the detailed router stops with DRT-0222 ("Pin ... is
# not visited by any guide"; release 1.3, on four chains). Buffers that drive no pin and no
# port are taken out, from the chain's end towards the input, and the nets that they were on
# are routed again.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed_names {}
  set touched_nets {}
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      # A buffer whose output has no net at all is left alone (the tree builder's dummy loads).
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] > 0} continue
      lappend dead $inst
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      lappend removed_names [$inst getName]
      set nets_of_inst {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets_of_inst $net
          lappend touched_nets [$net getName]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets_of_inst {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return [list $removed_names [lsort -unique $touched_nets]]
}
set dead_nets {}
if {$stage eq "eco"} {
  set unshared [unshare_input_chains [expr {$port_hold_margin + $unshare_guard}] $hold_mend_room \
    $out_dir/${stage}_unshared.txt]
  puts "eco: $unshared loads moved up their inputs' hold chains"
  lassign [remove_dead_buffers] dead_buffers dead_nets
  puts "eco: [llength $dead_buffers] buffers left without loads taken out: $dead_buffers"
}
set tile_outputs [get_pins -quiet -of_objects [get_cells -quiet u_tile_*] -filter "direction == output"]
if {[llength $tile_outputs] == 0} {
  error "eco: no tile output pin found for the tile-edge hold margin"
}
# The margin's buffers are sized to the setup room at their pin: BUFx2 in RVT where it has
# hold_mend_room, as every other hold buffer, and then, for the endpoints left, in LVT or SLVT.
# At a D pin the three cost about 36, 27 and 22 ps at SS and give 14, 12 and 10 ps at FF. LVT
# and SLVT each need their cost at SS and 8 ps.
set port_hold_sizes [list RVT $hold_mend_buffer $hold_mend_room \
  LVT BUFx2_ASAP7_75t_L 35 SLVT BUFx2_ASAP7_75t_SL 30]
set room_kept $hold_mend_room
set port_added 0
foreach {vt buffer room} $port_hold_sizes {
  set hold_mend_room $room
  incr port_added [mend_hold $port_hold_margin $buffer $hold_mend_rounds ${stage}_port_hold_$vt \
    [list -from [all_inputs -no_clocks]]]
  incr port_added [mend_hold $port_hold_margin $buffer $hold_mend_rounds ${stage}_edge_hold_$vt \
    [list -through $tile_outputs]]
}
set hold_mend_room $room_kept
incr added $port_added

# LEGALISATION
# Cells that kept their master stay where they are.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
# New cells keep one site free on each side. Legalised at their pins, hold buffers abut the
# registers that they serve, and the router can then find no access point on such a pin
# (DRT-1231).
set new_cells [lmap inst $changed {expr {[dict exists $cells [$inst getName]] ? [continue] : $inst}}]
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $cells $name] 2]
  }
}
check_placement -verbose
global_connect

# ROUTES
# The wires of every net on a new or changed cell are removed, and those nets alone are
# routed globally for new guides. The rest keep their wires and guides (design-rule stage;
# the ECO stage routes the whole block, see FIRST ROUTE below). Their wires fill the
# hub's foot, where the new guides overflowed on the trial route (GRT-0116), so congestion is
# allowed and the detailed router has the last word.
# So are the old and new nets of each pin that changed net in place, and the nets that a
# removed cell was on, where they remain.
proc add_net {name} {
  upvar nets nets block block
  if {$name eq ""} return
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets $name $net
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      add_net [$net getName]
    }
  }
}
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  set before [lindex [dict get $cells $name] 3]
  set after [cell_connections $inst]
  if {$before eq $after} continue
  incr rewired
  foreach {pin old} $before {pin_now new} $after {
    if {$old ne $new} {
      add_net $old
      add_net $new
    }
  }
}
set removed 0
dict for {name entry} $cells {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach {pin net_name} [lindex $entry 3] {
    add_net $net_name
  }
}
foreach name $dead_nets {
  add_net $name
}
puts "eco: $rewired cells rewired in place and $removed removed; their changed nets are routed again"
# The route stage may hand on a few markers (route_eco_markers). Each signal net that a
# marker names is routed again too.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set found [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach token [regexp -all -inline {net:\S+} $sources] {
      # The report writes some names with their brackets escaped, as the database may hold them.
      set name [string range $token 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "eco: a marker in $report names net $name, which the database does not hold"
      }
      if {![$net isSpecial]} {
        dict set found $name $net
      }
    }
  }
  close $handle
  return $found
}
set marker_nets [marker_nets $out_dir/$stage_markers($stage)]
set route_markers [router_violations $out_dir/$stage_markers($stage)]
if {$route_markers > 0 && [dict size $marker_nets] == 0} {
  error "eco: the route left $route_markers markers on no signal net that this stage could read"
}
set nets [dict merge $nets $marker_nets]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The global route gives every net new guides, so the guides of the nets that keep their
# wires are saved before it and put back after it: those wires were routed on them.
set kept_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides] > 0} {
    dict set kept_guides [$net getName] [list $net $guides]
  }
}
# Gcells over their capacity after a global route of every net, on the signal layers.
proc overflow_gcells {} {
  global bottom_signal_layer top_signal_layer
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set count 0
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  for {set level [[$tech findLayer $bottom_signal_layer] getRoutingLevel]} {$level <= $top_level} \
      {incr level} {
    set layer [$tech findRoutingLayer $level]
    for {set xi 0} {$xi < $columns} {incr xi} {
      for {set yi 0} {$yi < $rows} {incr yi} {
        if {[$grid getUsage $layer $xi $yi] > [$grid getCapacity $layer $xi $yi]} {
          incr count
        }
      }
    }
  }
  return $count
}
global_route -allow_congestion -congestion_report_file $out_dir/${stage}_congestion.rpt
set eco_overflow [overflow_gcells]
puts "eco: the global route of every net leaves $eco_overflow gcells over their capacity"
# FIRST ROUTE
# In the ECO stage every signal net's wires come off and the whole block is routed on the
# new guides of every net. The guides of the changed nets come from a global route of every
# net, which the kept wires do not follow. Release 1.3's ECO (1,121 new cells) routed its
# changed nets among the kept wires and held 950 markers from its fifth pass to its
# thirtieth; 920 of them lay between a changed net and a kept one. Its route of the whole
# block on the old guides and the new held 952 from its fifteenth pass to its nineteenth.
# The route stage, on the guides of one global route of every net, ended clean. The
# design-rule stage adds a repeater on each of a few nets: it routes its changed nets first
# and falls back to the whole block.
set full_first [expr {$stage eq "eco"}]
if {$full_first} {
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: wires of every signal net taken off; the whole block is routed on the new guides"
}
set restored 0
dict for {name entry} $kept_guides {
  lassign $entry net guides
  $net clearGuides
  foreach item $guides {
    lassign $item layer via_layer x0 y0 x1 y1 congested jumper to_term
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
    incr restored
  }
}
puts "eco: guides of [dict size $kept_guides] nets that keep their wires put back ($restored guides)"
puts "eco: [llength $limit_nets] nets over the slew and load limits, $repeaters repeaters, $added hold buffers mended,\
  [llength $changed] cells new or changed, [dict size $nets] nets rerouted"

wait_for_memory $route_memory_gb

# DETAILED ROUTE
# The router can stop with DRT-1231, a pin without an access point, as the sign-off tool's
# closing notes warn, also in an optimisation pass (a scan flop's SE or SI next to a hold
# buffer). The wires of the nets on the pins that it names are then taken off, and the route
# runs again; a pin named a second time ends the stage. A route that ends with at most
# route_eco_markers markers takes off the wires of the nets that they name and routes again,
# twice at most, since the router can hold one marker for twenty passes. Release 1.3's ECO
# route held 950 markers, on M2 to M4 over the whole block, from its fifth pass to its
# thirtieth. Where a route of the changed nets leaves more markers, or markers are still left
# after those two routes, every signal net's wires are taken off, every net is routed
# globally again, and the whole block is routed on those guides once. A first route of the
# changed nets stops after eco_first_passes passes, every other route after route_end_iter;
# the stage gives up after eight routes.
set eco_first_passes 12
set_thread_count $route_threads
proc eco_detailed_route {out_dir passes} {
  utl::teeStringBegin
  global stage
  set failed [catch {detailed_route -output_drc $out_dir/${stage}_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $passes \
    -verbose 1} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}
proc take_off_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set access_nets [dict create]
set route_attempts 0
set marker_attempts 0
set full_reroutes $full_first
set passes [expr {$full_first ? $route_end_iter : $eco_first_passes}]
while 1 {
  if {$route_attempts == 8} {
    error "eco: detailed route not ended after $route_attempts routes"
  }
  lassign [eco_detailed_route $out_dir $passes] failed message text
  incr route_attempts
  set passes $route_end_iter
  if {$failed} {
    if {$message ne "DRT-1231"} {
      error "eco: detailed route stopped with $message (attempt $route_attempts)"
    }
    # The router names the pin as "No access point for INST/PIN" or "Pin INST/PIN does not
    # have access point".
    set found 0
    set pin_paths [lmap {all path} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set path
    }]
    foreach {all inst_name pin_name} [regexp -all -inline {No access point for (\S+)/([^/\s(.]+)} $text] {
      lappend pin_paths $inst_name/$pin_name
    }
    foreach pin_path $pin_paths {
      set split [string last / $pin_path]
      set inst_name [string range $pin_path 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin_path [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      # A pin named again, its net's wires already off, would stop every later route too.
      if {[dict exists $access_nets [[$iterm getNet] getName]]} continue
      dict set access_nets [[$iterm getNet] getName] [$iterm getNet]
      take_off_wires [dict create [[$iterm getNet] getName] [$iterm getNet]]
      incr found
    }
    if {$found == 0} {
      error "eco: detailed route stopped with $message on no pin whose net's wires this stage\
        had not yet taken off"
    }
    puts "eco: $message, wires taken off [dict size $access_nets] nets so far: [dict keys $access_nets]"
    continue
  }
  set drc_count [router_violations $out_dir/${stage}_drc.rpt]
  if {$drc_count == 0} break
  if {$marker_attempts < 2 && $drc_count <= $route_eco_markers} {
    incr marker_attempts
    set left_nets [marker_nets $out_dir/${stage}_drc.rpt]
    if {[dict size $left_nets] == 0} {
      error "eco: $drc_count markers left on no signal net"
    }
    file copy -force $out_dir/${stage}_drc.rpt $out_dir/${stage}_drc_$marker_attempts.rpt
    take_off_wires $left_nets
    puts "eco: $drc_count markers left, wires taken off [dict size $left_nets] nets; routed again"
  } elseif {$full_reroutes == 0} {
    incr full_reroutes
    file copy -force $out_dir/${stage}_drc.rpt $out_dir/${stage}_drc_before_full.rpt
    set all_nets [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set all_nets [$net getName] $net
      }
    }
    take_off_wires $all_nets
    # New guides for every net, for the reason given at the first route.
    global_route -allow_congestion -congestion_report_file $out_dir/${stage}_congestion_full.rpt
    set eco_overflow [overflow_gcells]
    puts "eco: $drc_count markers left, wires of all [dict size $all_nets] signal nets taken off,\
      global route again with $eco_overflow gcells over their capacity; routed again"
  } else {
    break
  }
}
set drc_count [router_violations $out_dir/${stage}_drc.rpt]
report_markers $out_dir/${stage}_drc.rpt $out_dir/${stage}_markers.txt 10.0

# OUTPUTS
# The database is written ahead of extraction, which drops the router's patches: written after
# it, it holds thousands of M2 minimum-area markers at sign-off where the router left none.
set routed [design_is_routed]
if {$drc_count > 0 || !$routed} {
  write_db $out_dir/${stage}_failed.odb
} else {
  write_db $out_dir/$stage.odb
}

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/$stage.spef
}
# The port delays count again from the register nearest the mean on these wires.
read_modes $modes
report_scene_slacks $out_dir/${stage}_slacks.txt
report_clock_offsets $out_dir/${stage}_clock.txt $tile_latency $clock_window
report_path_classes $out_dir/${stage}_classes.txt 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_drv.txt

set handle [open $out_dir/${stage}_summary.txt w]
puts $handle "limit_nets_over [llength $limit_nets]"
puts $handle "repeaters $repeaters"
puts $handle "hold_buffers_mended $added"
puts $handle "port_hold_buffers $port_added"
puts $handle "clock_drivers_resized [llength $clock_drivers_resized]"
puts $handle "cells_changed [llength $changed]"
puts $handle "cells_rewired $rewired"
puts $handle "cells_removed $removed"
puts $handle "rerouted_nets [dict size $nets]"
puts $handle "route_markers $route_markers"
puts $handle "route_marker_nets [dict size $marker_nets]"
puts $handle "max_slew_violations [sta::max_slew_violation_count]"
puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $handle "router_violations $drc_count"
puts $handle "access_nets_rerouted [dict size $access_nets]"
puts $handle "route_attempts $route_attempts"
puts $handle "marker_reroutes $marker_attempts"
puts $handle "full_reroutes $full_reroutes"
puts $handle "full_route_first $full_first"
puts $handle "overflow_gcells $eco_overflow"
puts $handle "routed [expr {$routed ? "yes" : "no"}]"
close $handle

if {$drc_count > 0 || !$routed} {
  error "ECO route left $drc_count violations, see $out_dir/${stage}_drc.rpt"
}
