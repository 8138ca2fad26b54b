# Swap every plain flop for its scan twin of the same drive and Vt. The odb
# edit stands in for scan_replace, which crashes on ASAP7. SDFH and SDFL have
# only QN, like the DFFHQN and DFFLQN that synthesis maps to, so the function
# is unchanged and the chains will invert.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm $scan_enable_name]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 10 "scan enable port $scan_enable_name is missing"
}
set scan_enable_net [$scan_enable_port getNet]

# The scan inputs wait on one tie until the chains are stitched. The net is
# kept out of repair, which would otherwise buffer it as a real high fanout.
set tie_master [$db findMaster $tie_low_cell]
set scan_tie [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$scan_tie findITerm L] connect $scan_tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect $scan_tie_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

$scan_tie_net setDoNotTouch 1

# LEFTOVER FLOPS
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 12 "[$inst getName] ($master_name) has no scan twin"
  }
}
utl::info FLW 13 "$swapped flops swapped for scan flops"
