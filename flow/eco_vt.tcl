# VT SWAPS ON THE LAST SETUP PATHS
# After the repair round the routed ECO read -3.7 ps at SS on lane 1's
# window loads (run 19). Each cell on a path under the margin takes the
# SLVT flavour of its master, which has the same footprint and pins, so the
# routing stands. A swap that leaves its cell's output under the hold
# margin is taken back.
set checkpoint eco.odb
set tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

# A swapped cell's nets lose their parasitics in the session, so the SPEF is
# read again after every change. The wires stay as extracted.
proc read_extracted {} {
  read_spef -corner slow $::build_dir/eco_after.spef
  read_spef -corner fast $::build_dir/eco_after.spef
}

proc output_hold_slack {sta_cell} {
  set hold 1e9
  foreach pin [get_pins -of_objects $sta_cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $hold} {
      set hold $slack
    }
  }
  return $hold
}

read_extracted
report_corners vt_before

set vt_margin 5.0
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 10 \
                  -unique_paths_to_endpoint -slack_max $vt_margin] {
    foreach point [get_property $path points] {
      set sta_cell [get_cells -of_objects [get_property $point pin]]
      set inst [sta::sta_to_db_inst $sta_cell]
      set name [[$inst getMaster] getName]
      if {$inst ni $cells && ![string match SDF* $name] && ![string match ICG* $name]
          && [regexp {_ASAP7_75t_(L|R)$} $name]
          && [[ord::get_db] findMaster [regsub {(L|R)$} $name SL]] ne "NULL"} {
        lappend cells $inst
        set sta_cells($inst) $sta_cell
      }
    }
  }
  if {[llength $cells] == 0} {
    break
  }
  foreach inst $cells {
    set before($inst) [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [regsub {(L|R)$} [$before($inst) getName] SL]]
  }
  read_extracted
  set undone 0
  foreach inst $cells {
    if {[output_hold_slack $sta_cells($inst)] < $hold_margin} {
      $inst swapMaster $before($inst)
      incr undone
    }
  }
  if {$undone > 0} {
    read_extracted
  }
  incr swapped [expr {[llength $cells] - $undone}]
  utl::info FLW 240 "VT round $round: [llength $cells] cells on paths under $vt_margin ps, $undone taken back for hold, $swapped swapped in all"
}
report_corners vt
write_db $build_dir/eco_vt.odb
