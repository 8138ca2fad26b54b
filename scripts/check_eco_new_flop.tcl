foreach name {ECO_BASE_ODB ECO_ODB} {
  if {![file exists $::env($name)]} {
    utl::error FLW 190 "$::env($name) does not exist"
  }
}
read_db $::env(ECO_ODB)
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set base_block [[$base_db getChip] getBlock]

# NEW FLOPS
# ECO_FLOP lists the names (glob patterns) of the ECO's new registers. Every
# flop of the ECO database that the base does not have must match one of
# them, and each pattern must match at least one such flop.
proc is_flop {inst} {
  return [expr {[llength [[$inst getMaster] getMTerms]] > 0 && [$inst findITerm CLK] ne "NULL"
    && ![string match ICG* [[$inst getMaster] getName]]}]
}
set patterns $::env(ECO_FLOP)
if {[llength $patterns] == 0} {
  utl::error FLW 200 "ECO_FLOP names no register"
}
set flops {}
set matched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_flop $inst] || [$base_block findInst [$inst getName]] ne "NULL"} {
    continue
  }
  set pattern_hit ""
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set pattern_hit $pattern
      break
    }
  }
  if {$pattern_hit eq ""} {
    utl::error FLW 201 "[$inst getName] is a new flop that ECO_FLOP does not name"
  }
  dict incr matched $pattern_hit
  lappend flops $inst
}
foreach pattern $patterns {
  if {![dict exists $matched $pattern]} {
    utl::error FLW 191 "no new flop matches $pattern"
  }
}
puts "ECO FLOP: [llength $flops] new flops"

foreach flop $flops {
  set name [$flop getName]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    utl::error FLW 192 "$name is a [[$flop getMaster] getName], no rising-edge scan flop"
  }

  # CLOCK LEAF
  # A buffered net of the base that already clocked flops there.
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 194 "$name/CLK is open"
  }
  set base_net [$base_block findNet [$clock_net getName]]
  if {$base_net eq "NULL" || [$base_net getSigType] ne "CLOCK"} {
    utl::error FLW 195 "$name is clocked by [$clock_net getName], no clock net of the base"
  }
  set base_flops 0
  foreach iterm [$base_net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr base_flops
    }
  }
  set driver [$base_net getFirstOutput]
  if {$base_flops == 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 196 "[$clock_net getName] is no buffered leaf that clocked flops in the base"
  }
  puts "ECO FLOP: $name on leaf [$clock_net getName], which clocked $base_flops flops in the base"

  # SCAN ENABLE
  set enable_net [[$flop findITerm SE] getNet]
  set net $enable_net
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [lindex [lmap port [$net getBTerms] {$port getName}] 0] ne "scan_en"} {
    utl::error FLW 197 "$name/SE does not come from scan_en"
  }

  # SCAN CHAIN
  # Back from SI to a scan_in port, then on from QN to a scan_out port.
  proc walk_back {net} {
    set steps 0
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [incr steps] > 100000} {
        return ""
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name]} {
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
      if {$net eq "NULL"} {
        return ""
      }
    }
    return [[lindex [$net getBTerms] 0] getName]
  }

  # The QN net also feeds logic, so every path through SI pins, buffers and
  # inverters is followed until one reaches a scan_out port.
  proc walk_on {start} {
    set queue [list $start]
    set seen {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [$port getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set next NULL
        if {[string match SDF* $master_name] && $pin eq "SI"} {
          set next [[$inst findITerm QN] getNet]
        } elseif {[regexp {^(BUF|INV)} $master_name] && $pin eq "A"} {
          set next [[$inst findITerm Y] getNet]
        }
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    return ""
  }

  set scan_in [walk_back [[$flop findITerm SI] getNet]]
  set scan_out [walk_on [[$flop findITerm QN] getNet]]
  if {![string match scan_in* $scan_in] || $scan_out eq ""} {
    utl::error FLW 198 "$name lies on no chain from a scan_in to a scan_out port"
  }
  puts "ECO FLOP: $name on the chain from $scan_in to $scan_out"
}
puts "ECO FLOP: PASS, [llength $flops] new flops on base leaves and scan chains"
