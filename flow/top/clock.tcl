# CLOCK WIRES
# The clock nets above the leaves keep to the clock layers at a multiple of the spacing, and of
# the width on the layers not listed in clock_rule_single_width. They are estimated on those
# layers' resistance and capacitance with each layer's resistance divided by its width's
# multiple, as the global router's parasitics count them.
proc set_clock_wires {} {
  global clock_layers clock_rule clock_rule_scale clock_rule_single_width
  set tech [ord::get_db_tech]
  lassign [split $clock_layers -] lowest highest
  set low_level [[$tech findLayer $lowest] getRoutingLevel]
  set high_level [[$tech findLayer $highest] getRoutingLevel]
  set widths {}
  set sums [dict create HORIZONTAL {0.0 0.0 0} VERTICAL {0.0 0.0 0}]
  for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {$level < $low_level || $level > $high_level} {
      lappend widths [$layer getName] *1
      continue
    }
    set scale [expr {[$layer getName] in $clock_rule_single_width ? 1 : $clock_rule_scale}]
    lappend widths [$layer getName] *$scale
    lassign [est::dblayer_wire_rc $layer] resistance capacitance
    set resistance [expr {$resistance / $scale}]
    lassign [dict get $sums [$layer getDirection]] total_resistance total_capacitance count
    dict set sums [$layer getDirection] [list [expr {$total_resistance + $resistance}] \
      [expr {$total_capacitance + $capacitance}] [incr count]]
  }
  if {[[ord::get_db_block] findNonDefaultRule $clock_rule] eq "NULL"} {
    create_ndr -name $clock_rule -width $widths -spacing [list $lowest:$highest *$clock_rule_scale]
  }
  set wire_rc {}
  dict for {direction sum} $sums {
    lassign $sum resistance capacitance count
    set side [expr {$direction eq "HORIZONTAL" ? "h" : "v"}]
    set resistance [sta::resistance_sta_ui [expr {$resistance / $count}]]
    set capacitance [sta::capacitance_sta_ui [expr {$capacitance / $count}]]
    lappend wire_rc -${side}_resistance [expr {$resistance * [sta::distance_ui_sta 1.0]}] \
      -${side}_capacitance [expr {$capacitance * [sta::distance_ui_sta 1.0]}]
  }
  set_wire_rc -clock {*}$wire_rc
  puts "Clock wires: $clock_layers, $wire_rc"
}

# TILE LATENCY
# Mean clock arrival at the tile's own registers behind its clock pin, midway between early and
# late as the port budgets count, from the clock report beside each corner's view
proc tile_clock_latency {tile_libs} {
  set latency {}
  dict for {corner lib} $tile_libs {
    set report [file rootname $lib]_clock.txt
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {latency_midpoint_ps\s+([0-9.]+)} $text -> value]} {
      error "no latency_midpoint_ps in $report"
    }
    dict set latency $corner $value
  }
  return $latency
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

