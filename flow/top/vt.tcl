source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl
source $flow_dir/top/clock.tcl
source $flow_dir/top/repair.tcl

set out_dir $::env(OUT_DIR)
# The stage runs twice: after the ECO (VT_IN=eco, VT_OUT=vt) and after the repeaters of the
# design-rule stage (VT_IN=drv, VT_OUT=vt2). Each reads its input's database and SPEF.
set vt_in $::env(VT_IN)
set vt_out $::env(VT_OUT)
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set tile_libs [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]

# SCENES
set ::clock_tree_built 1
foreach corner $corners {
  read_libraries $corner
  read_liberty [dict get $tile_libs $corner]
}
read_db $out_dir/$vt_in.odb
dict for {mode sdc} $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode \
      -liberty [concat [liberty_files $corner] [dict get $tile_libs $corner]]
  }
}
source $platform_dir/setRC.tcl
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/$vt_in.spef
}
read_modes $modes
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
report_scene_slacks $out_dir/${vt_out}_before.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/${vt_out}_before_drv.txt

# THRESHOLD VOLTAGE
# A cell's low-threshold twin has the same outline and pins, so swapping it needs no new
# placement or wire, and the ECO's extracted parasitics stay valid. Setup and slew that the
# ECO stage leaves are repaired here, since new buffers in the foot detour once routed.
set block [ord::get_db_block]
set swapped [dict create]

# RVT goes to LVT. LVT goes to SLVT only where allowed: on a path that still misses setup once
# it holds no RVT cell. The specification allows SLVT in up to 35% of cells.
proc faster_twin {inst allow_slvt} {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_R $master]} {
    set twin [string range $master 0 end-1]L
  } elseif {$allow_slvt && [string match *_ASAP7_75t_L $master]} {
    set twin [string range $master 0 end-1]SL
  } else {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return $twin
}

# The first master of a cell is kept, so that a hold miss takes it back to where it began.
proc swap_to_twin {inst {allow_slvt 0}} {
  upvar #0 swapped swapped
  set twin [faster_twin $inst $allow_slvt]
  if {$twin eq ""} {
    return 0
  }
  if {![dict exists $swapped [$inst getName]]} {
    dict set swapped [$inst getName] [[$inst getMaster] getName]
  }
  replace_cell [$inst getName] $twin
  return 1
}

# Driver cells on a path's data part, from the endpoint back to the launching pin.
proc data_path_cells {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      lappend cells [sta::sta_to_db_inst [$pin instance]]
    }
    if {$pin eq $start} break
  }
  return $cells
}

# SETUP
# Each round swaps the RVT cells of every failing path, or the LVT cells of a failing path
# that has no RVT cell left. SLVT library cells are dont_use for every other repair, so they
# are looked up here by name.
set setup_rounds 0
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $vt_setup_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set cells [data_path_cells $path_end]
    set path_count 0
    foreach inst $cells {
      incr path_count [swap_to_twin $inst 0]
    }
    if {$path_count == 0} {
      foreach inst $cells {
        incr path_count [swap_to_twin $inst 1]
      }
    }
    incr count $path_count
  }
  puts "vt: setup round $round, $count cells swapped"
  if {$count == 0} break
  incr setup_rounds
}
set setup_swaps [dict size $swapped]

# SLEW
foreach round {1 2} {
  set count 0
  foreach net [violator_nets $out_dir/${vt_out}_slew_$round.txt {-max_slew -max_capacitance} 0] {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        incr count [swap_to_twin [$iterm getInst]]
      }
    }
  }
  puts "vt: slew round $round, $count drivers swapped"
  if {$count == 0} break
}
set slew_swaps [expr {[dict size $swapped] - $setup_swaps}]

# HOLD
# A swapped cell on a path that now misses hold goes back to its own threshold.
set reverted 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 \
    -endpoint_path_count 1] {
  foreach inst [data_path_cells $path_end] {
    set name [$inst getName]
    if {[dict exists $swapped $name]} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
    }
  }
}

# REPORTS
report_scene_slacks $out_dir/${vt_out}_slacks.txt
report_path_classes $out_dir/${vt_out}_classes.txt 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${vt_out}_drv.txt
set handle [open $out_dir/${vt_out}_summary.txt w]
puts $handle "setup_rounds $setup_rounds"
puts $handle "setup_swaps $setup_swaps"
puts $handle "slew_swaps $slew_swaps"
puts $handle "reverted_for_hold $reverted"
puts $handle "cells_swapped [dict size $swapped]"
set slvt 0
dict for {name master} $swapped {
  if {[string match *_ASAP7_75t_SL [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
    incr slvt
  }
}
puts $handle "cells_now_slvt $slvt"
puts $handle "max_slew_violations [sta::max_slew_violation_count]"
puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $handle
set handle [open $out_dir/${vt_out}_cells.txt w]
dict for {name master} $swapped {
  puts $handle "$name $master"
}
close $handle

write_db $out_dir/$vt_out.odb
