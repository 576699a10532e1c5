source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]
source $flow_dir/top/settings.tcl

set top $::env(TOP)
set out_dir $::env(OUT_DIR)

read_cell_lefs
read_lef $::env(TILE_LEF)
read_libraries ss
read_liberty $::env(TILE_LIB_SS)
read_verilog $out_dir/synth.v
link_design $top
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# TILE SIZE
set tile_master [[ord::get_db] findMaster $tile_module]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set tile_channel [expr {$tile_pitch - $tile_height}]
if {$tile_channel < 2.0 || $tile_channel > 12.0} {
  error [format "tile height %.2f um leaves a channel of %.2f um in the %.0f um pitch" \
    $tile_height $tile_channel $tile_pitch]
}

# OUTLINE
# Hub along the south edge, then eight tile pitches. The spine column is east of the tiles.
set site_width 0.054
set row_height 0.27
set core_width [snap [expr {$tile_width + $east_channel + $spine_width}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]

# The outline goal is the locked die area. The foot takes every whole row that it leaves.
set handle [open [file join [file dirname $flow_dir] signoff tam_top.limits.toml]]
set limits [read $handle]
close $handle
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> die_area_limit]} {
  error "no die_area_um2 goal in the block's limits"
}
set core_height_room [expr {($die_area_limit - $foot_reserve) / $die_width - 2 * $core_margin}]
set foot_rows [expr {int(floor(($core_height_room - 8 * $tile_pitch) / $row_height))}]
set foot_height [expr {$foot_rows * $row_height}]
set core_height [expr {ceil((8 * $tile_pitch) / $row_height) * $row_height + $foot_height}]
if {$foot_height < $foot_min_height} {
  error [format "the outline goal leaves a foot of %.2f um, under %.2f um" $foot_height $foot_min_height]
}
set die_height [expr {$core_height + 2 * $core_margin}]
set die_area [expr {$die_width * $die_height}]
if {$die_area > $die_area_limit} {
  error [format "die %.3f x %.3f um is %.0f um2, above the outline goal of %.0f um2" \
    $die_width $die_height $die_area $die_area_limit]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
    [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# TILES
# One column at the west core edge, tower 0 at the south, half a channel below each tile.
set tile_x $core_margin
set column_base [expr {$core_margin + $foot_height}]
foreach name $tile_instances {
  regexp {_(\d+)$} $name -> tower
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_module} {
    error "no tile instance $name"
  }
  set y [snap [expr {$column_base + $tower * $tile_pitch + $tile_channel / 2}] $tile_grid]
  $inst setOrient R0
  $inst setLocation [expr {round($tile_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows west of the spine end at the top of the foot, so cells go to the hub and the spine
# only. The half channel under the lowest tile lies in the grid's halo round the tiles,
# and rows left there had no strap above them for 68 um (15.7% drop in the flat IR map).
set spine_x [snap [expr {$tile_x + $tile_width + $east_channel}] $site_width]
set spine_x_dbu [expr {round($spine_x * $dbu)}]
set column_bottom [expr {round($column_base * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $column_bottom || [$box xMin] >= $spine_x_dbu} continue
  set name [$row getName]
  set row_site [$row getSite]
  set row_y [$box yMin]
  set orient [$row getOrient]
  set sites [expr {([$box xMax] - $spine_x_dbu) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $spine_x_dbu $row_y $orient HORIZONTAL $sites [$row_site getWidth]
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# SOUTH PINS
# West to east: the four ingress slots, egress, clock and reset, scan. Each slot's descriptor
# follows its word, next to the command field that the slot decoder reads with it, so slot 0
# bit 0 is the westmost pin. The egress and clock stay at the east end, under the spine, where
# the return chain arrives and the clock trunk rises.
proc bus_pins {name first count} {
  set pins {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

set south_pins {}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend south_pins {*}[bus_pins ing_tdata [expr {128 * $slot}] 128] \
    {*}[bus_pins ing_tuser [expr {8 * $slot}] 8]
}
lappend south_pins ing_tvalid ing_tready \
  {*}[bus_pins egr_tdata 0 64] egr_tvalid egr_tlast egr_tready \
  clk_core rst_core_n \
  scan_en {*}[bus_pins scan_in 64 12] {*}[bus_pins scan_out 64 12]

# EAST PINS
# Each tower's elevator pins face its own tile, lanes 0 to 31 below the strobe and
# capture, lanes 32 to 63 above them, so they line up with the tile's lane bands. The
# tower's sixteen scan pins sit with the strobe and capture, beside the tile's own scan
# pins, because a scan net from the south edge to the far tiles runs 800 um of spine.
proc elevator_pins {tower} {
  set pins {}
  set base [expr {64 * $tower}]
  for {set lane 0} {$lane < 64} {incr lane} {
    if {$lane == 32} {
      lappend pins "elv_strobe\[$tower\]" "elv_capture\[$tower\]"
      for {set chain [expr {8 * $tower}]} {$chain < 8 * $tower + 8} {incr chain} {
        lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
      }
    }
    lappend pins "elv_up\[[expr {$base + $lane}]\]" "elv_dn\[[expr {$base + $lane}]\]"
  }
  return $pins
}

# Every signal port must be listed exactly once.
set listed $south_pins
for {set tower 0} {$tower < 8} {incr tower} {
  lappend listed {*}[elevator_pins $tower]
}
set ports [lsort [lmap term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  $term getName
}]]
if {[lsort $listed] ne $ports || [llength [lsort -unique $listed]] != [llength $listed]} {
  error "pin lists and ports differ: [llength $listed] listed, [llength $ports] ports"
}

proc track {layer along value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$along eq "x"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  set start [um [lindex $pattern 0]]
  set step [um [lindex $pattern 2]]
  return [expr {$start + round(($value - $start) / $step) * $step}]
}

proc layer_width {layer} {
  return [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
}

set south_pitch [expr {($die_width - 2 * $south_pin_margin) / ([llength $south_pins] - 1)}]
set index 0
foreach name $south_pins {
  set layer [lindex $south_pin_layers [expr {$index % 2}]]
  set x [track $layer x [expr {$south_pin_margin + $index * $south_pitch}]]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list [layer_width $layer] $pin_length] -force_to_die_boundary -placed_status
  incr index
}

foreach name $tile_instances {
  regexp {_(\d+)$} $name -> tower
  set box [[$block findInst $name] getBBox]
  set low [expr {[um [$box yMin]] + $elevator_pin_margin}]
  set high [expr {[um [$box yMax]] - $elevator_pin_margin}]
  set pins [elevator_pins $tower]
  set east_pitch [expr {($high - $low) / ([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set layer [lindex $east_pin_layers [expr {$index % 2}]]
    set y [track $layer y [expr {$low + $index * $east_pitch}]]
    place_pin -pin_name $pin -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
      -pin_size [list $pin_length [layer_width $layer]] -force_to_die_boundary -placed_status
    incr index
  }
}

# REPORTS
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

# HUB FOOT
# The hub's cells, its flops counted at the size of their scan twins, must fit the foot at
# the placement density, because placement fences them into it.
set scan_flop_width [um [[[ord::get_db] findMaster $scan_flop_cell] getWidth]]
set hub_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(u_hub|u_reset_sync)\.} [$inst getName]]} continue
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  if {[$master getName] eq $flop_cell} {
    set width $scan_flop_width
  }
  set hub_area [expr {$hub_area + $width * [um [$master getHeight]]}]
}
set foot_area [expr {$core_width * $foot_height}]
set foot_fill [expr {$hub_area / $foot_area}]
if {$foot_fill > $place_density} {
  error [format "the hub's %.0f um2 fill %.0f%% of its foot, above the placement density of %.0f%%" \
    $hub_area [expr {100 * $foot_fill}] [expr {100 * $place_density}]]
}

set handle [open $out_dir/floorplan.txt w]
puts $handle [format "die_um %.3f x %.3f" $die_width $die_height]
puts $handle [format "die_area_um2 %.0f (goal %.0f)" $die_area $die_area_limit]
puts $handle [format "core_um %.3f x %.3f" $core_width $core_height]
puts $handle [format "tile_um %.3f x %.3f" $tile_width $tile_height]
puts $handle [format "tile_channel_um %.2f" $tile_channel]
puts $handle [format "east_channel_um %.3f" [expr {$spine_x - $tile_x - $tile_width}]]
puts $handle [format "spine_um %.3f" [expr {$core_margin + $core_width - $spine_x}]]
puts $handle [format "foot_height_um %.2f" $foot_height]
puts $handle [format "hub_cell_area_um2 %.1f (%.1f%% of the foot with scan flops)" $hub_area \
  [expr {100 * $foot_fill}]]
puts $handle [format "cells %d" $cells]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "row_area_um2 %.1f" $row_area]
puts $handle [format "synth_utilisation_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $handle [format "south_pins %d at %.3f um" [llength $south_pins] $south_pitch]
puts $handle [format "east_pins %d" [expr {[llength $listed] - [llength $south_pins]}]]
foreach name $tile_instances {
  set box [[$block findInst $name] getBBox]
  puts $handle [format "%s %.3f %.3f" $name [um [$box xMin]] [um [$box yMin]]]
}
close $handle

write_db $out_dir/floorplan.odb
