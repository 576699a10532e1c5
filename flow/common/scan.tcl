proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "No port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Replaces every plain flop by its scan twin under the same name. The scan enable comes
# from the given port and the scan input stays open until the chains are stitched.
proc scan_replace_flops {flop_name scan_name enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_name]
  set enable_net [port_net $enable_port]
  set replaced 0

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_name} continue
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr replaced
  }
  return $replaced
}

# Stitches the scan flops into chains by location. The flops are split into bands of equal
# count from south to north, and each band is walked in strips of strip_height, west to
# east and back. Returns the chains as lists of instance names, scan input first.
proc scan_stitch_chains {scan_name chains in_bus out_bus strip_height} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_name} continue
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]

  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $flops $first $last]

    set south [lindex $band 0 2]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set strip [expr {int(($y - $south) / $strip_height)}]
      set key [expr {$strip % 2 ? -$x : $x}]
      lappend keyed [list $inst $strip $key]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

    # CONNECTIONS
    set previous [port_net "$in_bus\[$chain\]"]
    set names {}
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst QN]
      lappend names [$inst getName]
    }

    set out_term [$block findBTerm "$out_bus\[$chain\]"]
    if {[$out_term getNet] ne "NULL"} {
      $out_term disconnect
    }
    $out_term connect $previous
    lappend result $names
  }

  remove_unused_ties
  return $result
}

# Removes tie cells left without a load, such as the RTL's tie-low of the scan outputs.
proc remove_unused_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      } else {
        odb::dbNet_destroy $net
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

proc write_scan_report {chains report_file order_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report [format "%-6s %-7s %-40s %s" chain length first last]
  set chain 0
  foreach names $chains {
    puts $report [format "%-6d %-7d %-40s %s" $chain [llength $names] [lindex $names 0] [lindex $names end]]
    incr chain
  }
  puts $report ""
  puts $report "Each SDFHx1 drives QN from SI, so a shifted bit is inverted at every flop."
  close $report

  set order [open $order_file w]
  set chain 0
  foreach names $chains {
    set position 0
    foreach name $names {
      puts $order "$chain $position $name"
      incr position
    }
    incr chain
  }
  close $order
}

# Buffers a port's net in three levels by location: one buffer for the loads in each cell of
# a grid over the die, one for each row of those, and one root. Repair alone strings buffers
# in a line on a net of several thousand loads, and leaves a net under case analysis as it is.
proc buffer_port_by_location {port buffer_name columns rows} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set net [port_net $port]
  set die [$block getDieArea]
  set cell_width [expr {double([$die dx]) / $columns}]
  set cell_height [expr {double([$die dy]) / $rows}]

  # LEAVES
  array set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set column [expr {min($columns - 1, int(([$box xMin] + [$box xMax]) / 2.0 / $cell_width))}]
    set row [expr {min($rows - 1, int(([$box yMin] + [$box yMax]) / 2.0 / $cell_height))}]
    lappend groups($row,$column) $iterm
  }

  array set leaves {}
  foreach key [lsort [array names groups]] {
    lassign [split $key ,] row column
    set name "${port}_leaf_${row}_$column"
    set leaf [insert_buffer_for $net $groups($key) $master $name]
    lappend leaves($row) [$leaf findITerm A]
  }

  # ROWS AND ROOT
  set row_inputs {}
  foreach row [lsort -integer [array names leaves]] {
    set buffer [insert_buffer_for $net $leaves($row) $master "${port}_row_$row"]
    lappend row_inputs [$buffer findITerm A]
  }
  insert_buffer_for $net $row_inputs $master "${port}_root"
}

# Moves the given loads of a net to a new buffer at their centre, driven by the net.
proc insert_buffer_for {net loads master name} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $loads]

  # The net needs a name of its own, since Verilog readers refuse a wire and a cell of one name.
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Puts a buffer between an output port and the logic that drives it, next to the pin.
proc buffer_output_port {port master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set term [$block findBTerm $port]
  set net [$term getNet]
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]

  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  $term disconnect
  $term connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer at an input port, between the pin and every load the port drove, so that no
