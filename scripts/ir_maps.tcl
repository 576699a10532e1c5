source [file join [file dirname [file dirname [file normalize [info script]]]] flow common openroad.tcl]
source $flow_dir/top/settings.tcl
source $flow_dir/top/drop.tcl

set level $::env(IR_LEVEL)
set out_dir $::env(IR_OUT)
set nets {VDD VSS}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} ||
                [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}

# Tile coordinates to block coordinates, in dbu
proc to_block {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  switch [$inst getOrient] {
    R0 { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
    MX { return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]] }
    MY { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
    R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
    default { error "[$inst getName] is placed [$inst getOrient], which the maps do not handle" }
  }
}

set_grid_resistances $platform_dir/setRC.tcl
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

# GEOMETRY
set die [$block getDieArea]
set handle [open $out_dir/geometry.txt w]
puts $handle [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_module} {
    lappend tiles $inst
    set box [$inst getBBox]
    puts $handle [format "tile %s %s %.3f %.3f %.3f %.3f" [plain_name $inst] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $handle
if {$level eq "top" && [lsort [lmap inst $tiles {plain_name $inst}]] ne [lsort $tile_instances]} {
  error "tile instances in the database differ from the settings' $tile_instances"
}

# TILE LOAD
# Each tile draws its current through probe cells placed where its own grid takes current
# from its M6 pins, with the share that each point took in the tile's own run. The tile's
# pins are joined as plain wires, so that the drop along them is seen and no path through
# the tile joins one pin to another.
if {$level eq "top"} {
  # The probes come from a LEF of their own, since masters made in odb alone are unknown to
  # the timer, which the solver asks for every instance's power.
  set m6 [$tech findLayer M6]
  set probe_size [$m6 getWidth]
  set side [um $probe_size]
  set handle [open $out_dir/ir_probes.lef w]
  puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach {net use} {VDD POWER VSS GROUND} {
    puts $handle "MACRO ir_probe_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $handle "        RECT 0 0 $side $side ;\n    END\n  END $net\nEND ir_probe_$net"
  }
  puts $handle "END LIBRARY"
  close $handle
  read_lef -library $out_dir/ir_probes.lef
  foreach net $nets {
    set probe_master($net) [[ord::get_db] findMaster ir_probe_$net]
  }

  set probes {}
  set handle [open $::env(IR_PROBES) r]
  while {[gets $handle line] >= 0} {
    lappend probes [split $line]
  }
  close $handle

  foreach inst $tiles {
    set name [plain_name $inst]
    foreach net $nets {
      set db_net [$block findNet $net]
      set pin_layer ""
      set shapes {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $db_net} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
            if {$pin_layer eq "" || [$layer getRoutingLevel] > [$pin_layer getRoutingLevel]} {
              set pin_layer $layer
              set shapes {}
            }
            if {$layer eq $pin_layer} {
              lappend shapes [concat [to_block $inst [$box xMin] [$box yMin]] [to_block $inst [$box xMax] [$box yMax]]]
            }
          }
        }
        $iterm disconnect
      }
      if {$shapes eq {}} {
        error "$name has no pin on $net"
      }
      set wire [odb::dbSWire_create $db_net ROUTED]
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        odb::dbSBox_create $wire $pin_layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
      }
    }

    array set index {VDD 0 VSS 0}
    foreach probe $probes {
      lassign $probe net x y watts
      lassign [to_block $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] bx by
      set cell [odb::dbInst_create $block $probe_master($net) ir_probe_${net}_${name}_$index($net)]
      $cell setLocation [expr {$bx - $probe_size / 2}] [expr {$by - $probe_size / 2}]
      $cell setPlacementStatus PLACED
      [$cell findITerm $net] connect [$block findNet $net]
      set_pdnsim_inst_power -inst [$cell getName] -power $watts
      incr index($net)
    }
  }
}

# CELL POWER
set powers [dict create]
if {[info exists ::env(IR_POWERS)]} {
  set handle [open $::env(IR_POWERS) r]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name watts
    dict set powers $name $watts
  }
  close $handle
}
# Until the top has a power report of its own, its cells may take the tile's power per
# um2 of cell area, which IR_DENSITY gives in W/um2.
set density [expr {[info exists ::env(IR_DENSITY)] ? $::env(IR_DENSITY) : ""}]

set missing {}
set powered_area 0.0
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_module || [string match ir_probe_* [$master getName]]} continue
  set name [plain_name $inst]
  if {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    dict unset powers $name
  } elseif {$density ne ""} {
    set watts [expr {[physical_only $master] ? 0.0 : $density * [um [$master getWidth]] * [um [$master getHeight]]}]
  } else {
    lappend missing $name
    continue
  }
  if {$watts > 0} {
    set powered_area [expr {$powered_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {$missing ne {}} {
  error "[llength $missing] instances have no power figure, such as [lrange $missing 0 4]"
}
# The top's report may list the tile instances, whose power comes from the tile's own run.
set unknown {}
foreach name [dict keys $powers] {
  if {$name ni $tile_instances} {
    lappend unknown $name
  }
}
if {$unknown ne {}} {
  error "[llength $unknown] instances of the power report are not in the database, such as [lrange $unknown 0 4]"
}
set handle [open $out_dir/cells.txt w]
puts $handle [format "cell_power_w %.6e" $total]
puts $handle [format "powered_cell_area_um2 %.3f" $powered_area]
close $handle

# SOURCES
# A tile is fed over its pins on their highest layer, and the top at the bump points alone,
# each point a square as wide as the M9 strap under it. Every existing pin becomes a plain
# wire first, since the solver feeds a net over all of its pins.
if {$level eq "top"} {
  set bumps {}
  set handle [open $::env(IR_SOURCES) r]
  while {[gets $handle line] >= 0} {
    lappend bumps [split $line]
  }
  close $handle
}

foreach net $nets {
  set db_net [$block findNet $net]
  set pin_boxes {}
  set top_level 0
  foreach port [$db_net getBTerms] {
    set wire [odb::dbSWire_create $db_net ROUTED]
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set pin_boxes {}
        }
        if {[$layer getRoutingLevel] == $top_level} {
          lappend pin_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    odb::dbBTerm_destroy $port
  }

  set sources {}
  if {$level eq "tile"} {
    set sources $pin_boxes
  } else {
    set straps {}
    foreach wire [$db_net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bump $bumps {
      lassign $bump bump_net layer x y
      if {$bump_net ne $net} continue
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set half ""
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
          break
        }
      }
      if {$half eq ""} {
        error "source $net $layer [um $x] [um $y] lies on no $layer wire of $net"
      }
      lappend sources [list [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  if {$sources eq {}} {
    error "no source for $net"
  }

  set port [odb::dbBTerm_create $db_net ${net}_sources]
  $port setSigType [$db_net getSigType]
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    odb::dbBox_create $pin {*}$source
  }
  $pin setPlacementStatus FIRM
  puts "sources: $net [llength $sources]"
}

# ANALYSIS
foreach net $nets {
  check_power_grid -net $net -error_file $out_dir/$net.unconnected.rpt
  if {$level eq "tile"} {
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv \
      -enable_em -em_outfile $out_dir/$net.current.csv
  } else {
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
  }
}
