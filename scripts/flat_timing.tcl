set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/common/platform.tcl
source $root_dir/flow/top/settings.tcl

# The kit's own suppression file is written for openroad.
suppress_msg 1212
# The four mode and corner runs go side by side, so each gets three threads.
sta::set_thread_count 3

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set out_dir $::env(OUT_DIR)
# NO_TOP_SPEF=1 is for trials on a placed top only. Such a run never passes.
set top_spef ""
if {![info exists ::env(NO_TOP_SPEF)] || !$::env(NO_TOP_SPEF)} {
  set top_spef $::env(TOP_SPEF)
}
set run $mode/$corner
set run_dir $out_dir/$mode/$corner
set gaps {}
file mkdir $run_dir

# INPUTS
set missing {}
foreach file [list $sdc $top_netlist $tile_netlist $tile_spef $top_spef] {
  if {$file ne "" && ![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "flat timing $run: missing [join $missing {, }]"
}
if {$top_spef eq ""} {
  lappend gaps "top read without parasitics"
}

# LIBRARIES
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design tam_top

# An unresolved tile becomes an empty black box, and its paths vanish without an error.
foreach name $tile_instances {
  set tile [get_cells -quiet $name]
  if {$tile eq "" || [get_property $tile ref_name] ne $tile_module || ![get_property $tile is_hierarchical]} {
    error "flat timing $run: $name is not a linked $tile_module"
  }
}
set tiles [get_cells $tile_instances]
if {[llength [get_cells -quiet -filter "ref_name == $tile_module" *]] != [llength $tile_instances]} {
  error "flat timing $run: the top holds other $tile_module instances than $tile_instances"
}

# Every other leaf must have a Liberty cell. Taps and fill have none, and the final
# netlists leave them out.
set physical_cells [concat $tap_cell $fill_cells]
set black_boxes {}
foreach inst [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $inst liberty_cell] eq ""} {
    set ref [get_property $inst ref_name]
    if {$ref ni $physical_cells} {
      dict incr black_boxes $ref
    }
  }
}
if {[dict size $black_boxes]} {
  error "flat timing $run: cells without a Liberty view: $black_boxes"
}

# PARASITICS
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
if {$top_spef ne ""} {
  read_spef $top_spef
}

# BOUNDARY NETS
# read_spef -path leaves a net that crosses a tile's edge with one level's wires only,
# and the loads at the other level see none. Each such net is written again as a single
# network, the top's part joined at the tile pin to the tile's port net, and read last so
# that it replaces both parts. Coupling is grounded, as read_spef does by default.

proc spef_name {token names} {
  if {[string index $token 0] ne "*"} {
    return $token
  }
  set colon [string first : $token]
  if {$colon < 0} {
    set head $token
    set tail ""
  } else {
    set head [string range $token 0 $colon-1]
    set tail [string range $token $colon end]
  }
  if {![dict exists $names $head]} {
    return $token
  }
  return [dict get $names $head]$tail
}

# The units, the name map and the D_NETs that cross a tile's edge. A tile's net is keyed
# by its port, and a top net that reaches one of the instances by its own name.
proc spef_nets {file level instances} {
  set channel [open $file]
  set names [dict create]
  set nets [dict create]
  set scale [dict create C 1.0 R 1.0]
  set section header
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*DELIMITER *} {
        if {[string trim [string range $line 10 end]] ne ":"} {
          error "$file: only ':' is read as the SPEF delimiter"
        }
      }
      {\*C_UNIT *} - {\*R_UNIT *} {
        lassign [regexp -all -inline {\S+} $line] key value unit
        set factor [dict get {PF 1.0 FF 1e-3 OHM 1.0 KOHM 1e3} [string toupper $unit]]
        dict set scale [string index $key 1] [expr {$value * $factor}]
      }
      {\*NAME_MAP} {
        set section names
      }
      {\*D_NET *} {
        set section net
        set block [list $line]
        set keys {}
      }
      {\*END*} {
        lappend block $line
        foreach key [lsort -unique $keys] {
          dict lappend nets $key $block
        }
        set section between
      }
      default {
        if {$section eq "names"} {
          if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
            dict set names $index $name
          }
        } elseif {$section eq "net"} {
          lappend block $line
          set fields [regexp -all -inline {\S+} $line]
          set kind [lindex $fields 0]
          if {$level eq "tile" && $kind eq "*P"} {
            lappend keys [string map {\\ {}} [spef_name [lindex $fields 1] $names]]
          } elseif {$level eq "top" && $kind eq "*I"} {
            set pin [spef_name [lindex $fields 1] $names]
            if {[string range $pin 0 [string last : $pin]-1] in $instances} {
              lappend keys [spef_name [lindex [regexp -all -inline {\S+} [lindex $block 0]] 1] $names]
            }
          }
        }
      }
    }
  }
  close $channel
  return [dict create names $names nets $nets scale $scale]
}

