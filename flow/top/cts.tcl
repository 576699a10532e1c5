source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl

set out_dir $::env(OUT_DIR)
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set tile_libs [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]

# SCENES
# load_scenes reads the standard cells only, so each corner's scenes get the tile's view here.
foreach corner $corners {
  read_libraries $corner
  read_liberty [dict get $tile_libs $corner]
}
read_db $out_dir/place.odb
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

# TILE LATENCY
# Mean clock arrival at the tile's own registers, behind its clock pin, from the views
set tile_latency {}
foreach corner $corners {
  set report [file rootname [dict get $tile_libs $corner]]_clock.txt
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {latency_midpoint_ps\s+([0-9.]+)} $text -> latency]} {
    error "no latency_midpoint_ps in $report"
  }
  dict set tile_latency $corner $latency
}
puts "Tile latency: $tile_latency ps"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_x [$core xMax]
foreach row [$block getRows] {
  set x [[$row getBBox] xMin]
  if {$x > [$core xMin]} {
    set spine_x [expr {min($spine_x, $x)}]
  }
}

# Points spaced at most step apart along a path of straight legs, from its first corner to its
# last. The first point is left out unless asked for.
proc path_points {corners step {with_first 0}} {
  set length 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set points {}
  for {set index [expr {$with_first ? 0 : 1}]} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$distance <= $leg || $b eq [lindex $corners end]} {
        set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
        lappend points [list \
          [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set distance [expr {$distance - $leg}]
    }
  }
  return $points
}

# Puts a chain of buffers between a net and some of its loads, one at each point, and returns
# them from the net's side. Each buffer's output net is NAME_output.
proc insert_chain {net loads master_name names points} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  set source $net
  foreach name $names point $points {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [lindex $point 1]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set source $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  return $buffers
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TILE CLOCK PINS
# The tree builder takes a tile's clock pin for a plain register, so the pins are taken off the
# net here and get branches of their own once the tree is built.
set tile_pins {}
foreach name $tile_instances {
  set iterm [[$block findInst $name] findITerm clk_core]
  $iterm disconnect
  dict set tile_pins $name $iterm
}

# TRUNK AND ROOT
# The root stands at mid-height in the spine column, and a trunk of buffers brings the clock up
# from its pin on the south edge.
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_x [expr {($spine_x + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {$clock_repeater_spacing * $dbu}]

set trunk_points [path_points [list [list $port_x [$core yMin]] [list $port_x $root_y] \
  [list $root_x $root_y]] $step 1]
set trunk_names {}
for {set index 0} {$index < [llength $trunk_points] - 1} {incr index} {
  lappend trunk_names clock_trunk_$index
}
lappend trunk_names clock_root
insert_chain $clock_net [$clock_net getITerms] $clock_root_buffer $trunk_names $trunk_points
set root_net [$block findNet clock_root_output]
puts "Trunk: [llength $trunk_points] buffers, root at [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] um"

# REGISTER TREE
# Built from the root's net. Every gated net is listed, because a net left out gets no tree.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -clk_nets [join [concat clock_root_output $gated_nets]]

# The tree builder moves the root to the middle of the registers, which lies in the tile column.
set root [$block findInst clock_root]
$root setLocation [expr {$root_x - [[$root getMaster] getWidth] / 2}] $root_y

# TILE BRANCHES
# Each tile's clock pin gets its own chain of buffers from the root, down a corridor at the
# west edge of the spine rows and across to the pin.
set corridor_x [expr {$spine_x + round(1.0 * $dbu)}]
set tile_branches {}
set tile_stages {}
dict for {name iterm} $tile_pins {
  lassign [iterm_center $iterm] pin_x pin_y
  set points [path_points [list [list $root_x $root_y] [list $corridor_x $root_y] \
    [list $corridor_x $pin_y]] $step]
  set names {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    lappend names clock_${name}_$index
  }
  set buffers [insert_chain $root_net [list $iterm] $clock_root_buffer $names $points]
  dict set tile_branches $name [[lindex $buffers 0] findITerm A]
  dict set tile_stages $name [llength $buffers]
}

# BALANCE
# Every group of sinks must see the same mean arrival at each corner: each tile (its pin plus
# the tile's own latency), the registers below each clock gate, and the registers on the tree's
# own branches.

# Register clock pins and clock gates below a net, through buffers. Tiles are left out.
proc clock_fanout {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master getName] eq $::clock_gate_cell} {
        lappend gates $iterm
      } elseif {[string match BUF* [$master getName]]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock arrival at a pin in one scene, in ps, midway between early and late
proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# GROUPS
# Each group: kind, name, the pin on the root's net that a loop goes in front of, the pin that
# delay buffers go in front of, its sink pins, and its offset at each corner. A feed is the
# branch to the clock gates, which moves all of them at once, and gets no delay buffers.
set groups {}
dict for {name iterm} $tile_pins {
  lappend groups [list tile $name [dict get $tile_branches $name] $iterm [list [sta_pin $iterm]] \
    $tile_latency]
}
set zero [dict create {*}[concat {*}[lmap corner $corners {list $corner 0.0}]]]
set branch_inputs [dict values $tile_branches]
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || $iterm in $branch_inputs} continue
  set inst [$iterm getInst]
  lassign [clock_fanout [[$inst findITerm Y] getNet]] registers gates
  set name [$inst getName]
  if {[llength $gates] == 0} {
    lappend groups [list tree "tree $name" $iterm $iterm [lmap register $registers {sta_pin $register}] $zero]
    continue
  }
  set pins {}
  foreach gate $gates {
    lassign [clock_fanout [[[$gate getInst] findITerm GCLK] getNet]] gated
    set gated_pins [lmap register $gated {sta_pin $register}]
    lappend pins {*}$gated_pins
    lappend groups [list gate "gate [[$gate getInst] getName]" {} $gate $gated_pins $zero]
  }
  lappend groups [list feed "feed $name" $iterm {} $pins $zero]
}
puts "Balance: [llength $groups] groups"

# Propagated clocks in func, where every gate passes the clock. The SDCs are read again once the
# tree is final.
sta::set_cmd_scene [sta::find_scene func_[lindex $corners 0]]
set_propagated_clock [all_clocks]

proc group_arrivals {groups corners} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set result {}
  foreach group $groups {
    lassign $group kind name loop_pin pad_pin pins offsets
    set times {}
    foreach corner $corners {
      lappend times [expr {[mean_arrival $pins func_$corner] + [dict get $offsets $corner]}]
    }
    lappend result $times
  }
  return $result
}

