source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clock.tcl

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

# CLOCK WIRES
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
$clock_net setSigType CLOCK
set root_net [$block findNet clock_root_output]
puts "Trunk: [llength $trunk_points] buffers, root at [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] um"

# HUB ROOT
# The hub's registers and clock gates get a root of their own at their centre, on a branch from
# the root down the spine. Under the spine's root they would share one tree with the stations,
# whose branches into the hub part by up to 70 ps. The tree builder takes a buffer on a net
# that it builds for a sink, so the hub's root hangs on the clock port's net until both trees
# are built.
set hub_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  if {![string match $clock_hub_instance.* [[$iterm getInst] getName]]} continue
  lappend hub_sinks $iterm
  lassign [iterm_center $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set hub_x [expr {round($sum_x / [llength $hub_sinks])}]
set hub_y [expr {round($sum_y / [llength $hub_sinks])}]
set hub_root [lindex [insert_chain $clock_net $hub_sinks $clock_root_buffer clock_hub_root \
  [list [list $hub_x $hub_y]]] 0]
set hub_net [$block findNet clock_hub_root_output]
puts "Hub: [llength $hub_sinks] sinks, root at [expr {double($hub_x) / $dbu}] [expr {double($hub_y) / $dbu}] um"

# REGISTER TREES
# Built from the two roots' nets. Every gated net is listed, because a net left out gets no
# tree. The tree builder's own rule is left off, since the flow gives the upper nets its own.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  -sink_clustering_enable -repair_clock_nets \
  -clk_nets [join [concat clock_root_output clock_hub_root_output $gated_nets]]

# The tree builder moves each root to the middle of its registers, which for the spine's root
# lies in the tile column.
foreach {name x y} [list clock_root $root_x $root_y clock_hub_root $hub_x $hub_y] {
  set inst [$block findInst $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
}

# The tree builder's clock-net repair buffers a leaf whose registers lie far apart, and the cut
# below only sees leaves without buffers. Those buffers are taken out, so that the leaf is cut.
set wire_buffers {}
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
    lappend wire_buffers [$inst getName]
  }
}
puts "Clock wire buffers removed: [llength $wire_buffers]"
if {[llength $wire_buffers] > 0} {
  remove_buffers {*}$wire_buffers
}

# LEAVES
# A leaf longer than the span is cut along its longer side into pieces no longer than the
# span. The piece nearest the leaf's buffer stays on it, and each other piece gets a copy of
# the buffer on the same input net. Every leaf buffer then stands at the centre of its
# registers, since the tree builder left some of them over 100 um away.
set span [expr {$clock_leaf_span * $dbu}]
set pieces_added 0
set leaves_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      # The tree builder's dummy loads drive nothing and stay where they are.
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        set leaf 0
      }
    } else {
      lappend sinks [concat [iterm_center $iterm] [list $iterm]]
    }
  }
  if {!$leaf || $driver eq {} || [llength $sinks] == 0} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$height > $width ? 1 : 0}]
  set pieces {}
  set piece {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if {[llength $piece] > 0 && [lindex $sink $axis] - [lindex $piece 0 $axis] > $span} {
      lappend pieces $piece
      set piece {}
    }
    lappend piece $sink
  }
  lappend pieces $piece
  set centres [lmap piece $pieces {
    list [expr {round([tcl::mathop::+ {*}[lmap sink $piece {lindex $sink 0}]] / double([llength $piece]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap sink $piece {lindex $sink 1}]] / double([llength $piece]))}]
  }]
  lassign [iterm_center $driver] buffer_x buffer_y
  set distances [lmap centre $centres {
    expr {abs([lindex $centre 0] - $buffer_x) + abs([lindex $centre 1] - $buffer_y)}
  }]
  set kept [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set input [[$buffer findITerm A] getNet]
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    if {$index == $kept} continue
    insert_chain $input [lmap sink [lindex $pieces $index] {lindex $sink 2}] \
      [[$buffer getMaster] getName] [list [$buffer getName]_piece_$index] [list [lindex $centres $index]]
    incr pieces_added
  }
  if {[lindex $distances $kept] > $span / 2} {
    lassign [lindex $centres $kept] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    incr leaves_moved
  }
}
puts "Leaves: $pieces_added pieces added, $leaves_moved buffers moved to their registers"

