# ECO SCAN CHAINS
# The ECO stage inserts each new flop into the chain of a flop on its clock
# leaf. This stage walks every chain of the ECO database from its scan_out
# port back to its scan_in port, checks that the base's flops keep the
# base's order with only the new flops (ECO_FLOP, glob patterns) between
# them, and writes the chain file that the finish stage traces again. Each
# new flop inverts the bits behind it (SDFH has only QN), so the inversion
# column is taken from the ECO database, not from the base.
source flow/kit.tcl
foreach name {ECO_ODB ECO_BASE_CHAINS ECO_FLOP ECO_CHAINS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 270 "$name is not set"
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}
proc is_new {name} {
  foreach pattern $::env(ECO_FLOP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set base_file [open $::env(ECO_BASE_CHAINS)]
set header [gets $base_file]
set base_order {}
while {[gets $base_file line] >= 0} {
  lassign [split $line " "] chain position instance inverted
  if {![string match scan_out* $instance]} {
    dict lappend base_order $chain $instance
  }
}
close $base_file
if {[dict size $base_order] == 0} {
  utl::error FLW 271 "$::env(ECO_BASE_CHAINS) holds no chain"
}

set out [open $::env(ECO_CHAINS).new w]
puts $out $header
set new_flops 0
dict for {chain wanted} $base_order {
  set in_name "scan_in\[$chain\]"
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 272 "scan_out\[$chain\] is missing"
  }
  set path {}
  set seen {}
  set net [$out_port getNet]
  while {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $in_name] < 0} {
    if {[dict exists $seen [$net getName]]} {
      utl::error FLW 279 "chain $chain loops at net [$net getName]"
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 273 "chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend path [list flop [plain [$inst getName]]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      lappend path [list inverter [$inst getName]]
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 274 "chain $chain passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      utl::error FLW 275 "chain $chain ends on an open pin of [$inst getName]"
    }
  }
  set rows {}
  set base_flops {}
  set inversions 0
  foreach step [lreverse $path] {
    lassign $step kind name
    if {$kind eq "flop"} {
      lappend rows [list $name [expr {$inversions % 2 ? "yes" : "no"}]]
      if {[is_new $name]} {
        incr new_flops
      } else {
        lappend base_flops $name
      }
    }
    incr inversions
  }
  lappend rows [list "scan_out\[$chain\]" [expr {$inversions % 2 ? "yes" : "no"}]]
  if {$base_flops ne $wanted} {
    utl::error FLW 276 "chain $chain does not keep the base's order of its [llength $wanted] flops"
  }
  set position 0
  foreach row $rows {
    puts $out "$chain $position [join $row { }]"
    incr position
  }
}
close $out
if {$new_flops == 0} {
  utl::error FLW 277 "no new flop lies on a chain"
}
file rename -force $::env(ECO_CHAINS).new $::env(ECO_CHAINS)
utl::info FLW 278 "[dict size $base_order] chains keep the base's order, $new_flops new flops inserted"
