set check_name vt-mix
proc fail {message} {
  puts "$::check_name: FAIL ($message)"
  exit 1
}

# INPUTS
# ODB names the placed or routed database. SLVT_LIMIT is the largest SLVT share in percent.
if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail "ODB is not set"
}
set odb_file $::env(ODB)
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}

set slvt_limit 28.0
if {[info exists ::env(SLVT_LIMIT)] && $::env(SLVT_LIMIT) ne ""} {
  set slvt_limit $::env(SLVT_LIMIT)
  if {![string is double -strict $slvt_limit]} {
    fail "SLVT_LIMIT $slvt_limit is not a number"
  }
}

if {[catch {read_db $odb_file} message]} {
  fail "cannot load $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
set check_name "vt-mix [$block getName]"

# COUNT BY FLAVOUR
# Taps, fill and decap carry no logic and are left out of the share, as are the macros.
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
foreach {suffix flavour} $flavours {
  set count($flavour) 0
}
set macros 0
set physical 0
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
    incr count([dict get $flavours $suffix])
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}

# REPORT
set total [llength $unknown]
foreach {suffix flavour} $flavours {
  incr total $count($flavour)
}
if {$total == 0} {
  fail "no standard cells in $odb_file"
}

puts "[$block getName] from $odb_file"
puts [format "%-8s %8s %7s" flavour cells share]
foreach {suffix flavour} $flavours {
  puts [format "%-8s %8d %6.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
if {[llength $unknown] > 0} {
  puts [format "%-8s %8d %6.2f%%" unknown [llength $unknown] [expr {100.0 * [llength $unknown] / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "left out: $physical tap, fill and decap cells, $macros macros"

set slvt_share [expr {100.0 * $count(SLVT) / $total}]
if {[llength $unknown] > 0} {
  foreach cell [lrange $unknown 0 9] {
    puts "no threshold flavour: $cell"
  }
  fail "flavour unknown for [llength $unknown] of $total cells"
}
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT %.2f%% of %d cells, above %s%%" $slvt_share $total $slvt_limit]
}
puts [format "$check_name: PASS (SLVT %.2f%% of %d cells, limit %s%%)" $slvt_share $total $slvt_limit]