# HUB BRANCH
set hub_input [$hub_root findITerm A]
$hub_input disconnect
set hub_points [path_points [list [list $root_x $root_y] [list $root_x $hub_y] [list $hub_x $hub_y]] $step]
set hub_names {}
for {set index 0} {$index < [llength $hub_points] - 1} {incr index} {
  lappend hub_names clock_hub_$index
}
if {[llength $hub_names] > 0} {
  set hub_input [[lindex [insert_chain $root_net [list $hub_input] $clock_root_buffer $hub_names \
    [lrange $hub_points 0 end-1]] 0] findITerm A]
} else {
  $hub_input connect $root_net
}

# TILE BRANCHES
# Each tile's clock pin gets its own chain of buffers from the root, down a corridor at the
# west edge of the spine rows and across to the pin.
set corridor_x [expr {$spine_x + round(1.0 * $dbu)}]
set tile_branches {}
set tile_pads {}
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
  dict set tile_pads $name [[lindex $buffers end] findITerm A]
  dict set tile_stages $name [llength $buffers]
}

# CLOCK ROUTES
# The balance is judged on the clock nets' global routes, which take seconds without the
# signal nets. The router cannot route twice in a session (GRT-0226), and legalising the delay
# buffers during an incremental route crashed it (signal 11 in addDirtyNet), so the clock is
# routed once, before the balance.
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# The rule goes on every clock net. The global router takes nets with a rule first, and on the
# upper nets it keeps them to the clock layers. Leaves without it were routed last through
# the hub's foot, up to three times their length (23 fF for 8 registers in 35 by 20 um, with
# 97 ps of clock slew at SS in run build/ck_e).
proc apply_clock_rule {} {
  set rule [[ord::get_db_block] findNonDefaultRule $::clock_rule]
  set count 0
  foreach net [clock_nets] {
    $net setNonDefaultRule $rule
    incr count
  }
  return $count
}

# BALANCE
# Every group of sinks must see the same mean arrival at each corner: each tile (its pin plus
# the tile's own latency), the registers below each clock gate, and the registers on the trees'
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

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# INGRESS REGISTERS
# The registers that the ingress inputs reach, found on the timing graph
set ingress_registers [dict create]
foreach pin [get_fanout -from [get_ports {ing_tdata* ing_tuser* ing_tvalid}] -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set ingress_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
}

# GROUPS
# Each group: kind, name, the pin on the root's net that a loop goes in front of, the pin that
# delay buffers go in front of, its sink pins, and its offset at each corner. A feed is the
# branch to the clock gates, which moves all of them at once, and gets no delay buffers. The
# hub's groups get no loops, since its branch from the root is shared by all of them. A gate
# whose registers all take ingress inputs makes an ingress group.
set groups {}
dict for {name iterm} $tile_pins {
  lappend groups [list tile $name [dict get $tile_branches $name] [dict get $tile_pads $name] \
    [list [sta_pin $iterm]] $tile_latency]
}
set zero [dict create {*}[concat {*}[lmap corner $corners {list $corner 0.0}]]]
set branch_inputs [concat [dict values $tile_branches] $hub_input]
foreach net [list $root_net $hub_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || $iterm in $branch_inputs} continue
    set inst [$iterm getInst]
    lassign [clock_fanout [[$inst findITerm Y] getNet]] registers gates
    set name [$inst getName]
    set loop_pin [expr {$net eq $root_net ? $iterm : {}}]
    if {[llength $gates] == 0} {
      lappend groups [list tree "tree $name" $loop_pin $iterm \
        [lmap register $registers {sta_pin $register}] $zero]
      continue
    }
    set feed_pins {}
    foreach gate $gates {
      lassign [clock_fanout [[[$gate getInst] findITerm GCLK] getNet]] gated
      set gated_pins [lmap register $gated {sta_pin $register}]
      lappend feed_pins {*}$gated_pins
      set kind ingress
      foreach register $gated {
        # The tree builder's dummy loads (clkload) are no registers.
        set inst [$register getInst]
        if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
        if {![dict exists $ingress_registers [$inst getName]]} {
          set kind gate
          break
        }
      }
      lappend groups [list $kind "gate [[$gate getInst] getName]" {} $gate $gated_pins $zero]
    }
    lappend groups [list feed "feed $name" $loop_pin {} $feed_pins $zero]
  }
}
puts "Balance: [llength $groups] groups, [llength [lsearch -all -index 0 $groups ingress]] of them ingress"

