set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# INPUTS
foreach name {DESIGN ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set design $::env(DESIGN)
set settings_file flow/$design/settings.tcl
foreach file [list $settings_file $::env(ODB)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 2
  }
}
source $settings_file
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  puts "FAIL: $::env(ODB) holds no block named $design"
  exit 2
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# UTILIZATION
# Standard cells, taps and macros over the core, with fill and decap left out.
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.1f%%)" $utilization $target_utilization]
if {abs($utilization - $target_utilization) > 1.0} {
  fail [format "utilization %.1f%% is more than a point from %.1f%%" $utilization $target_utilization]
}

# KEEP-OUTS
# Every macro carries a halo of at least the set width, and no row reaches into it.
set halo_dbu [ord::microns_to_dbu $macro_halo]
if {[llength $macros] == 0} {
  fail "no macros found"
}
foreach inst $macros {
  set name [plain [$inst getName]]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
    continue
  }
  if {[$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu ||
      [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
    fail "$name halo is under $macro_halo um"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] &&
        [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fail "row [$row getName] reaches into the keep-out of $name"
      break
    }
  }
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_layer [lindex [split $signal_layers -] 1]
if {$top_layer ne "M6"} {
  fail "signal layers are $signal_layers, the partitions route to M6"
}
set max_level [$block getMaxRoutingLayer]
set max_layer [$tech findRoutingLayer $max_level]
if {$max_layer eq "NULL" || [$max_layer getName] ne "M6"} {
  fail "the database routes signals up to level $max_level, not M6"
}
set supply_level [[$tech findLayer M7] getRoutingLevel]

# PINS
# Each port lies on its edge, and on M6 (west and east) or M5 (north and south).
proc edge_of {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
    if {[$box xMin] <= [$die xMin]} {
      return [list west $layer [$box yMin]]
    } elseif {[$box xMax] >= [$die xMax]} {
      return [list east $layer [$box yMin]]
    } elseif {[$box yMax] >= [$die yMax]} {
      return [list north $layer [$box xMin]]
    } elseif {[$box yMin] <= [$die yMin]} {
      return [list south $layer [$box xMin]]
    }
  }
  return [list none none 0]
}

if {$design eq "sjf_slice"} {
  set sides {
    in0_* west in1_* west ring_in_* west scan_in* west
    out0_* east out1_* east ring_out_* east scan_out* east
    drop* north clk north rst_n north scan_en north
  }
  set halves {in0_* upper in1_* lower out0_* upper out1_* lower}
} elseif {$design eq "sjf_reorder"} {
  set sides {
    in0_* west in1_* west ring_in_* west scan_in* west
    beat_* south scan_out* south
    drop_* north release_ptr* north ring_out_* north clk north rst_n north scan_en north
  }
  set halves {in0_* upper in1_* lower}
} else {
  puts "FAIL: no floorplan rules for $design"
  exit 2
}
set layer_of_side {west M6 east M6 north M5 south M5}

foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fail "supply $supply has no block pins"
  }
}

set checked 0
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    set pins [$bterm getBPins]
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $supply_level} {
          fail "supply pin $name is above M7"
        }
      }
    }
    continue
  }
  lassign [edge_of $bterm] side layer position
  set expected ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set expected $wanted
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no side in the rules"
    continue
  }
  incr checked
  if {$side ne $expected} {
    fail "port $name is on the $side edge, not $expected"
    continue
  }
  if {$layer ne [dict get $layer_of_side $side]} {
    fail "port $name is on $layer, not [dict get $layer_of_side $side]"
  }
  foreach {pattern half} $halves {
    if {[string match $pattern $name]} {
      set upper [expr {$position >= ([$die yMin] + [$die yMax]) / 2}]
      if {$upper != ($half eq "upper")} {
        fail "port $name is not in the $half half"
      }
    }
  }
}
puts "$checked signal ports checked"

