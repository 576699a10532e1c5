source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl
source $flow_dir/top/clock.tcl
source $flow_dir/top/repair.tcl

set out_dir $::env(OUT_DIR)
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set tile_libs [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]

# SCENES
# load_scenes reads the standard cells only, so each corner's scenes get the tile's view here.
set ::clock_tree_built 1
foreach corner $corners {
  read_libraries $corner
  read_liberty [dict get $tile_libs $corner]
}
read_db $out_dir/vt2.odb
dict for {mode sdc} $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode \
      -liberty [concat [liberty_files $corner] [dict get $tile_libs $corner]]
  }
}
source $platform_dir/setRC.tcl
read_modes $modes
set_dont_use $dont_use_cells

# PORT REGISTERS' CLOCK
# The sign-off's clocks check allows a port register at most 5% of the period (50 ps) from
# the registers' mean arrival. Release 1.3's routed top had two registers of u_station_0's
# south skid clocked 53.4 and 51.5 ps after the mean at SS (sign-off of run top-back-end-32),
# each behind a BUFx8 leaf of 75 ps. Each leaf buffer that clocks a port register more than
# port_clock_aim ps after the mean at SS or FF gets the next faster threshold flavour of the
# same cell, which keeps its footprint and pins, so no wire moves. A BUFx8 leaf so swapped
# from LVT to SLVT clocked its registers 9.5 ps earlier at SS and 4.0 ps at FF, and no slack
# moved (trial on that run's final database and SPEF). A swap is taken back if the worst
# hold or setup slack of any scene falls below both its value before and 0 ps, or if a
# register that it clocks comes out more than port_clock_aim ps before the mean. Timing
# here uses the design-rule stage's SPEF, whose wires these are.
set port_clock_aim 45.0
set faster_flavour {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set block [ord::get_db_block]
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/drv.spef
}
read_modes $modes
proc clock_means {} {
  global corners
  lmap corner $corners {mean_clock_arrival clk_core func_$corner}
}
proc clock_offsets {pin means} {
  global corners
  lmap corner $corners mean $means {expr {[clock_arrival $pin func_$corner] - $mean}}
}
proc worst_slacks {} {
  set slacks {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $slacks
}
proc format_offsets {offsets} {
  join [lmap offset $offsets {format %+.1f $offset}] /
}
set means [clock_means]
set leaves [dict create]
foreach pin [port_clock_pins] {
  if {[get_property [$pin instance] ref_name] eq $tile_module} continue
  set offsets [clock_offsets $pin $means]
  if {[tcl::mathfunc::max {*}$offsets] <= $port_clock_aim} continue
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves [[$iterm getInst] getName] [list $pin $offsets]
    }
  }
}
set swap_report [open $out_dir/final_clock_swaps.txt w]
puts $swap_report "leaf, master before and after, result; port registers' offsets from the mean in ps\
  at [join $corners /], before and after"
set clock_swaps 0
dict for {leaf late} $leaves {
  set inst [$block findInst $leaf]
  set master [[$inst getMaster] getName]
  set faster ""
  foreach {from to} $faster_flavour {
    if {[string match *$from $master]} {
      set faster [string range $master 0 end-[string length $from]]$to
      break
    }
  }
  if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
    puts $swap_report "$leaf $master: no faster flavour"
    continue
  }
  set before [worst_slacks]
  replace_cell $leaf $faster
  set after [worst_slacks]
  set means_after [clock_means]
  set early 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [tcl::mathfunc::min {*}[clock_offsets $pin $means_after]] < -$port_clock_aim} {
      set early 1
    }
  }
  set worse [llength [lmap b $before a $after {expr {$a < min($b, 0.0) ? 1 : [continue]}}]]
  if {$worse || $early} {
    replace_cell $leaf $master
    puts $swap_report "$leaf $master $faster: taken back (slacks below 0 ps: $worse, register too early: $early)"
    continue
  }
  incr clock_swaps
  set means $means_after
  puts $swap_report "$leaf $master $faster: kept"
  foreach item $late {
    lassign $item pin offsets
    puts $swap_report [format "  %s %s to %s" [get_full_name $pin] [format_offsets $offsets] \
      [format_offsets [clock_offsets $pin $means_after]]]
  }
}
close $swap_report
puts "final: $clock_swaps clock leaves swapped to a faster flavour for the port registers' window"

# FILL
# Every row is filled so that each n-well reaches a tap. The taps stay where they are.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Legal cells that cover the rows' whole area leave no gap. The tiles stand outside the rows.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  error "Fill: cells cover $cell_area of $row_area square units of the rows"
}

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/final.spef
}
# The port delays count from the register nearest the mean on the extracted wires.
read_modes $modes

# REPORTS
report_scene_slacks $out_dir/final_slacks.txt
foreach scene {func_ss shift_ss} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $out_dir/final_setup_$scene.txt
}
foreach scene {func_ff shift_ff} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    > $out_dir/final_hold_$scene.txt
}
report_clock_offsets $out_dir/final_clock.txt [tile_clock_latency $tile_libs] $clock_window
report_path_classes $out_dir/final_classes.txt 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_drv.txt
report_design_area > $out_dir/final_area.txt
