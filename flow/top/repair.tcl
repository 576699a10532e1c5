# SLEW AND LOAD
# Nets with a pin over a limit of the given checks, clock nets or signal nets, from the
# violators' report, which is kept
proc violator_nets {report checks clock} {
  report_check_types {*}$checks -violators -no_line_splits > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach line [split $text \n] {
    lassign $line name limit value slack
    if {![string is double -strict $limit] || ![string is double -strict $slack]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && ([[sta::sta_to_db_net $net] getSigType] eq "CLOCK") == $clock} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Signal nets with a pin over its slew or load limit
proc limit_nets {report} {
  return [violator_nets $report {-max_slew -max_capacitance} 0]
}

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

proc wait_for_memory {needed} {
  while {[available_gb] < $needed} {
    puts "Route: [available_gb] GB available, waiting for $needed GB"
    after 60000
  }
}

# Markers in the router's report
proc router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# SLACK BY PATH CLASS
# Endpoints under a limit, each classed by the ports or tile pins at either end of its worst
# path: scan, elevator, stream and result, ingress, egress, or internal.
proc path_class {start end} {
  set names [list $start $end]
  if {[lsearch -regexp $names {(^|/)scan_(in|out)\[}] >= 0 || [string match */SI $end]} {
    return scan
  }
  if {[lsearch -regexp $names {(^|/)elv_}] >= 0} {
    return elevator
  }
  if {[lsearch -regexp $names {/(str|res)_}] >= 0} {
    return stream_result
  }
  if {[lsearch -regexp $names {^ing_}] >= 0} {
    return ingress
  }
  if {[lsearch -regexp $names {^egr_}] >= 0} {
    return egress
  }
  return internal
}

proc report_path_classes {file limit} {
  set classes {scan elevator stream_result ingress egress internal}
  set handle [open $file w]
  puts $handle [format "%-10s %-6s %-14s %10s %10s %10s" scene check class worst_ps tns_ps endpoints]
  foreach {scene check} {func_ss max shift_ss max func_ff min shift_ff min} {
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit] {
      set start [get_full_name [[[$path_end path] start_path] pin]]
      set class [path_class $start [get_full_name [$path_end pin]]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
      dict set total $class [expr {[dict exists $total $class] ? [dict get $total $class] + min(0.0, $slack) : min(0.0, $slack)}]
      dict incr count $class
    }
    foreach class $classes {
      if {![dict exists $count $class]} continue
      puts $handle [format "%-10s %-6s %-14s %10.1f %10.1f %10d" $scene \
        [expr {$check eq "max" ? "setup" : "hold"}] $class [dict get $worst $class] \
        [dict get $total $class] [dict get $count $class]]
    }
  }
  puts $handle "endpoints with slack under $limit ps"
  close $handle
}

# ROUTER MARKERS
# Markers of the router's report by region (the foot under the tile column's lowest row, the
# spine column, the rest) and type, by layer, and per square of the foot
proc report_markers {report file square} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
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
  set foot_top [expr {double($foot_top) / $dbu}]
  set spine_x [expr {double($spine_x) / $dbu}]

  set by_region [dict create]
  set by_layer [dict create]
  set squares [dict create]
  set type {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {![regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} continue
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$y < $foot_top} {
      set region foot
      dict incr squares "[expr {int($x / $square)}] [expr {int($y / $square)}]"
    } elseif {$x >= $spine_x} {
      set region spine
    } else {
      set region column
    }
    dict incr by_region "$region {$type}"
    dict incr by_layer $layer
  }
  close $handle

  set handle [open $file w]
  set total 0
  foreach region {foot spine column} {
    set sum 0
    dict for {key count} $by_region {
      if {[lindex $key 0] eq $region} {
        incr sum $count
      }
    }
    puts $handle [format "%-8s %8d" $region $sum]
    foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $by_region {
      if {[lindex $key 0] ne $region} continue
      list [lindex $key 1] $count
    }]] {
      puts $handle [format "  %-28s %8d" {*}$entry]
    }
    incr total $sum
  }
  puts $handle [format "%-8s %8d" total $total]
  puts $handle ""
  foreach entry [lsort -integer -decreasing -index 1 [lmap {layer count} $by_layer {list $layer $count}]] {
    puts $handle [format "%-8s %8d" {*}$entry]
  }
  puts $handle ""
  puts $handle "foot, markers per $square um square, north row first, x from 0"
  set columns [expr {int(ceil([expr {double([$core xMax]) / $dbu}] / $square))}]
  for {set row [expr {int(ceil($foot_top / $square)) - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5.0f " [expr {$row * $square}]]
    for {set column 0} {$column < $columns} {incr column} {
      set key "$column $row"
      append line [format " %5d" [expr {[dict exists $squares $key] ? [dict get $squares $key] : 0}]]
    }
    puts $handle $line
  }
  close $handle
  return $total
}

# REPEATERS
# Each signal net with a pin over the slew or load limit in the report gets one repeater,
# judged on extracted wires. Where the driver's own pin is over the limit, or the farthest load
# over it lies within near_um of the driver, the driver is too weak for its load: the repeater
# stands beside the driver and takes every load. Otherwise the wire is too long: the repeater
# stands halfway to the farthest load over the limit and takes the loads that lie at least that
# far from the driver, so that each of the two wires is about half as long. Locations are the
# pins' own, in Manhattan distance. Nets driven from a port are listed and left.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc insert_repeaters {report cell near_um log} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set over [dict create]
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    lassign $line name limit value slack
    if {![string is double -strict $limit] || ![string is double -strict $slack]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "repeaters: the report names $name, which is no pin"
    }
    dict set over [get_full_name $pin] 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      dict set nets [get_full_name $net] $net
    }
  }
  close $handle
  set out [open $log w]
  set index 0
  dict for {net_name net} $nets {
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
      if {[$pin is_driver]} {
        set driver $pin
      } elseif {[$pin is_load]} {
        lappend loads $pin
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts $out "$net_name left: no driving cell or no load"
      continue
    }
    lassign [pin_location $driver] dx dy
    set far 0
    set far_xy [list $dx $dy]
    foreach pin $loads {
      if {![dict exists $over [get_full_name $pin]]} continue
      lassign [pin_location $pin] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance >= $far} {
        set far $distance
        set far_xy [list $x $y]
      }
    }
    if {[dict exists $over [get_full_name $driver]] || $far <= $near_um * $dbu} {
      set kind beside
      set at [list $dx $dy]
      set taken $loads
    } else {
      set kind halfway
      set at [list [expr {($dx + [lindex $far_xy 0]) / 2}] [expr {($dy + [lindex $far_xy 1]) / 2}]]
      set taken {}
      foreach pin $loads {
        lassign [pin_location $pin] x y
        if {2 * (abs($x - $dx) + abs($y - $dy)) >= $far} {
          lappend taken $pin
        }
      }
    }
    incr index
    set location [list [expr {double([lindex $at 0]) / $dbu}] [expr {double([lindex $at 1]) / $dbu}]]
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $taken -location $location \
      -buffer_name drv_repeater_$index -net_name drv_repeater_net_$index
    puts $out [format "%s %s drv_repeater_%d at %.2f %.2f, %d of %d loads, farthest over the limit %.1f um" \
      $net_name $kind $index {*}$location [llength $taken] [llength $loads] [expr {double($far) / $dbu}]]
  }
  close $out
  return $index
}
