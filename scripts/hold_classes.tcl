# Counts the hold buffers of a database by the kind of path they sit on. Run with
# openroad -no_init -exit, DB set to the database and LEFS to any block LEFs it needs.
set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/common/openroad.tcl

read_cell_lefs
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  set name [$inst getName]
  return [expr {[string match hold* $name] || [string match mend_hold* $name]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A port, a block pin, a flop or logic: the start of the path, back through buffers.
proc path_start {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
      set term [lindex [$net getBTerms] 0]
      return [expr {$term eq "" ? "none" : "port:[$term getName]"}]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return "pin:[[$driver getMTerm] getName]"
    }
    if {[string match SDFH* [$master getName]]} {
      return flop
    }
    if {![is_hold $inst] && ![string match BUF* [$master getName]]} {
      return logic
    }
  }
}

# Where the buffer's signal ends, through further hold buffers.
proc path_ends {inst} {
  set ends {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$current findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend pending $load
      } elseif {[[$load getMaster] isBlock]} {
        lappend ends "pin:[[$iterm getMTerm] getName]"
      } elseif {[string match SDFH* [[$load getMaster] getName]]} {
        lappend ends "flop.[[$iterm getMTerm] getName]"
      } else {
        lappend ends logic
      }
    }
    foreach term [$net getBTerms] {
      lappend ends "port:[$term getName]"
    }
  }
  return [lsort -unique $ends]
}

# CLASSES
set classes {scan elevator stream_result ingress_egress other}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set start [path_start $inst]
  set ends [path_ends $inst]
  set names [concat [list $start] $ends]
  if {[regexp {^(port|pin):scan_in} $start] || ($start eq "flop" && $ends eq "flop.SI")
      || [lsearch -regexp $ends {^pin:scan_in}] >= 0} {
    set class scan
  } elseif {[lsearch -regexp $names {^(port|pin):elv_}] >= 0} {
    set class elevator
  } elseif {[lsearch -regexp $names {^(port|pin):(str|res)_}] >= 0} {
    set class stream_result
  } elseif {[lsearch -regexp $names {^port:(ing|egr)_}] >= 0} {
    set class ingress_egress
  } else {
    set class other
  }
  dict incr counts $class
}

puts [format "%-16s %7s" class buffers]
foreach class $classes {
  puts [format "%-16s %7d" $class [dict get $counts $class]]
}
puts [format "%-16s %7d" total $total]
