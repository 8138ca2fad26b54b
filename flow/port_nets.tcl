# PORT NET NAMES
# Port buffers move a port onto a net of their own, and the net that fed the
# port keeps the port's name. Where that net also feeds logic, write_verilog
# writes it under the port's name beside the port's own assign, and the
# netlist joins two drivers in a loop (the reorder's beat_keep[8], run 07).
# Such a net takes a suffix before any netlist or parasitics are written.
proc rename_port_named_nets {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
      continue
    }
    set new_name ${name}_core
    if {[$block findNet $new_name] ne "NULL"} {
      utl::error FLW 120 "cannot rename net $name: $new_name exists"
    }
    $net rename $new_name
    incr renamed
  }
  utl::info FLW 121 "$renamed nets named like a port they do not carry renamed"
}