# Clock pins of the registers and tiles on the paths of the block's ports and of the tiles'
# data pins, as the clocks check counts them. The reset and the scan enable reach every
# register and carry no port budget, so they are left out, and so are the clock gates.
proc port_clock_pins {} {
  global clock_gate_cell tile_module
  set unbudgeted {rst_core_n scan_en}
  set clock_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] ne $clock_gate_cell} {
      dict set clock_pins [get_full_name $inst] $pin
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $unbudgeted} {
      lappend inputs $port
    }
  }
  set points [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach tile [get_cells -filter "ref_name == $tile_module"] {
    foreach pin [get_pins -of_objects $tile] {
      if {[get_name $pin] eq "clk_core" || [get_name $pin] in $unbudgeted} continue
      if {[get_property $pin direction] eq "input"} {
        lappend points {*}[get_fanin -to $pin -flat -startpoints_only]
      } else {
        lappend points {*}[get_fanout -from $pin -flat -endpoints_only]
      }
    }
  }
  set found [dict create]
  foreach pin $points {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  return [dict values $found]
}

# OFFSETS FROM THE MEAN
# A tile's arrival is its pin's plus the tile's own latency. The report gives each tile's
# offset from the registers' mean at each corner, the port registers' range, the pins outside
# the window and the worst clock pin slews.
proc report_clock_offsets {file tile_latency window} {
  global corners tile_module
  set means [lmap corner $corners {mean_clock_arrival clk_core func_$corner}]
  set tiles {}
  set registers {}
  foreach pin [port_clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $tile_module} {
      lappend tiles $pin
    } else {
      lappend registers $pin
    }
  }

  set handle [open $file w]
  puts $handle [format "%-24s %s" item [join [lmap corner $corners {format "%10s" ${corner}_ps}]]]
  puts $handle [format "%-24s %s" "registers' mean" [join [lmap mean $means {format "%10.1f" $mean}]]]
  set outside {}
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $tiles] {
    set offsets [lmap corner $corners mean $means {
      expr {[clock_arrival $pin func_$corner] + [dict get $tile_latency $corner] - $mean}
    }]
    puts $handle [format "%-24s %s" [get_full_name [$pin instance]] \
      [join [lmap offset $offsets {format "%+10.1f" $offset}]]]
    if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] > $window} {
      lappend outside [list [get_full_name $pin] $offsets]
    }
  }

  set low [lmap corner $corners {expr 1e9}]
  set high [lmap corner $corners {expr -1e9}]
  foreach pin $registers {
    set offsets [lmap corner $corners mean $means {expr {[clock_arrival $pin func_$corner] - $mean}}]
    set low [lmap value $low offset $offsets {expr {min($value, $offset)}}]
    set high [lmap value $high offset $offsets {expr {max($value, $offset)}}]
    if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] > $window} {
      lappend outside [list [get_full_name $pin] $offsets]
    }
  }
  puts $handle [format "%-24s %s" "port registers, least" [join [lmap value $low {format "%+10.1f" $value}]]]
  puts $handle [format "%-24s %s" "port registers, most" [join [lmap value $high {format "%+10.1f" $value}]]]
  puts $handle [format "%-24s %10d" "port registers" [llength $registers]]

  # Ingress registers, clocked early on purpose
  set ingress [dict create]
  foreach pin [get_fanout -from [get_ports {ing_tdata* ing_tuser* ing_tvalid}] -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set ingress [get_full_name [$pin instance]] 1
    }
  }
  set low [lmap corner $corners {expr 1e9}]
  set high [lmap corner $corners {expr -1e9}]
  foreach pin $registers {
    if {![dict exists $ingress [get_full_name [$pin instance]]]} continue
    set offsets [lmap corner $corners mean $means {expr {[clock_arrival $pin func_$corner] - $mean}}]
    set low [lmap value $low offset $offsets {expr {min($value, $offset)}}]
    set high [lmap value $high offset $offsets {expr {max($value, $offset)}}]
  }
  puts $handle [format "%-24s %s" "ingress registers, least" [join [lmap value $low {format "%+10.1f" $value}]]]
  puts $handle [format "%-24s %s" "ingress registers, most" [join [lmap value $high {format "%+10.1f" $value}]]]
  puts $handle [format "%-24s %10d" "outside +/-$window ps" [llength $outside]]

  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  puts $handle [format "%-24s %10.1f" "clock pin slew, worst" [lindex $slews 0 0]]
  puts $handle ""
  foreach item [lrange $outside 0 49] {
    lassign $item name offsets
    puts $handle [format "%-60s %s" $name [join [lmap offset $offsets {format "%+8.1f" $offset}]]]
  }
  foreach item [lrange $slews 0 19] {
    puts $handle [format "slew %8.1f %s" {*}$item]
  }
  close $handle
}

# HOLD REPAIR BESIDE THE INPUTS
# repair_timing -hold walks a failing path from its start and puts its buffer behind the first
# driver that it may change, with every load under the margin. On a path from an input that
# driver is the port, whose net has one load, the input buffer, so the buffer delays every
# endpoint of the input, the slot decoders' setup paths among them. In the ECO, where few paths
# still miss, the input nets are kept from the repair, so that its buffers go behind the input
# buffer and drive only the loads that miss. The tree and global-route stages keep the plain
# repair, since with the input nets kept there the mending at the endpoints doubles and the
# global route ends worse in both setup and hold at the ingress.
proc input_port_nets {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  if {[llength $names] == 0} {
    error "input_port_nets: the block has no signal input"
  }
  return [get_nets $names]
}

proc repair_hold_beside_inputs {args} {
  set nets [input_port_nets]
  set_dont_touch $nets
  set status [catch {repair_timing -hold {*}$args} message options]
  unset_dont_touch $nets
  return -options $options $message
}
