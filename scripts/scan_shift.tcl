proc fail {message} {
  puts "scan-shift: FAIL ($message)"
  exit 1
}

proc need_file {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

proc read_text {file} {
  need_file $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# OPTIONS
# -netlist and -chains take a changed copy in place of the level's own files.
set level ""
set netlist ""
set chain_file ""
set out_dir ""
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    -level {
      set arguments [lassign $arguments level]
    }
    -netlist {
      set arguments [lassign $arguments netlist]
    }
    -chains {
      set arguments [lassign $arguments chain_file]
    }
    -out {
      set arguments [lassign $arguments out_dir]
    }
    default {
      fail "unknown option $option"
    }
  }
}
if {$level eq ""} {
  fail "no level given (-level sjf_slice, sjf_reorder or sjf_top)"
}
if {$out_dir eq ""} {
  set out_dir build/checks/scan_shift/$level
}
if {$chain_file eq ""} {
  set chain_file build/$level/reports/scan_chains.txt
}
file mkdir $out_dir
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found"
}
source flow/kit.tcl

# NETLIST OF A LEVEL
# The final netlist once the level is finished. Before that, the newest
# database from scan stitching on is written out, because the tree stage
# stitches the chains again and rewrites the chain report.
proc level_netlist {level out_dir} {
  if {[file exists build/$level/final.v]} {
    puts "scan-shift: $level from build/$level/final.v"
    return build/$level/final.v
  }
  set newest ""
  foreach stage {chains cts grt route} {
    set database build/$level/$stage.odb
    if {[file exists $database] && ($newest eq "" || [file mtime $database] > [file mtime $newest])} {
      set newest $database
    }
  }
  if {$newest eq ""} {
    fail "$level has neither final.v nor a database with stitched chains"
  }
  set netlist $out_dir/${level}_netlist.v
  puts "scan-shift: $level from $newest"
  file delete -force $netlist
  if {[catch {exec openroad -no_init -exit -threads 4 << "read_db $newest\nwrite_verilog $netlist\n" \
      > $out_dir/${level}_netlist.log 2>@1}] || ![file exists $netlist]} {
    fail "openroad could not write a netlist from $newest, see $out_dir/${level}_netlist.log"
  }
  return $netlist
}

if {$netlist eq ""} {
  set netlist [level_netlist $level $out_dir]
} else {
  puts "scan-shift: $level from $netlist"
}
set netlist_text [read_text $netlist]