# port meets logic directly. Placed beside the pin, as buffer_output_port does.
proc buffer_input_port {port master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set term [$block findBTerm $port]
  set net [$term getNet]
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]

  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The scan flop whose SI the net reaches, directly or through buffers.
proc scan_next_flop {net scan_name} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $scan_name && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[$master getType] eq "CORE" && [string match BUF* [$master getName]]} {
      set found [scan_next_flop [[$inst findITerm Y] getNet] $scan_name]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Restitches each chain once the clock tree is built, so that neighbours in a chain share a
# clock net. The flops keep their chain. They are grouped by the net on their clock pin, the
# groups follow the mean stitched position of their flops, and each group keeps its order.
# A window other than 0 groups only within runs of that many flops in stitched order, for
# clock nets whose flops lie far apart. Buffers left driving nothing are removed. Returns
# the chains as lists of instance names.
proc scan_reorder_by_clock_net {scan_name chains in_bus out_bus {first 0} {window 0}} {
  set block [ord::get_db_block]
  set result {}
  set moved 0
  set freed {}
  for {set chain $first} {$chain < $first + $chains} {incr chain} {
    # STITCHED ORDER
    set head [port_net "$in_bus\[$chain\]"]
    set flops {}
    set inst [scan_next_flop $head $scan_name]
    while {$inst ne ""} {
      lappend flops $inst
      set inst [scan_next_flop [[$inst findITerm QN] getNet] $scan_name]
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set tail_net [[[lindex $flops end] findITerm QN] getNet]

    # GROUPS
    set size [expr {$window > 0 ? $window : [llength $flops]}]
    set ordered {}
    for {set start 0} {$start < [llength $flops]} {incr start $size} {
      set position $start
      array unset group_sum
      array unset group_members
      foreach flop [lrange $flops $start [expr {$start + $size - 1}]] {
        set clock [[[$flop findITerm CLK] getNet] getName]
        set group_sum($clock) [expr {[info exists group_sum($clock)] ? $group_sum($clock) + $position : $position}]
        lappend group_members($clock) $flop
        incr position
      }
      set keyed {}
      foreach clock [array names group_members] {
        lappend keyed [list $clock [expr {double($group_sum($clock)) / [llength $group_members($clock)]}]]
      }
      foreach entry [lsort -real -index 1 $keyed] {
        set ordered [concat $ordered $group_members([lindex $entry 0])]
      }
    }

    # CONNECTIONS
    # The tail's loads (the scan output buffer or port) move to the new last flop.
    set tail_loads {}
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isInputSignal] && [scan_is_chain_load $iterm $scan_name]} {
        lappend tail_loads $iterm
      }
    }
    set tail_terms [$tail_net getBTerms]
    set previous $head_net
    set names {}
    foreach flop $ordered {
      set si [$flop findITerm SI]
      if {[$si getNet] ne $previous} {
        lappend freed [[$si getNet] getName]
        $si disconnect
        $si connect $previous
        incr moved
      }
      set previous [output_net $flop QN]
      lappend names [$flop getName]
    }
    if {$previous ne $tail_net} {
      foreach iterm $tail_loads {
        $iterm disconnect
        $iterm connect $previous
      }
      foreach term $tail_terms {
        $term disconnect
        $term connect $previous
      }
    }
    lappend result $names
  }
  scan_remove_idle_buffers $freed
  puts "scan_reorder_by_clock_net: $moved scan inputs moved in $chains chains"
  return $result
}

# A load on a chain's last net that belongs to the chain's end: a buffer that reaches no
# functional input, only the scan output port.
proc scan_is_chain_load {iterm scan_name} {
  set master [[$iterm getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    return 0
  }
  set net [[[$iterm getInst] findITerm Y] getNet]
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Removes the buffers that drove the given nets, where a net has no load left, and then
# their own drivers alike.
proc scan_remove_idle_buffers {names} {
  set block [ord::get_db_block]
  set names [lsort -unique $names]
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend names $input
  }
}