# Appends one level's part of a net to the merged lists. rename maps a node as printed in
# that level's SPEF to its name in the merged net.
proc add_part {block spef rename conn_var caps_var resistors_var} {
  upvar $conn_var conn $caps_var caps $resistors_var resistors
  set names [dict get $spef names]
  set c_scale [dict get $spef scale C]
  set r_scale [dict get $spef scale R]
  set section ""
  foreach line [lrange $block 1 end-1] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      *CONN - *CAP - *RES {
        set section [lindex $fields 0]
        continue
      }
    }
    if {$section eq "*CONN"} {
      # A port of the top stays, and a tile's port gives way to the tile pin.
      set name [spef_name [lindex $fields 1] $names]
      set node [{*}$rename $name]
      if {[lindex $fields 0] eq "*I" || $node eq $name} {
        lappend conn [join [lreplace $fields 1 1 $node] " "]
      }
    } elseif {$section eq "*CAP"} {
      set node [{*}$rename [spef_name [lindex $fields 1] $names]]
      if {$node eq "" && [llength $fields] == 4} {
        set node [{*}$rename [spef_name [lindex $fields 2] $names]]
      }
      if {$node ne ""} {
        set value [expr {[lindex $fields end] * $c_scale}]
        if {[dict exists $caps $node]} {
          set value [expr {$value + [dict get $caps $node]}]
        }
        dict set caps $node $value
      }
    } elseif {$section eq "*RES"} {
      lappend resistors [list [{*}$rename [spef_name [lindex $fields 1] $names]] \
        [{*}$rename [spef_name [lindex $fields 2] $names]] [expr {[lindex $fields 3] * $r_scale}]]
    }
  }
}

# A node named NET:NUMBER belongs to a net, and cell pins are named INSTANCE:PIN. Another
# net's node, met only in coupling, maps to "".
proc top_node {net node} {
  set colon [string last : $node]
  if {$colon > 0 && [string range $node 0 $colon-1] ne $net
      && [string is digit -strict [string range $node $colon+1 end]]} {
    return ""
  }
  return $node
}

# A tile's port becomes the top's node of the tile pin, its inner nodes are numbered on
# past the top's, and its cell pins take the instance's path.
proc tile_node {tile_net ports pin_node net offset tile node} {
  if {[string map {\\ {}} $node] in $ports} {
    return $pin_node
  }
  set colon [string last : $node]
  if {$colon < 0} {
    return ""
  }
  set owner [string range $node 0 $colon-1]
  set suffix [string range $node $colon+1 end]
  if {$owner eq $tile_net} {
    return "$net:[expr {$offset + $suffix}]"
  }
  if {[string is digit -strict $suffix]} {
    return ""
  }
  return "$tile/$node"
}

