# Midway between the early and late arrival of the rising edge, as the port budgets count.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread_row {label side times} {
  if {![llength $times]} {
    return [format "%-10s %-6s %9d %9s %9s %9s %9s" $label $side 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $label $side [llength $times] $mean $low \
    $high [expr {$high - $low}]]
}

# A tile's pin has no clocks of its own, so the leaf pins on its net are asked.
proc carries_clock {pin} {
  set found 0
  set others [$pin connected_pin_iterator]
  while {!$found && [$others has_next]} {
    set other [$others next]
    if {[$other is_leaf] && [get_property $other clocks] ne ""} {
      set found 1
    }
  }
  $others finish
  return $found
}

proc mean_of {times} {
  expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}
}

# REGISTERS
# Clock gates sit inside the tree and are left out, as the port budgets leave them out.
# So are registers that see no rising edge, which flat_timing.tcl counts.
set arrival [dict create]
set pin_of [dict create]
set clock_pin [dict create]
set by_level [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst ref_name] eq $clock_gate_cell || ![sees_rising_edge $pin]} {
    continue
  }
  set time [clock_arrival $pin]
  dict set arrival [get_full_name $pin] $time
  dict set pin_of [get_full_name $pin] $pin
  dict set clock_pin [get_full_name $inst] [get_full_name $pin]
  dict lappend by_level [level_of [get_full_name $pin]] $time
}

# BOUNDARY REGISTERS
# Each data pin of a tile is traced to the registers on either side. Tracing stops at
# constants, so scan_en (held by case analysis in both modes) brings in none.
set ports [dict create]
set pairs [dict create]
foreach tile $tiles {
  set name [get_full_name $tile]
  dict set ports $name top {}
  dict set ports $name tile {}
  foreach pin [get_pins -of_objects $tile] {
    if {[carries_clock $pin]} {
      continue
    }
    set fanin [get_fanin -to $pin -flat -startpoints_only]
    set fanout [get_fanout -from $pin -flat -endpoints_only]
    set launch {}
    foreach start $fanin {
      if {[$start is_top_level_port]} {
        continue
      }
      set key [get_full_name [$start instance]]
      if {[dict exists $clock_pin $key]} {
        lappend launch [dict get $clock_pin $key]
      }
    }
    set capture {}
    foreach end $fanout {
      if {[$end is_top_level_port]} {
        continue
      }
      set key [get_full_name [$end instance]]
      if {[dict exists $clock_pin $key]} {
        lappend capture [dict get $clock_pin $key]
      }
    }
    foreach register [concat $launch $capture] {
      set side [expr {[string first $name/ $register] == 0 ? "tile" : "top"}]
      dict set ports $name $side $register 1
    }
    foreach from [lsort -unique $launch] {
      foreach to [lsort -unique $capture] {
        dict set pairs $name "$from $to" [expr {[dict get $arrival $to] - [dict get $arrival $from]}]
      }
    }
  }
}

# TABLES
set table [open $out_dir/clocks_$corner.txt w]
puts $table "Clock arrival at the tile boundary registers, func, [string toupper $corner] (ps)"
puts $table ""
puts $table [format "%-10s %-6s %9s %9s %9s %9s %9s" instance side registers mean min max spread]
foreach tile $tile_instances {
  foreach side {top tile} {
    set times {}
    foreach register [dict keys [dict get $ports $tile $side]] {
      lappend times [dict get $arrival $register]
    }
    puts $table [spread_row $tile $side $times]
  }
}
puts $table ""

# The mean skew is the tile side's mean less the top side's. A pair's skew is its capture
# register's arrival less its launch register's, so a positive figure helps setup and
# costs hold.
puts $table [format "%-10s %9s %9s %9s %9s" instance mean_skew pairs pair_min pair_max]
foreach tile $tile_instances {
  set top_times {}
  foreach register [dict keys [dict get $ports $tile top]] {
    lappend top_times [dict get $arrival $register]
  }
  set tile_times {}
  foreach register [dict keys [dict get $ports $tile tile]] {
    lappend tile_times [dict get $arrival $register]
  }
  set skews [expr {[dict exists $pairs $tile] ? [dict values [dict get $pairs $tile]] : {}}]
  if {[llength $skews]} {
    puts $table [format "%-10s %9.1f %9d %9.1f %9.1f" $tile \
      [expr {[mean_of $tile_times] - [mean_of $top_times]}] [llength $skews] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  } else {
    puts $table [format "%-10s %9.1f %9d %9s %9s" $tile \
      [expr {[mean_of $tile_times] - [mean_of $top_times]}] 0 - -]
  }
}
puts $table ""

puts $table "Insertion delay of every register (ps)"
puts $table ""
puts $table [format "%-10s %-6s %9s %9s %9s %9s %9s" level "" registers mean min max spread]
puts $table [spread_row top "" [dict get $by_level top]]
foreach tile $tile_instances {
  puts $table [spread_row $tile "" [dict get $by_level $tile]]
}
puts $table [spread_row all "" [dict values $arrival]]
# The budget helper records the register that it picked as the reference.
if {[info exists ::clock_arrival::chosen]} {
  puts $table ""
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts $table [format "Port budgets count from %s at %.1f ps." [get_full_name $pin] [clock_arrival $pin]]
  }
}
close $table

# LISTING
set listing [open $out_dir/clocks_${corner}_registers.txt w]
puts $listing [format "%-10s %-5s %9s %9s %9s  %s" instance side early late midway register]
foreach tile $tile_instances {
  foreach side {top tile} {
    foreach register [lsort [dict keys [dict get $ports $tile $side]]] {
      set pin [dict get $pin_of $register]
      puts $listing [format "%-10s %-5s %9.1f %9.1f %9.1f  %s" $tile $side \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        [dict get $arrival $register] $register]
    }
  }
}
close $listing