# Propagated clocks in func, where every gate passes the clock. The SDCs are read again once the
# tree is final.
sta::set_cmd_scene [sta::find_scene func_[lindex $corners 0]]
set_propagated_clock [all_clocks]

proc group_arrivals {groups corners} {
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

# The register groups are brought to the latest of them at each corner, the tiles to the
# registers' mean, and the ingress groups to ingress_clock_offset before that mean. Two kinds
# of delay do it. A loop of wire and BUFx12f in front of a branch
# adds nearly as much at the fast corner as at the slow one, as the long branches do, and delay
# buffers (BUFx2 in LVT) add nearly twice as much at the slow corner. The branches from the root
# take loops, and the rest is made up by delay buffers, trimmed by swapping some of them to RVT.
set delay_step [dict create {*}$clock_delay_step]
set trim_step [dict create {*}$clock_trim_step]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set trim_master [[ord::get_db] findMaster $clock_trim_buffer]
set pads {}
set register_kinds {tree gate}
set mean_kinds {tree gate ingress}

# A stage of a loop, a BUFx12f and its wire, is measured on the longest tile branch.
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
proc stage_delay {first last stages corners} {
  lmap corner $corners {
    expr {([clock_arrival $last func_$corner] - [clock_arrival $first func_$corner]) / ($stages - 1)}
  }
}

# Each group's arrival is estimated from placement during the balance, corrected by what its
# clock route added before the balance. Loops and delay buffers are then the only change, and
# a loop stage is corrected as the branch stages are.
detailed_placement
puts "Clock rule on [apply_clock_rule] nets"
foreach net [clock_nets] {
  grt::add_net_to_route $net
}
global_route -congestion_report_file $out_dir/cts_congestion.rpt
estimate_parasitics -global_routing
set routed [group_arrivals $groups $corners]
set loop_step [stage_delay $first $last $longest_stages $corners]
report_groups $out_dir/cts_balance_before.txt $groups $routed $corners

estimate_parasitics -placement
set estimated [group_arrivals $groups $corners]
set loop_error [lmap routed_step $loop_step step [stage_delay $first $last $longest_stages $corners] {
  expr {$routed_step - $step}
}]
set corrections [lmap times $routed estimates $estimated {
  lmap time $times estimate $estimates {expr {$time - $estimate}}
}]
puts "Balance: loop stage [join $loop_step /] ps routed, [join $loop_error /] ps over the estimate"

# An ingress group can only be delayed too, so where it comes out late the target is raised
# until it stands ingress_clock_offset before it.
set target [lmap corner $corners {expr 0.0}]
foreach group $groups times $routed {
  if {[lindex $group 0] in $register_kinds} {
    set target [lmap goal $target time $times {expr {max($goal, $time)}}]
  } elseif {[lindex $group 0] eq "ingress"} {
    set target [lmap goal $target time $times corner $corners {
      expr {max($goal, $time - [dict get $ingress_clock_offset $corner])}
    }]
  }
}

proc corrected {arrivals corrections} {
  lmap times $arrivals adds $corrections {
    lmap time $times add $adds {expr {$time + $add}}
  }
}

# LOOPS
# A loop starts with a buffer at the root, so that the root's net carries no more wire, and
# has an even count of stages, so that it turns at a buffer and comes back to the root.
set loops 0
set index -1
foreach group $groups times $routed {
  incr index
  lassign $group kind name loop_pin
  if {$kind ni {tile tree} || $loop_pin eq {}} continue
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
  lset corrections $index [lmap add [lindex $corrections $index] error $loop_error {
    expr {$add + $best_stages * $error}
  }]
}
puts "Balance: $loops loop buffers"
detailed_placement
estimate_parasitics -placement
set arrivals [corrected [group_arrivals $groups $corners] $corrections]

# DELAY BUFFERS
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set sums [lmap corner $corners {expr 0.0}]
  set weight 0
  foreach group $groups times $arrivals {
    if {[lindex $group 0] in $mean_kinds} {
      set count [llength [lindex $group 4]]
      set sums [lmap sum $sums time $times {expr {$sum + $count * $time}}]
      incr weight $count
    }
  }
  # The clocks check measures against the mean over every register and tile, which the
  # ingress registers pull early, so the goals count from that mean as the check's own
  # procedure gives it on the placement estimate, moved by the hub groups' mean correction
  # from the clock route.
  set correction_sums [lmap corner $corners {expr 0.0}]
  foreach group $groups adds $corrections {
    if {[lindex $group 0] in $mean_kinds} {
      set count [llength [lindex $group 4]]
      set correction_sums [lmap sum $correction_sums add $adds {expr {$sum + $count * $add}}]
    }
  }
  set group_mean [lmap sum $sums {expr {$sum / $weight}}]
  set mean [lmap corner $corners sum $correction_sums {
    expr {[mean_clock_arrival clk_core func_$corner] + $sum / $weight}
  }]
  puts "Balance: round $round, mean [join $mean /] ps, hub groups' mean [join $group_mean /] ps"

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
    } elseif {$kind eq "ingress"} {
      set goal [lmap time $mean corner $corners {expr {$time + [dict get $ingress_clock_offset $corner]}}]
    }
    set padding [expr {[dict exists $pads $index] ? [dict get $pads $index] : {}}]
    set share [expr {[llength $padding] == 0 ? $clock_first_share : 1.0}]
    set shortfalls [lmap want $goal time $times {expr {($want - $time) * $share}}]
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
      set location [[$iterm getInst] getLocation]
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
  estimate_parasitics -placement
  set arrivals [corrected [group_arrivals $groups $corners] $corrections]
}
report_groups $out_dir/cts_balance.txt $groups $arrivals $corners
puts "Clock rule on [apply_clock_rule] nets"