if {$top_spef ne ""} {
  set tile_part [spef_nets $tile_spef tile {}]
  set top_part [spef_nets $top_spef top $tile_instances]
  set tile_nets [dict get $tile_part nets]
  set tile_names [dict get $tile_part names]
  set top_names [dict get $top_part names]
  set stitched [open $run_dir/boundary.spef w]
  puts $stitched [join {
    {*SPEF "ieee 1481-1999"} {*DESIGN "tam_top"} {*DATE ""} {*VENDOR ""} {*PROGRAM ""}
    {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :}
    {*BUS_DELIMITER []} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}
  } \n]
  set joined 0
  dict for {net blocks} [dict get $top_part nets] {
    set block [lindex $blocks 0]
    set conn {}
    set caps [dict create]
    set resistors {}
    add_part $block $top_part [list top_node $net] conn caps resistors
    set offset 0
    foreach line $block {
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] ne "*I"} {
        continue
      }
      set pin_node [spef_name [lindex $fields 1] $top_names]
      set colon [string last : $pin_node]
      set tile [string range $pin_node 0 $colon-1]
      set port [string map {\\ {}} [string range $pin_node $colon+1 end]]
      if {$tile ni $tile_instances || ![dict exists $tile_nets $port]} {
        continue
      }
      set tile_block [lindex [dict get $tile_nets $port] 0]
      set tile_net [spef_name [lindex [regexp -all -inline {\S+} [lindex $tile_block 0]] 1] $tile_names]
      set ports {}
      foreach tile_line $tile_block {
        set tile_fields [regexp -all -inline {\S+} $tile_line]
        if {[lindex $tile_fields 0] eq "*P"} {
          lappend ports [string map {\\ {}} [spef_name [lindex $tile_fields 1] $tile_names]]
        }
      }
      incr offset 1000000
      add_part $tile_block $tile_part [list tile_node $tile_net $ports $pin_node $net $offset $tile] \
        conn caps resistors
      incr joined
    }
    puts $stitched "\n*D_NET $net [expr {[tcl::mathop::+ 0.0 {*}[dict values $caps]]}]\n*CONN"
    puts $stitched [join $conn \n]
    puts $stitched *CAP
    set index 0
    dict for {node value} $caps {
      puts $stitched "[incr index] $node $value"
    }
    puts $stitched *RES
    set index 0
    foreach resistor $resistors {
      puts $stitched "[incr index] [join $resistor " "]"
    }
    puts $stitched *END
  }
  close $stitched
  puts "flat timing $run: [dict size [dict get $top_part nets]] boundary nets, $joined tile parts joined"
  read_spef $run_dir/boundary.spef
}

# CONSTRAINTS
# The port budgets measure the propagated tree at read time, so the SDC comes after
# the parasitics.
set ::clock_tree_built 1
read_sdc $sdc

# LEVELS
set boundary_pins [get_pins -of_objects $tiles]

# The level of a pin or instance, by its name as the reports print it.
proc level_of {name} {
  global tile_instances
  foreach tile $tile_instances {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}

# ANNOTATION
# A driver that reaches no load (the tree's dummy loads, unread inputs) has no wire to
# extract and is only counted. A partly annotated net whose missing loads sit at another
# level than its driver is a boundary net.
report_parasitic_annotation -report_unannotated > $run_dir/annotation.txt
set unannotated 0
set loadless 0
set partial 0
set boundary 0
set section ""
set channel [open $run_dir/annotation.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    set loaded 0
    if {$pin ne "NULL" && [$pin net] ne "NULL"} {
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
          set loaded 1
        }
      }
      $others finish
    }
    if {$loaded} {
      incr unannotated
    } else {
      incr loadless
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set driver_level [level_of $name]
    set crossing 0
    incr partial
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    if {!$crossing && [level_of $name] ne $driver_level} {
      set crossing 1
      incr boundary
    }
  }
}
close $channel
set annotation "$unannotated drivers without parasitics, $partial partly annotated\
  ($boundary of them across a tile boundary)"
puts "flat timing $run: $annotation, $loadless drivers without loads"
if {$unannotated || $partial} {
  lappend gaps $annotation
}