proc report_groups {file groups arrivals corners} {
  set handle [open $file w]
  puts $handle [format "%-60s %s" group [join [lmap corner $corners {format "%10s" ${corner}_ps}]]]
  foreach group $groups times $arrivals {
    puts $handle [format "%-60s %s" [lindex $group 1] [join [lmap time $times {format "%10.1f" $time}]]]
  }
  close $handle
}

# The register groups are brought to the latest of them at each corner, and the tiles to the
# registers' mean. Two kinds of delay do it. A loop of wire and BUFx12f in front of a tile
# branch adds nearly as much at the fast corner as at the slow one, as the far tiles' long
# branches do, and delay buffers (BUFx2 in LVT) add nearly twice as much at the slow corner.
# The near tiles take loops, and the rest is made up by delay buffers, trimmed by swapping
# some of them to RVT.
set delay_step [dict create {*}$clock_delay_step]
set trim_step [dict create {*}$clock_trim_step]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set trim_master [[ord::get_db] findMaster $clock_trim_buffer]
set pads {}

detailed_placement
set arrivals [group_arrivals $groups $corners]
report_groups $out_dir/cts_balance_before.txt $groups $arrivals $corners
set target [lmap corner $corners {expr 0.0}]
foreach group $groups times $arrivals {
  if {[lindex $group 0] in {tree gate}} {
    set target [lmap goal $target time $times {expr {max($goal, $time)}}]
  }
}

# LOOPS
# A stage of a loop, a BUFx12f and its wire, is measured on the longest tile branch. A loop
# starts with a buffer at the root, so that the root's net carries no more wire, and has an
# even count of stages, so that it turns at a buffer and comes back to the root.
set longest {}
set longest_stages 0
dict for {name iterm} $tile_pins {
  if {[dict get $tile_stages $name] > $longest_stages} {
    set longest $name
    set longest_stages [dict get $tile_stages $name]
  }
}
set first [sta_pin [dict get $tile_branches $longest]]
set last [get_pins clock_${longest}_[expr {$longest_stages - 1}]/A]
set loop_step [lmap corner $corners {
  expr {([clock_arrival $last func_$corner] - [clock_arrival $first func_$corner]) / ($longest_stages - 1)}
}]
puts "Balance: loop stage [join $loop_step /] ps"

set loops 0
foreach group $groups times $arrivals {
  lassign $group kind name loop_pin
  if {$kind ne "tile"} continue
  set shortfalls [lmap goal $target time $times {expr {$goal - $time}}]
  set best_stages 0
  set best_error 1e9
  for {set count 0} {$count <= 12} {incr count 2} {
    for {set buffers 0} {$buffers <= 40} {incr buffers} {
      set error [tcl::mathfunc::max {*}[lmap short $shortfalls loop $loop_step corner $corners {
        expr {abs($short - $count * $loop - $buffers * [dict get $delay_step $corner])}
      }]]
      if {$error < $best_error - 0.5} {
        set best_stages $count
        set best_error $error
      }
    }
  }
  if {$best_stages == 0} continue
  set height [expr {$best_stages / 2 * $step}]
  set toward [expr {$root_y + $height < [$core yMax] ? 1 : -1}]
  set points [path_points [list [list $root_x $root_y] [list $root_x [expr {$root_y + $toward * $height}]] \
    [list $root_x $root_y]] $step 1]
  set names [lmap point $points {format "clock_loop_%d" [incr loops]}]
  insert_chain [$loop_pin getNet] [list $loop_pin] $clock_root_buffer $names $points
}
puts "Balance: $loops loop buffers"
detailed_placement
set arrivals [group_arrivals $groups $corners]

