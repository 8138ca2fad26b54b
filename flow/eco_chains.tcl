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
source flow/scan_walk.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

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
  set out_name "scan_out\[$chain\]"
  set steps [walk_scan_chain $block $chain $out_name "scan_in\[$chain\]"]
  set base_flops {}
  foreach step $steps {
    lassign $step kind name
    if {$kind ne "flop"} {
      continue
    }
    if {[is_new $name]} {
      incr new_flops
    } else {
      lappend base_flops $name
    }
  }
  if {$base_flops ne $wanted} {
    utl::error FLW 276 "chain $chain does not keep the base's order of its [llength $wanted] flops"
  }
  set position 0
  foreach row [scan_chain_rows $steps $out_name] {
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
