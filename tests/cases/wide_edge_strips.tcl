# A bad top floorplan for scripts/check_top_floorplan.tcl: the top's
# floorplan database with the reorder partition moved 2 um west, so that the
# fourth channel narrows to about 8 um and the strips at the two core edges
# together reach about 21.9 um, over the 20 um of the die's two 10 um
# strips. Written to BAD_ODB.
#
#   ODB=build/sjf_top/floorplan.odb BAD_ODB=/tmp/wide_edge_strips.odb \
#     openroad -no_init -exit tests/cases/wide_edge_strips.tcl
#   ODB=/tmp/wide_edge_strips.odb openroad -no_init -exit scripts/check_top_floorplan.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set reorder ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sjf_reorder"} {
    set reorder $inst
  }
}
if {$reorder eq ""} {
  error "no reorder partition in $::env(ODB)"
}
lassign [$reorder getLocation] x y
$reorder setPlacementStatus PLACED
$reorder setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
write_db $::env(BAD_ODB)
puts "wide_edge_strips: [$reorder getName] moved 2 um west"
