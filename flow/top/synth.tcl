yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# LIBRARIES
set synthesis_libs [liberty_files ss $synthesis_tags]
foreach lib $synthesis_libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# RTL
# The clock gate wrapper is read as the kit's ICG cell, so its RTL latch is left out.
read_verilog $flow_dir/common/clock_gate_cell.v

set rtl_files {}
foreach file $::env(RTL_FILES) {
  if {[file tail $file] ne "clock_gate.sv"} {
    lappend rtl_files $file
  }
}
# The tile is a hardened block. Only its ports are read here, so synthesis needs none of its views.
read_slang -D SYNTHESIS --top $top --keep-hierarchy --blackboxed-module $tile_module {*}$rtl_files
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The hierarchy is kept until every module is mapped, so each cell's name begins with its
# instance path and placement can fence the hub and the stations by name.
synth -top $top -run :fine
synth -top $top -run fine:check -extra-map +/choices/kogge-stone.v
opt -purge
# Registers take the names of the signals they drive, so paths and chains can be read.
yosys rename -wire

# FLOPS
# The reset synchroniser asserts asynchronously, so its two flops become DFFASRHQNx1. They
# stay out of the scan chains. Every other flop is DFFHQNx1.
set flop_dont_use [lsearch -all -inline -not $dont_use_cells DFFASR*]
dfflibmap -liberty [lindex [liberty_files ss $primary_vt] end] \
  {*}[concat {*}[lmap cell $flop_dont_use {list -dont_use $cell}]]
opt

# COMBINATIONAL MAPPING
# Mapped for delay at the slow corner. SLVT is left to the placer's repair.
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle

abc -D $clock_period_ps -constr $constraint_file \
  {*}[concat {*}[lmap lib $synthesis_libs {list -liberty $lib}]] \
  {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

setundef -zero
splitnets
opt_clean -purge

# CHECKS AND REPORTS
# The statistics are taken by module, so the hub's own area sizes its foot.
tee -o $out_dir/synth_check.txt check -mapped
tee -o $out_dir/synth_stat.txt stat -top $top {*}[concat {*}[lmap lib $synthesis_libs {list -liberty $lib}]]
check -assert -mapped

# Unnamed cells get public names first, so that flattening puts the instance path in front.
yosys rename -enumerate -pattern _%_ t:*
flatten
opt_clean -purge

# TIE CELLS
# Constants are tied once the hierarchy is flat, so that a constant on a port that the
# module leaves unread gets no tie cell.
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
yosys rename -enumerate -pattern tie_%_ t:*

# Every tile instance must keep the name that the floorplan places.
foreach name $tile_instances {
  select -assert-count 1 $top/c:$name
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
