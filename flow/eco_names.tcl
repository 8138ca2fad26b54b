# ECO REGISTER NAMES
# The ECO stage names each new flop after its register in the synthesized
# netlist, as written there (u_ring.older_first$_SDFFE_PN0P_), while the base's cells
# carry the escaped form that the flow's netlist reader gives them
# (g_front\[0\].u_front...). Written out, the plain brackets read as a bus
# index: sign-off's extraction found no parasitics for the nets on such
# cells' pins. This stage gives every cell that the base lacks the
# escaped form, and writes the ECO database that the finish stage reads.
source flow/kit.tcl
foreach name {ECO_ODB ECO_BASE_ODB ECO_NAMED_ODB} {
  if {![info exists ::env($name)]} {
    utl::error FLW 290 "$name is not set"
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base_block [[$base_db getChip] getBlock]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set escaped [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
  if {[$base_block findInst $name] ne "NULL" || $escaped eq $name} {
    continue
  }
  if {[$block findInst $escaped] ne "NULL"} {
    utl::error FLW 291 "$escaped is taken already"
  }
  $inst rename $escaped
  incr renamed
}
write_db $::env(ECO_NAMED_ODB)
utl::info FLW 292 "$renamed new cells named in the base's escaped form"