# DELAY BUFFERS
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set sums [lmap corner $corners {expr 0.0}]
  set weight 0
  foreach group $groups times $arrivals {
    if {[lindex $group 0] in {tree gate}} {
      set count [llength [lindex $group 4]]
      set sums [lmap sum $sums time $times {expr {$sum + $count * $time}}]
      incr weight $count
    }
  }
  set mean [lmap sum $sums {expr {$sum / $weight}}]

  set added 0
  set swapped 0
  set index -1
  foreach group $groups times $arrivals {
    incr index
    lassign $group kind name loop_pin iterm
    if {$iterm eq {}} continue
    set goal $target
    if {$kind eq "tile"} {
      set goal $mean
    }
    set shortfalls [lmap want $goal time $times {expr {$want - $time}}]
    set padding [expr {[dict exists $pads $index] ? [dict get $pads $index] : {}}]
    set trimmed [llength [lmap inst $padding {
      if {[[$inst getMaster] getName] ne $clock_trim_buffer} continue
      set inst
    }]]

    # Buffers to add and the count of them in RVT that leave the least error at the worse corner
    set best [list 0 $trimmed]
    set best_error [tcl::mathfunc::max {*}[lmap short $shortfalls {expr {abs($short)}}]]
    for {set count 0} {$count <= 40} {incr count} {
      for {set trim 0} {$trim <= [llength $padding] + $count} {incr trim} {
        set error [tcl::mathfunc::max {*}[lmap short $shortfalls corner $corners {
          expr {abs($short - $count * [dict get $delay_step $corner] \
            - ($trim - $trimmed) * [dict get $trim_step $corner])}
        }]]
        if {$error < $best_error - 0.5} {
          set best [list $count $trim]
          set best_error $error
        }
      }
    }
    lassign $best count trim
    if {$count > 0} {
      set driver [[$iterm getNet] getFirstOutput]
      set location [[$driver getInst] getLocation]
      set names {}
      set points {}
      for {set position 0} {$position < $count} {incr position} {
        lappend names clock_delay_${round}_${index}_$position
        lappend points $location
      }
      lappend padding {*}[insert_chain [$iterm getNet] [list $iterm] $clock_delay_buffer $names $points]
      incr added $count
    }
    foreach inst $padding {
      set master $delay_master
      if {$trim > 0} {
        set master $trim_master
      }
      if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr swapped
      }
      incr trim -1
    }
    dict set pads $index $padding
  }
  puts "Balance: round $round, $added delay buffers added, $swapped swapped"
  if {$added == 0 && $swapped == 0} break
  if {$added > 0} {
    detailed_placement
  }
  set arrivals [group_arrivals $groups $corners]
}
report_groups $out_dir/cts_balance.txt $groups $arrivals $corners

# PROPAGATED CLOCKS
# The port delays are set again, against the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_modes $modes
estimate_parasitics -placement

set handle [open $out_dir/cts_latency.txt w]
puts $handle [format "%-10s %s" item [join [lmap corner $corners {format "%10s" ${corner}_ps}]]]
set means [lmap corner $corners {mean_clock_arrival clk_core func_$corner}]
puts $handle [format "%-10s %s" registers [join [lmap mean $means {format "%10.1f" $mean}]]]
dict for {name iterm} $tile_pins {
  set pin [sta_pin $iterm]
  set times [lmap corner $corners {
    expr {[clock_arrival $pin func_$corner] + [dict get $tile_latency $corner]}
  }]
  puts $handle [format "%-10s %s   %s" $name [join [lmap time $times {format "%10.1f" $time}]] \
    [join [lmap time $times mean $means {format "%+6.1f" [expr {$time - $mean}]}]]]
}
close $handle
report_clock_skew -setup > $out_dir/cts_skew.txt
report_clock_skew -hold >> $out_dir/cts_skew.txt
report_scene_slacks $out_dir/cts_before_repair.txt

# TIMING REPAIR
# The clock gates' enables bind here, since a gate is clocked ahead of its registers by its
# own delay and its branch. Repair is bounded in passes, as in placement, and goes on at
# global route.
repair_timing -setup -repair_tns 100 -max_passes $repair_passes -verbose
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
foreach scene {func_ss shift_ss} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $out_dir/cts_setup_$scene.txt
}
foreach scene {func_ff shift_ff} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $out_dir/cts_hold_$scene.txt
}
report_clock_skew -setup >> $out_dir/cts_skew.txt
report_clock_skew -hold >> $out_dir/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_drv.txt
report_scene_slacks $out_dir/cts_after_repair.txt
report_design_area

write_db $out_dir/cts.odb
