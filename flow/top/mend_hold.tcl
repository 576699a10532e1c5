# HOLD MENDING AT THE TOP
# As the common mend_hold, but each buffer is put at its endpoint pin rather than at the
# endpoint's instance. For a tile pin the instance's origin is the tile's far corner, and
# buffers legalised from there leave long wires to the pins.

# An endpoint whose setup slack leaves no room (the ingress buffer's decoded fields, whose long
# setup path and short hold path meet at the same D pin) gets its buffer further up its hold
# path instead, at the input pin there whose worst setup path has the most room.

# Worst setup slack in ps of the paths through a pin, or of those ending at it
proc setup_room {pin {through 1}} {
  if {$through} {
    set path [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0]
  } else {
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  }
  return [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
}

# The names of the new cells and nets start with prefix, which must differ between stages.
# path_args narrow the paths (-from, -through), which are all paths without them.
proc mend_hold {margin buffer rounds {prefix mend_hold} {path_args {}}} {
  global hold_mend_room
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set room $hold_mend_room
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Paths go stale once the netlist changes, so every endpoint is read first.
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 \
        -endpoint_path_count 1 {*}$path_args] {
      set name [get_full_name [$path pin]]
      if {![dict exists $endpoints $name]} {
        dict set endpoints $name [list [sta::time_sta_ui [$path slack]] [[$path path] pins]]
      }
    }
    # One buffer a round on any path. An endpoint whose path already has this round's buffer
    # waits for the next, and a buffer up a path goes on no pin of a path buffered this round.
    # Without this, endpoints that share their inputs' pins stack up to four buffers on one
    # path.
    set chosen [dict create]
    set taken [dict create]
    dict for {name found} $endpoints {
      lassign $found hold pins
      set names [lmap pin $pins {get_full_name $pin}]
      if {[llength [lmap pin $names {expr {[dict exists $chosen $pin] ? $pin : [continue]}}]] > 0} {
        puts [format "mend_hold: %s hold %.1f ps, left to the next round" $name $hold]
        continue
      }
      set setup [setup_room [get_pins $name] 0]
      if {$setup >= $room} {
        puts [format "mend_hold: %s hold %.1f ps, setup %.1f ps, buffered" $name $hold $setup]
        dict set chosen $name 1
        foreach pin $names {
          dict set taken $pin 1
        }
        continue
      }
      set best {}
      set best_setup $room
      foreach pin [lrange $pins 0 end-1] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"
            || [dict exists $taken [get_full_name $pin]]} continue
        set through [setup_room $pin]
        if {$through >= $best_setup} {
          set best [get_full_name $pin]
          set best_setup $through
        }
      }
      if {$best eq {}} {
        puts [format "mend_hold: %s hold %.1f ps, setup %.1f ps leaves no room" $name $hold $setup]
      } else {
        puts [format "mend_hold: %s hold %.1f ps, setup %.1f ps, buffered at %s (%.1f ps)" \
          $name $hold $setup $best $best_setup]
        dict set chosen $best 1
        foreach pin $names {
          dict set taken $pin 1
        }
      }
    }
    set inserted 0
    foreach name [dict keys $chosen] {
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

# LOADS MOVED UP AN INPUT'S HOLD CHAIN
# The hold repair puts its buffers in one chain behind an input buffer, and every load of the
# input hangs at the chain's end, so a slot decoder's field, whose setup path starts at the same
# input as an entry register's data bit, carries all the buffers that the data bit needs. A load
# whose setup slack is under room is moved to the earliest net of its chain at which its hold
# slack, less the fast arrival that the skipped buffers add, stays at margin or more. Slacks and
# arrivals are read once, before any move, as the stage's extracted parasitics give them; the
# moved loads are listed in report with what was estimated for each.
proc pin_arrival {pin edge} {
  set rise [get_property $pin arrival_${edge}_rise]
  set fall [get_property $pin arrival_${edge}_fall]
  return [expr {$edge eq "min" ? min($rise, $fall) : max($rise, $fall)}]
}

proc unshare_input_chains {margin room report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  puts $handle [format "%-20s %-60s %5s %5s %9s %9s %9s" input load from to hold_ps est_hold setup_ps]
  set moves {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    # The chain: the input's net and each net behind a buffer that is its net's only load
    set chain [list $net]
    set drivers [list {}]
    while 1 {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$output eq "NULL" || $net eq "NULL"} break
      lappend chain $net
      lappend drivers "[$inst getName]/Y"
    }
    # The input buffer's net and one hold buffer's at least
    if {[llength $chain] < 3} continue
    set last [lindex $chain end]
    set end_arrival [pin_arrival [get_pins [lindex $drivers end]] min]
    foreach iterm [$last getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup >= $room} continue
      set hold [get_property $pin slack_min]
      for {set index 1} {$index < [llength $chain] - 1} {incr index} {
        set skipped [expr {$end_arrival - [pin_arrival [get_pins [lindex $drivers $index]] min]}]
        if {$hold - $skipped >= $margin} {
          lappend moves [list $iterm [lindex $chain $index]]
          puts $handle [format "%-20s %-60s %5d %5d %9.1f %9.1f %9.1f" [$bterm getName] $name \
            [expr {[llength $chain] - 1}] $index $hold [expr {$hold - $skipped}] $setup]
          break
        }
      }
    }
  }
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  puts $handle "[llength $moves] loads moved"
  close $handle
  return [llength $moves]
}
