# HOLD MENDING AT THE TOP
# As the common mend_hold, but each buffer is put at its endpoint pin rather than at the
# endpoint's instance. For a tile pin the instance's origin is the tile's far corner, and
# buffers legalised from there left long wires to the pins (setup -243 ps at global route
# in run top-back-end-2).

# The names of the new cells and nets start with prefix, which must differ between stages.
proc mend_hold {margin buffer rounds {prefix mend_hold}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Paths go stale once the netlist changes, so every endpoint is read first.
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      if {![dict exists $endpoints $name]} {
        dict set endpoints $name [sta::time_sta_ui [$path slack]]
      }
    }
    set chosen {}
    dict for {name hold} $endpoints {
      set setup_path [lindex [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] 0]
      set setup [expr {$setup_path eq "" ? 1e9 : [sta::time_sta_ui [$setup_path slack]]}]
      if {$setup < 60} {
        puts [format "mend_hold: %s hold %.1f ps, setup %.1f ps leaves no room" $name $hold $setup]
      } else {
        puts [format "mend_hold: %s hold %.1f ps, setup %.1f ps, buffered" $name $hold $setup]
        lappend chosen $name
      }
    }
    set inserted 0
    foreach name $chosen {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set cell [odb::dbInst_create $block $master ${prefix}_${round}_$inserted]
      set output [odb::dbNet_create $block ${prefix}_${round}_${inserted}_net]
      set driver_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      [$cell findITerm A] connect $driver_net
      [$cell findITerm Y] connect $output
      $cell setLocation $pin_x $pin_y
      $cell setPlacementStatus PLACED
      incr inserted
    }
    puts "mend_hold: round $round, $inserted buffers"
    incr added $inserted
    if {$inserted == 0} break
  }
  return $added
}
