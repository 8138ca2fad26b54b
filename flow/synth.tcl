yosys -import

source flow/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
source flow/$design/settings.tcl
file mkdir $build_dir/reports

# LIBRARIES
set lib_args {}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# The clock gates are instantiated by hand and must reach the netlist as they are.
setattr -set keep 1 t:ICG*

# Register copies that the RTL makes on purpose (keep_registers in the level's
# settings: a selection and the number of registers it must match). Without
# keep, synthesis merges equal registers back into one.
if {[info exists keep_registers]} {
  yosys proc
  foreach {selection count} $keep_registers {
    select -assert-count $count {*}$selection
    setattr -set keep 1 {*}$selection
  }
}

# GENERIC SYNTHESIS
# No adder map: the platform's FAx1 and HAxp5 mapping costs more delay than ABC
# gives back at this clock, so adders stay with ABC.
synth -top $design -flatten -noabc -extra-map $orfs_dir/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# FLOPS
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $buffer_cell"
puts $constraint "set_load 3.898"   ;# four BUFx2 inputs
close $constraint
abc -script $orfs_dir/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# REPORTS
tee -o $build_dir/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# The front end copies every parameter of a black box, local ones included,
# onto its instances. The partition netlists take none, so they are stripped.
if {[llength $black_boxes] > 0} {
  set netlist_file [open $build_dir/synth.v]
  set netlist [read $netlist_file]
  close $netlist_file
  foreach module $black_boxes {
    regsub -all "\n  $module #\\(\n.*?\n  \\) " $netlist "\n  $module " netlist
  }
  set netlist_file [open $build_dir/synth.v w]
  puts -nonewline $netlist_file $netlist
  close $netlist_file
}

# SUMMARY
set stat_file [open $build_dir/reports/synth_stat.txt]
set stat_text [read $stat_file]
close $stat_file
set cells 0
set flops 0
set area 0.0
foreach line [split $stat_text \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    set cells $count
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+(DFF|SDF)\S+$} $line -> count]} {
    incr flops $count
  } elseif {[regexp {Chip area for module '\\?[^']+': ([0-9.]+)} $line -> value]} {
    set area $value
  }
}
puts "SYNTH $design: $cells cells, $flops flops, area [format %.1f $area] um2 (macros included)"