# SCAN CHAINS
# Neighbours in a chain are brought onto one clock net where they can be, which takes most of
# the shift paths' hold misses away. Over a whole chain the flops of a gated net lie far
# apart, and the jumps between them cost 1 ns of setup, so only runs of scan_reorder_window
# flops in stitched order are regrouped.
set chains [scan_reorder_by_clock_net $scan_flop_cell $spine_chains scan_in scan_out \
  $first_spine_chain $scan_reorder_window]
set handle [open $out_dir/cts_chains.txt w]
puts $handle [format "%-6s %-6s %s" chain flops clock_changes]
set port $first_spine_chain
foreach names $chains {
  set changes 0
  set previous {}
  foreach name $names {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$previous ne {} && $net ne $previous} {
      incr changes
    }
    set previous $net
  }
  puts $handle [format "%-6d %-6d %d" $port [llength $names] $changes]
  incr port
}
close $handle

# CHAIN ENDS
# A spine scan output is reached through repair buffers over the foot, which can share the last
# flop's net with its functional loads. The reorder then moves the chain's last flop but leaves
# the port on the old one, which cuts flops out of the chain. The port's buffers are followed
# back to the first net with other loads, and the buffer that leaves it moves to the new last
# flop.
set port $first_spine_chain
set ends_moved 0
foreach names $chains {
  set last_net [output_net [$block findInst [lindex $names end]] QN]
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set branch {}
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set branch [[$driver getInst] findITerm A]
    set net [$branch getNet]
    set loads [llength [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    if {$loads > 1 || [llength [$net getBTerms]] > 0} break
  }
  if {$branch ne {} && [$branch getNet] ne $last_net} {
    $branch disconnect
    $branch connect $last_net
    incr ends_moved
  }
  incr port
}
puts "Scan chain ends moved: $ends_moved"

# PROPAGATED CLOCKS
# The port delays are set again, against the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_modes $modes
report_clock_offsets $out_dir/cts_latency.txt $tile_latency $clock_window
estimate_parasitics -placement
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