# MACRO ORIENTATION
# The macro pins all lie on the master's west edge. A macro at the west core
# edge must face east (MY, or R180 when flipped), one at the east edge must face
# west (R0 or MX). Banks above the middle are the flipped ones.
proc macro_index {inst pattern} {
  if {[regexp $pattern [plain [$inst getName]] -> index]} {
    return $index
  }
  return -1
}
proc check_column {inst column} {
  global core core_middle_y
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set upper [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle_y}]
  if {$column eq "west"} {
    if {[$box xMin] != [$core xMin]} {
      fail "$name is not flush with the west core edge"
    }
    set wanted [expr {$upper ? "R180" : "MY"}]
  } else {
    if {[$box xMax] != [$core xMax]} {
      fail "$name is not flush with the east core edge"
    }
    set wanted [expr {$upper ? "MX" : "R0"}]
  }
  if {$orient ne $wanted} {
    fail "$name is $orient, expected $wanted"
  }
}

if {$design eq "sjf_slice"} {
  set banks 0
  set keysets 0
  foreach inst $macros {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
      incr banks
      set index [macro_index $inst $bank_index_pattern]
      if {$index < 0 || $index > 7} {
        fail "$name has no bank number"
        continue
      }
      check_column $inst [expr {$index < 4 ? "west" : "east"}]
    } elseif {$master eq $keyset_master} {
      incr keysets
      set index [macro_index $inst $keyset_index_pattern]
      set box [$inst getBBox]
      set upper [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle_y}]
      if {$index == 0 && !$upper || $index == 1 && $upper || $index < 0} {
        fail "$name is not in its lane's half"
      }
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set third [expr {[$core dx] / 3}]
      if {$centre_x < [$core xMin] + $third || $centre_x > [$core xMax] - $third} {
        fail "$name is outside the centre column"
      }
      set wanted [expr {$upper ? "MX" : "R0"}]
      if {[$inst getOrient] ne $wanted} {
        fail "$name is [$inst getOrient], expected $wanted"
      }
    } else {
      fail "$name ($master) is not a macro of the slice"
    }
  }
  if {$banks != 8 || $keysets != 2} {
    fail "found $banks banks and $keysets key-set copies, expected 8 and 2"
  }
} else {
  set records 0
  foreach inst $macros {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master ne $record_master} {
      fail "$name ($master) is not a macro of the reorder partition"
      continue
    }
    incr records
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMin] + [$core dx] / 2} {
      fail "$name is not on the west side"
    }
    # Both columns face the channel between them: the column flush with the
    # west edge is mirrored, the other keeps R0.
    set upper [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle_y}]
    set flush_west [expr {[$box xMin] == [$core xMin]}]
    set wanted [expr {$flush_west ? ($upper ? "R180" : "MY") : ($upper ? "MX" : "R0")}]
    if {[$inst getOrient] ne $wanted} {
      fail "$name is [$inst getOrient], expected $wanted"
    }
  }
  if {$records != 4} {
    fail "found $records record macros, expected 4"
  }
  set flush 0
  foreach inst $macros {
    if {[[$inst getBBox] xMin] == [$core xMin]} {
      incr flush
    }
  }
  if {$flush != 2} {
    fail "$flush record macros are flush with the west core edge, expected 2"
  }
}

# SCAN FLOPS
# Every flop is a scan flop whose SE pin reaches the scan_en port through
# buffers only, and whose SI pin is connected.
set scan_enable [$block findBTerm $scan_enable_name]
if {$scan_enable eq "NULL"} {
  fail "no port $scan_enable_name"
}
proc reaches_port {net port} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$bterm eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set scan_flops 0
set enable_cache {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  set name [plain [$inst getName]]
  if {![string match SDF* $master]} {
    fail "$name ($master) is not a scan flop"
    continue
  }
  incr scan_flops
  set se_net [[$inst findITerm SE] getNet]
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} {
    fail "$name has no scan input"
  }
  if {$se_net eq "NULL"} {
    fail "$name has no scan enable"
    continue
  }
  if {![dict exists $enable_cache $se_net]} {
    dict set enable_cache $se_net [reaches_port $se_net $scan_enable]
  }
  if {![dict get $enable_cache $se_net]} {
    fail "$name scan enable does not come from $scan_enable_name"
  }
}
puts "$scan_flops scan flops checked"
if {$scan_flops == 0} {
  fail "no flops found"
}

# VERDICT
if {[llength $failures] > 0} {
  puts "check_floorplan $design: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $design: passed"
