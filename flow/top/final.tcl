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
