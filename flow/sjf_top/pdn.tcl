source flow/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

read_db $build_dir/floorplan.odb

# The platform gives M8 and M9 no resistance, and the grid checks stop
# without one (PSM-0021).
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 to M7 straps serve the top's own rows in the strips and
# channels, and pdngen cuts them at the partitions, whose abstracts block M1
# to M7. M8 and M9 cover the whole die and carry nothing but supply.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart against a 45 nm rule, and default V8
# arrays break the GDS wires check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# Each partition brings its supply up to M7 straps, which the top's M8 straps
# cross and drop vias onto.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $partition_masters [$master getName]] < 0} {
    lappend partition_masters [$master getName]
  }
}
define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# CHECKS
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 41 "$unconnected supply pins are not connected"
}
check_power_grid -net VDD -error_file $build_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/pdn_vss.rpt

write_db $build_dir/pdn.odb
