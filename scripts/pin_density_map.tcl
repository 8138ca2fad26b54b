# Pin density of a placed database, as a map of 5 um bins.
# Usage: DB=build/sjf_slice/placed.odb openroad -no_init -exit scripts/pin_density_map.tcl
# Each bin shows the connected signal pins of the standard cells whose centre
# lies in it, per um2 and divided by four (0 to 9, # for 40 and more), with
# north up. The lines after the map give the bins of 20 pins per um2 and more,
# and how many cells that drive a bank's write-data pins (wd_in) or read a
# bank's read-data pins (rd_out) stand in them.
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  puts "pin-density-map: FAIL (no readable database in DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set hot_pins [expr {20 * 25}]

proc bin_of {inst} {
  set box [$inst getBBox]
  return "[expr {([$box xMin] + [$box xMax]) / 2 / $::bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $::bin}]"
}

array set pins {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  set key [bin_of $inst]
  set pins($key) [expr {[info exists pins($key)] ? $pins($key) + $count : $count}]
}
if {$cells == 0} {
  puts "pin-density-map: FAIL (no standard cell in $::env(DB))"
  exit 1
}

set die [$block getDieArea]
set columns [expr {[$die xMax] / $bin + 1}]
set rows [expr {[$die yMax] / $bin + 1}]
puts "signal pins per um2 / 4 in 5 um bins, north up, $::env(DB)"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line [format "%3d " [expr {$y * 5}]]
  for {set x 0} {$x < $columns} {incr x} {
    set count [expr {[info exists pins($x,$y)] ? $pins($x,$y) : 0}]
    set level [expr {int($count / 25.0 / 4)}]
    append line [expr {$count == 0 ? "." : ($level > 9 ? "#" : $level)}]
  }
  puts $line
}

set hot {}
set hot_total 0
set peak 0
foreach key [array names pins] {
  set peak [expr {max($peak, $pins($key))}]
  if {$pins($key) >= $hot_pins} {
    dict set hot $key 1
    incr hot_total $pins($key)
  }
}
puts [format "bins of 20 pins per um2 or more: %d, with %d pins; peak %.1f pins per um2" \
  [dict size $hot] $hot_total [expr {$peak / 25.0}]]
foreach {pin_pattern role} {wd_in* driver rd_out* load} {
  set seen {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock] || ($role eq "driver" && ![$other isOutputSignal])} {
          continue
        }
        dict set seen [$cell getName] [dict exists $hot [bin_of $cell]]
      }
    }
  }
  set in_hot [llength [lsearch -all [dict values $seen] 1]]
  puts "cells on $pin_pattern ($role): [dict size $seen], $in_hot of them in those bins"
}
