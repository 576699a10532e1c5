set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl

set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

proc read_libraries {corner} {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}

proc read_cell_lefs {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# Reads a stage's database with one corner, the constraints and the wire parasitics.
proc load_stage {database corner sdc} {
  global platform_dir dont_use_cells
  read_libraries $corner
  read_db $database
  read_sdc $sdc
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Reads a stage's database with the slow and fast corners of every mode. The modes are a
# dictionary of mode names and SDC files, and each mode and corner is a scene of its own.
proc load_scenes {database modes} {
  global platform_dir dont_use_cells corners
  foreach corner $corners {
    read_libraries $corner
  }
  read_db $database
  dict for {mode sdc} $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner]
    }
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  read_modes $modes
  set_dont_use $dont_use_cells
}

# SDC commands go to the mode of the command scene, whatever set_mode or read_sdc -mode
# say, so each mode's SDC is read with one of its scenes selected.
proc read_modes {modes} {
  global corners
  dict for {mode sdc} $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corners 0]]
    # The port budget helper records delays with a reference pin across all modes, and
    # refuses a second mode's delays on the same port. Each mode keeps its own delays,
    # so the record is cleared ahead of each mode.
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
    read_sdc $sdc
  }
  sta::set_cmd_scene [sta::find_scene [lindex [dict keys $modes] 0]_[lindex $corners 0]]
}

# Worst setup and hold slack and their totals, one line a scene.
proc report_scene_slacks {file} {
  set handle [open $file w]
  puts $handle [format "%-10s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $handle [format "%-10s %10.2f %10.2f %10.2f %10.2f" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $handle
}

# Mends the hold paths that repair_timing leaves under the margin (it stops with
# RSZ-0064 on some input paths). Each round puts one buffer at each such endpoint, and only
# where the endpoint's setup slack leaves room for it, next to the endpoint's cell; a
# detailed_placement must follow. Times are in ps. Returns the number of buffers added.
proc mend_hold {margin buffer rounds} {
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
      set box [[$iterm getInst] getBBox]
      set cell [odb::dbInst_create $block $master mend_hold_${round}_$inserted]
      set output [odb::dbNet_create $block mend_hold_${round}_${inserted}_net]
      set driver_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      [$cell findITerm A] connect $driver_net
      [$cell findITerm Y] connect $output
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      incr inserted
    }
    puts "mend_hold: round $round, $inserted buffers"
    incr added $inserted
    if {$inserted == 0} break
  }
  return $added
}