# CHAIN REPORT
# Rows of chain, position, instance and inverted. The last row of a chain
# names its scan output port, and its position is the chain length.
set chains {}
set lines [split [string trim [read_text $chain_file]] \n]
if {[lindex $lines 0] ne "chain position instance inverted"} {
  fail "$chain_file does not start with the chain report header"
}
foreach line [lrange $lines 1 end] {
  if {[llength $line] != 4} {
    fail "$chain_file has a malformed row: $line"
  }
  lassign $line chain position instance inverted
  set rows [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
  if {$position != [llength $rows] || $inverted ni {yes no}} {
    fail "$chain_file row out of order or malformed: $line"
  }
  dict lappend chains $chain [list $instance $inverted]
}
if {[dict size $chains] == 0} {
  fail "$chain_file lists no chain"
}

# PARTITION SEGMENTS
# At the top a row may name a partition instance, which the chain enters at
# scan_in[k] and leaves at scan_out[k] of the partition's own chain k. The
# top's report counts the inversions between its own ports and cells only, so
# a segment adds the flops and the output inversion of the partition's chain
# from the partition's own report.
set partition_instances {}
foreach {match master instance} [regexp -all -line -inline \
    {^\s+(sjf_slice|sjf_reorder)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(} $netlist_text] {
  dict set partition_instances [string trimleft $instance \\] $master
}
set partition_chains {}
foreach master [lsort -unique [dict values $partition_instances]] {
  set partition_rows {}
  set partition_lines [split [string trim [read_text build/$master/reports/scan_chains.txt]] \n]
  foreach line [lrange $partition_lines 1 end] {
    if {[llength $line] != 4} {
      fail "build/$master/reports/scan_chains.txt has a malformed row: $line"
    }
    lassign $line chain position instance inverted
    dict lappend partition_rows $chain [list $instance $inverted]
  }
  dict for {chain rows} $partition_rows {
    lassign [lindex $rows end] out_port inverted
    if {$out_port ne "scan_out\[$chain\]"} {
      fail "chain $chain of $master ends on $out_port, not on scan_out\[$chain\]"
    }
    dict set partition_chains $master $chain [list [expr {[llength $rows] - 1}] [expr {$inverted eq "yes"}]]
  }
}

set chain_ids [lsort -dictionary [dict keys $chains]]
set lengths {}
set inversions {}
set out_ports {}
set report_flops {}
set partition_segments {}
set segments 0
foreach chain $chain_ids {
  set rows [dict get $chains $chain]
  lassign [lindex $rows end] out_port inverted
  if {![string match scan_*out* $out_port]} {
    fail "chain $chain ends on $out_port, not on a scan output port"
  }
  set length [expr {[llength $rows] - 1}]
  set inversion [expr {$inverted eq "yes"}]
  foreach row [lrange $rows 0 end-1] {
    set instance [lindex $row 0]
    if {[dict exists $partition_instances $instance]} {
      set master [dict get $partition_instances $instance]
      if {![dict exists $partition_chains $master $chain]} {
        fail "chain $chain passes $instance, but $master has no chain $chain"
      }
      lassign [dict get $partition_chains $master $chain] partition_length partition_inversion
      incr length [expr {$partition_length - 1}]
      set inversion [expr {$inversion ^ $partition_inversion}]
      dict incr partition_segments "$instance $chain"
      incr segments
    } else {
      dict incr report_flops $instance
    }
  }
  lappend lengths $length
  lappend inversions $inversion
  lappend out_ports $out_port
}
if {$segments > 0} {
  dict for {segment count} $partition_segments {
    if {$count != 1} {
      fail "partition segment $segment is listed $count times in $chain_file"
    }
  }
  puts "scan-shift: $segments partition segments, from the partitions' own chain reports"
}

# NETLIST AGAINST THE REPORT
# Every scan flop of the level must be on one chain of the report and every
# flop of the report must be a scan flop of the netlist.
set masters {}
set netlist_flops {}
foreach {match master instance} [regexp -all -line -inline \
    {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(} $netlist_text] {
  dict incr masters $master
  if {[string match SDF* $master]} {
    dict set netlist_flops [string trimleft $instance \\] 1
  }
}
dict for {instance count} $report_flops {
  if {$count != 1} {
    fail "$instance is listed $count times in $chain_file"
  }
  if {![dict exists $netlist_flops $instance]} {
    fail "$instance of $chain_file is no scan flop of $netlist"
  }
}
dict for {instance unused} $netlist_flops {
  if {![dict exists $report_flops $instance]} {
    fail "scan flop $instance of $netlist is on no chain of $chain_file"
  }
}
puts "scan-shift: [dict size $chains] chains and [dict size $report_flops] scan flops in $chain_file, all in the netlist"

# PARTITIONS
# A level that instantiates another level is simulated with that level's own
# netlist, since its chains pass through it.
set sources [list $netlist]
foreach partition {sjf_slice sjf_reorder} {
  if {$partition ne $level && [dict exists $masters $partition]} {
    set partition_netlist [level_netlist $partition $out_dir]
    lappend sources $partition_netlist
    foreach {match master} [regexp -all -line -inline \
        {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(} [read_text $partition_netlist]] {
      dict incr masters $master
    }
  }
}

# CELL MODELS
# Yosys builds the combinational cells and flops from their Liberty
# functions. It leaves out the clock gate, whose model is written here:
# a latch open while CLK is low holds ENA | SE, and GCLK is CLK AND that latch.
set cell_models $out_dir/asap7_cells.v
set yosys_script ""
foreach lib $corner_libs {
  need_file $lib
  append yosys_script "read_liberty -ignore_miss_func -ignore_miss_dir $lib\n"
}
append yosys_script "write_verilog -noattr $cell_models\n"
write_text $out_dir/cell_models.ys $yosys_script
if {[catch {exec env TMPDIR=/tmp yosys -q -l $out_dir/cell_models.log -s $out_dir/cell_models.ys}]} {
  fail "yosys could not build the cell models, see $out_dir/cell_models.log"
}

set extra_models ""
foreach master [lsort [dict keys $masters]] {
  if {[string match ICG* $master]} {
    append extra_models "module $master (input CLK, input ENA, input SE, output GCLK);\n"
    append extra_models "  reg enable_latched;\n"
    append extra_models "  always @(CLK or ENA or SE)\n"
    append extra_models "    if (!CLK)\n"
    append extra_models "      enable_latched = ENA | SE;\n"
    append extra_models "  assign GCLK = CLK & enable_latched;\n"
    append extra_models "endmodule\n\n"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    append extra_models "module $master ();\nendmodule\n\n"
  }
}
write_text $out_dir/extra_models.v $extra_models

# PORT MAP
# Clocks run at the shift period, resets are held inactive and both test
# inputs high. Every other input takes fresh random bits each cycle, because
# no functional value may reach a chain in shift mode.
set connections {}
set noise_width 0
set chain_ports {}
if {![regexp "(?:^|\n)module $level\\M.*?\nendmodule" $netlist_text level_text]} {
  fail "$netlist has no module $level"
}
foreach {match direction range port} [regexp -all -line -inline \
    {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $level_text] {
  set bits {}
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend bits "$port\[$bit\]"
    }
  } else {
    lappend bits $port
  }
  set signals {}
  foreach bit $bits {
    set out_chain [lsearch -exact $out_ports $bit]
    set in_chain [lsearch -exact $out_ports [string map {_in _out} $bit]]
    if {$direction eq "output"} {
      if {$out_chain >= 0} {
        lappend signals "chain_out\[$out_chain\]"
      } elseif {[string match scan_*out* $port]} {
        fail "$bit of the netlist is on no chain of $chain_file"
      } else {
        lappend signals ""
      }
    } elseif {$port in {clk clk_core clk_ring}} {
      lappend signals clock
    } elseif {[string match rst* $port]} {
      if {![string match *_n $port]} {
        fail "reset $port is not active low, so its inactive level is unknown"
      }
      lappend signals "1'b1"
    } elseif {$port in {scan_en scan_mode}} {
      lappend signals "1'b1"
    } elseif {[string match scan_*in* $port]} {
      if {$in_chain < 0} {
        fail "$bit of the netlist is on no chain of $chain_file"
      }
      lappend signals "chain_in\[$in_chain\]"
      lappend chain_ports $bit
    } else {
      lappend signals "noise\[$noise_width\]"
      incr noise_width
    }
  }
  if {[lsearch -exact -not $signals ""] < 0} {
    dict set connections $port ""
  } elseif {[llength $signals] == 1} {
    dict set connections $port [lindex $signals 0]
  } else {
    dict set connections $port "{[join $signals {, }]}"
  }
}
if {[llength $chain_ports] != [llength $chain_ids]} {
  fail "the netlist has [llength $chain_ports] scan inputs for [llength $chain_ids] chains"
}

# BENCH SETUP
set setup "package scan_shift_setup;\n"
append setup "  localparam int CHAINS = [llength $chain_ids];\n"
append setup "  localparam int NOISE_W = [expr {max(1, $noise_width)}];\n"
append setup "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append setup "  localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};\n"
append setup "endpackage\n"
write_text $out_dir/scan_shift_setup.sv $setup

set wrapper "module scan_shift_dut (\n"
append wrapper "  input  logic clock,\n"
append wrapper "  input  logic \[[llength $chain_ids]-1:0\] chain_in,\n"
append wrapper "  output logic \[[llength $chain_ids]-1:0\] chain_out,\n"
append wrapper "  input  logic \[[expr {max(1, $noise_width)}]-1:0\] noise\n"
append wrapper ");\n\n"
append wrapper "  $level u_level (\n"
set port_lines {}
dict for {port signal} $connections {
  lappend port_lines "    .$port ($signal)"
}
append wrapper [join $port_lines ",\n"]
append wrapper "\n  );\n\nendmodule\n"
write_text $out_dir/scan_shift_dut.v $wrapper

foreach chain $chain_ids out_port $out_ports length $lengths inverted $inversions index [lsearch -all $chain_ids *] {
  puts [format "scan-shift: chain %s (bench %d) to %s, %d flops, inverted %s" $chain $index $out_port $length \
    [expr {$inverted ? "yes" : "no"}]]
}

# BUILD
set macro_models [lsort [glob -nocomplain model/macros/*.v]]
set bench tests/scan_shift/sjf_scan_shift_tb.sv
foreach file [concat $macro_models $bench] {
  need_file $file
}
set build_dir $out_dir/obj
file delete -force $build_dir
set start [clock milliseconds]
if {[catch {exec verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module sjf_scan_shift_tb -Mdir $build_dir -o scan_shift \
    $out_dir/scan_shift_setup.sv $cell_models $out_dir/extra_models.v {*}$macro_models {*}$sources \
    $out_dir/scan_shift_dut.v $bench > $out_dir/build.log 2>@1}]} {
  puts [exec tail -20 $out_dir/build.log]
  fail "verilator could not build the bench, see $out_dir/build.log"
}
puts [format "scan-shift: bench built in %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# SIMULATE
set start [clock milliseconds]
set status [catch {exec $build_dir/scan_shift +seed=1 > $out_dir/sim.log 2>@1}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set log_lines [split [read_text $out_dir/sim.log] \n]
foreach line [lsearch -all -inline -regexp $log_lines {^chain }] {
  puts "scan-shift: $line"
}
set verdict [lsearch -inline -regexp $log_lines {^SCAN-SHIFT (PASS|FAIL)}]
if {$verdict eq ""} {
  puts [exec tail -20 $out_dir/sim.log]
  fail "no verdict from the bench, see $out_dir/sim.log"
}
puts $verdict
puts [format "scan-shift: simulation took %.1f s" $seconds]
if {$status != 0 || ![string match "SCAN-SHIFT PASS*" $verdict]} {
  fail "see $out_dir/sim.log"
}
puts "scan-shift: PASS"