# PATHS
# The levels that a data path passes, in order. The path's pins run from the endpoint
# back through the launching clock, which is cut off.
proc path_levels {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set pins [lreverse [$path pins]]
  set levels {}
  foreach pin [lrange $pins [lsearch -exact $pins $start] end] {
    set level [level_of [get_full_name $pin]]
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  return $levels
}

proc slack_ps {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

proc write_paths {channel title path_ends} {
  puts $channel $title
  puts $channel [format "%9s  %-64s  %-64s  %s" slack_ps startpoint endpoint levels]
  foreach path_end [lrange $path_ends 0 4] {
    puts $channel [format "%9.1f  %-64s  %-64s  %s" [slack_ps $path_end] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]] \
      [join [path_levels $path_end] " > "]]
  }
  puts $channel ""
}

# TIMING
set formats {-format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 1}
set figures [dict create]
set table [open $run_dir/paths.txt w]
foreach {check side} {setup max hold min} {
  dict set figures $check wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  dict set figures $check tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures $check failing [sta::endpoint_violation_count $side]

  report_checks -path_delay $side -group_path_count 5 -sort_by_slack {*}$formats \
    > $run_dir/$check.rpt
  report_checks -path_delay $side -through $boundary_pins -group_path_count 5 -sort_by_slack \
    {*}$formats > $run_dir/${check}_crossing.rpt

  # Each path group gives its own five, so the worst five overall are taken from them.
  set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  write_paths $table "[string totitle $check], worst five" $path_ends

  # Every endpoint behind a tile pin, for the worst five and the count that fail.
  set path_ends [find_timing_paths -path_delay $side -through $boundary_pins \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  write_paths $table "[string totitle $check] across a tile boundary, worst five" $path_ends
  set crossing_wns none
  if {[llength $path_ends]} {
    set crossing_wns [format %.1f [slack_ps [lindex $path_ends 0]]]
  }
  set crossing_failing 0
  foreach path_end $path_ends {
    if {[slack_ps $path_end] < 0} {
      incr crossing_failing
    }
  }
  dict set figures $check crossing_wns $crossing_wns
  dict set figures $check crossing_failing $crossing_failing
}
close $table

# UNTIMED REGISTERS
# OpenSTA passes no rising edge through a clock gate whose enable is held at 1 (scan_en
# in shift), so the registers behind such a gate are not timed here. They are counted.
proc sees_rising_edge {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e20}
}

set untimed 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne $clock_gate_cell && ![sees_rising_edge $pin]} {
    incr untimed
  }
}
if {$untimed} {
  puts "flat timing $run: $untimed registers see no rising clock edge and are not timed"
}

# CLOCKS
# In shift the clock gates pass no rising edge here, so the tables come from func.
if {$mode eq "func"} {
  source $root_dir/scripts/port_clocks.tcl
}

# SUMMARY
set status complete
if {[llength $gaps]} {
  set status INCOMPLETE
}
set summary [open $run_dir/summary.txt w]
puts $summary [format "%-5s %-6s %9s %12s %7s %9s %12s %7s %9s %7s %9s %7s %8s  %s" \
  mode corner setup_wns setup_tns failing hold_wns hold_tns failing cross_su failing \
  cross_ho failing untimed status]
puts $summary [format "%-5s %-6s %9.1f %12.1f %7d %9.1f %12.1f %7d %9s %7d %9s %7d %8d  %s" \
  $mode $corner \
  [dict get $figures setup wns] [dict get $figures setup tns] [dict get $figures setup failing] \
  [dict get $figures hold wns] [dict get $figures hold tns] [dict get $figures hold failing] \
  [dict get $figures setup crossing_wns] [dict get $figures setup crossing_failing] \
  [dict get $figures hold crossing_wns] [dict get $figures hold crossing_failing] \
  $untimed $status]
close $summary

if {[llength $gaps]} {
  error "flat timing $run is incomplete: [join $gaps {; }]"
}
