set checkpoint base.odb
set tree_built 1
source flow/load_corners.tcl
source flow/eco_cones.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 150 "the base database is not fully routed"
}

# FILL
# A finished base carries fillers, which hold the sites that new cells need.
# The finish stage fills again.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
if {$fillers > 0} {
  remove_fillers
}

# BASE STATE
# Masters and places of every cell, and the pins of every net. A net whose
# pins, or whose cells' places, change loses its wires and is routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set base_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_nets [$net getName] [net_signature $net]
  }
}
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ROUTING SESSION
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CHANGED ENDPOINTS
# Registers, clock gates and SRAMs match by name. Each cone is judged by its
# function over random words at the cut points, so the gates and nets inside
# need not match.
set eco_netlist $::env(ECO_NETLIST)
read_block_graph $block
read_netlist_graph $eco_netlist
set proof_patterns {}
start_simulation 1
set changed [differing_endpoints base eco]
set changed_file [open $reports/eco_function_endpoints.txt w]
foreach endpoint $changed {
  puts $changed_file [lindex $endpoint 0]
}
close $changed_file
utl::info FLW 151 "[llength $changed] endpoints changed against $eco_netlist"

# PATCH
# Each round plans the patch from the words, applies it in an ECO journal
# and has ABC prove it. A difference undoes the round, and its
# counterexample joins the words of the next: random words miss differences
# that a mask hides (the MODE read-back bit sits behind an OR of wider
# terms), and two rare decodes can share one word.
# Every round draws the same random words, from seed 1, and adds the
# counterexamples so far. Words drawn anew in each round (seed = round) let
# the plan find the grant's cut in one round and miss it in the next: on the
# slice with the insert buffer, round 1 replaced 3 base nets (70 cells) and
# rounds 2 to 5 replaced 229 to 278 (983 to 1,187 cells), each failing with a
# new counterexample; with round 1's words and its counterexample, round 2
# replaced 4 base nets and was proved with 93 cells.
set eco_inverter INVx2_ASAP7_75t_$primary_vt
for {set round 1} {1} {incr round} {
  if {$round > 1} {
    start_simulation 1
  }
  hold_new_registers
  odb::dbDatabase_beginEco $block
  set reconnect [plan_patch]
  set touched {}
  foreach connection $reconnect {
    lassign $connection inst_name pin net_name
    set net [odb_net_named $net_name]
    if {$inst_name eq "PORT"} {
      set bterm [$block findBTerm $pin]
      dict set touched [[$bterm getNet] getName] 1
      $bterm disconnect
      $bterm connect $net
    } else {
      set iterm [$odb_inst($inst_name) findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbDatabase_endEco $block
  utl::info FLW 152 "round $round: [llength $new_cells] cells made, [llength $reconnect] pins moved to new cones"

  forget_base_graph
  read_block_graph $block
  set counterexample [prove_patch $build_dir/proof]
  if {$counterexample eq ""} {
    break
  }
  if {$round == 8} {
    utl::error FLW 154 "the patch is still unproved after $round rounds"
  }
  odb::dbDatabase_undoEco $block
  forget_base_graph
  read_block_graph $block
  lappend proof_patterns $counterexample
}
utl::info FLW 155 "the patch is proved equal to $eco_netlist in round $round"

# DEAD LOGIC
# A base net left without loads takes its driver with it, back through the
# cone, as long as the driver is combinational and off the clock tree.
set removed_cells {}
set queue [dict keys $touched]
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set driver_iterm NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver_iterm eq "NULL"} {
    continue
  }
  set inst [$driver_iterm getInst]
  if {[cell_function [[$inst getMaster] getName]] eq "cut"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {![$iterm isOutputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
      lappend queue [$input_net getName]
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 153 "[llength $removed_cells] base cells left dead and removed"

# PLACES OF THE NEW CELLS
# The new cells are placed as one quadratic system over their nets, with
# every base cell held. Averaging each cell over the cells it connects to,
# four rounds, left chains of new cells spread along the 150 um between
# lane 0's window flops and lane 1's head flops (the ECO on the run-10 base
# copy: eco_511 and eco_509 each drove some 25 fF of wire at 220 to 250 ps
# of slew, -413.2 ps on the loop). Three things keep the cone together:
# a net between new cells weighs four times a net to a base pin; a new cell
# that reads a base net ties to that net's driver alone, since it joins the
# existing wires there; and a cell that still stands more than 30 um from
# such a driver after half the rounds weighs that tie at a twentieth, since
# a buffer at the driver will carry that wire (BUFFERS AT FAR DRIVERS).
# Before sizing, with the base extracted and the changed nets on placement
# estimates, this placement and those buffers left the loop at -142.9 ps,
# where the old placement after its sizing left -201.5 ps (the ECO on the
# signed-off base, before routing). Routed and extracted, the long nets cost
# far more than their estimates: the loop read +11.6 ps before routing and
# -149.0 ps after it, where a buffer at one of lane 1's head flops drove
# 44.7 fF to the cone and the NAND2 it feeds took 229 ps (the ECO on the
# signed-off base).
set place_weights {new 4.0 fixed 1.0 tap 1.0}
set far_driver [ord::microns_to_dbu 30]
set far_weight 0.05

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_base_net {net} {
  return [dict exists $::base_nets [$net getName]]
}

# The ties of each new cell, as {other weight kind}: other is a new cell or
# a fixed point {x y}, kind is new, fixed (a base pin on a net of the cone)
# or tap (the driver of a base net that the cell reads). Clock and scan
# pins do not count, nor nets of more than 16 pins.
proc new_cell_ties {new_cells} {
  set ties {}
  set is_new {}
  set nets {}
  foreach cell $new_cells {
    dict set is_new $cell 1
    dict set ties $cell {}
  }
  foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
          && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set driver NULL
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      lappend pins $iterm
    }
    if {[is_base_net $net] && $driver ne "NULL" && ![dict exists $is_new [$driver getInst]]} {
      set anchor [inst_center [$driver getInst]]
      foreach iterm $pins {
        if {[dict exists $is_new [$iterm getInst]]} {
          dict lappend ties [$iterm getInst] [list $anchor 1.0 tap]
        }
      }
      continue
    }
    if {[llength $pins] < 2 || [llength $pins] > 16} {
      continue
    }
    set weight [expr {1.0 / ([llength $pins] - 1)}]
    foreach a $pins {
      if {![dict exists $is_new [$a getInst]]} {
        continue
      }
      foreach b $pins {
        if {[$b getInst] eq [$a getInst]} {
          continue
        } elseif {[dict exists $is_new [$b getInst]]} {
          dict lappend ties [$a getInst] [list [$b getInst] $weight new]
        } else {
          dict lappend ties [$a getInst] [list [inst_center [$b getInst]] $weight fixed]
        }
      }
    }
  }
  return $ties
}

# Gauss-Seidel rounds on the weighted quadratic wire length. Each cell
# starts at the mean of its fixed ties, or of all fixed ties when it has
# none of its own.
proc quadratic_place {new_cells ties rounds} {
  set all_fixed {}
  foreach cell $new_cells {
    if {[llength [dict get $ties $cell]] == 0} {
      utl::error FLW 156 "new cell [$cell getName] connects to nothing"
    }
    set fixed($cell) [lmap tie [dict get $ties $cell] {expr {[llength [lindex $tie 0]] == 2 ? [lindex $tie 0] : [continue]}}]
    lappend all_fixed {*}$fixed($cell)
  }
  foreach cell $new_cells {
    set points [expr {[llength $fixed($cell)] > 0 ? $fixed($cell) : $all_fixed}]
    set x($cell) [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y($cell) [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach cell $new_cells {
      set sum_x 0.0
      set sum_y 0.0
      set sum_weight 0.0
      foreach tie [dict get $ties $cell] {
        lassign $tie other weight kind
        if {[llength $other] == 2} {
          lassign $other other_x other_y
        } else {
          set other_x $x($other)
          set other_y $y($other)
        }
        set weight [expr {$weight * [dict get $::place_weights $kind]}]
        if {$kind eq "tap" && $round > $rounds / 2
            && abs($other_x - $x($cell)) + abs($other_y - $y($cell)) > $::far_driver} {
          set weight [expr {$weight * $::far_weight}]
        }
        set sum_x [expr {$sum_x + $weight * $other_x}]
        set sum_y [expr {$sum_y + $weight * $other_y}]
        set sum_weight [expr {$sum_weight + $weight}]
      }
      set x($cell) [expr {$sum_x / $sum_weight}]
      set y($cell) [expr {$sum_y / $sum_weight}]
    }
  }
  foreach cell $new_cells {
    set master [$cell getMaster]
    $cell setLocation [expr {int($x($cell)) - [$master getWidth] / 2}] [expr {int($y($cell)) - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
}

quadratic_place $new_cells [new_cell_ties $new_cells] 600

# LEGALIZATION
# Every cell of the base is locked, so that only the new cells move.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells

# CLOCK AND SCAN OF THE NEW FLOPS
# Each new flop goes on the existing leaf net, below the same root as in the
# synthesized netlist, whose driver stands nearest. The tree is not touched
# otherwise. The flop then joins the chain of a flop on that leaf, between
# that flop and the one before it, so both new shift paths stay on one leaf.
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set flop_sinks 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match SDF* $master_name]} {
        incr flop_sinks
      } elseif {[string match BUF* $master_name]} {
        # The tree's dummy loads drive nothing.
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {$flop_sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $new_flops {
  lassign $entry flop register
  set eco_clock $net_of(eco,$register,CLK)
  if {[info exists leaf(eco,$eco_clock)]} {
    set root [[$block findBTerm [lindex $leaf(eco,$eco_clock) 1]] getNet]
  } else {
    lassign $driver(eco,$eco_clock) gate pin
    set root [[$odb_inst($gate) findITerm $pin] getNet]
  }
  lassign [$flop getLocation] flop_x flop_y
  set leaf_net NULL
  foreach net [clock_leaves $root] {
    set driver_iterm [$net getFirstOutput]
    if {$driver_iterm eq "NULL"} {
      continue
    }
    lassign [[$driver_iterm getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $flop_x) + abs($leaf_y - $flop_y)}]
    if {$leaf_net eq "NULL" || $distance < $leaf_distance} {
      set leaf_net $net
      set leaf_distance $distance
    }
  }
  if {$leaf_net eq "NULL"} {
    utl::error FLW 157 "no clock leaf below [$root getName] for $register"
  }
  [$flop findITerm CLK] connect $leaf_net

  set after NULL
  foreach iterm [$leaf_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL" || [llength [$si_net getBTerms]] > 0} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $flop_x) + abs($inst_y - $flop_y)}]
    if {$after eq "NULL" || $distance < $after_distance} {
      set after $inst
      set after_distance $distance
    }
  }
  if {$after eq "NULL"} {
    utl::error FLW 158 "no chained flop on [$leaf_net getName] for $register"
  }
  set chain_net [[$after findITerm SI] getNet]
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect [[$after findITerm SE] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  utl::info FLW 159 [format "%s on %s (driver %.1f um away), scan in from %s, scan out to %s" \
    $register [$leaf_net getName] [ord::dbu_to_microns $leaf_distance] [$chain_net getName] [$after getName]]
}

# BUFFERS AT FAR DRIVERS
# A base net whose new loads stand more than 30 um from its driver gets a
# buffer at the driver for those loads, so that the driver, often a flop of
# the smallest drive, sees a short stub. Lane 1's head flops (near y = 13 um)
# feed the compare, which stands near lane 0's window (near y = 150 um).
set far_buffer BUFx4_ASAP7_75t_$primary_vt
set far_buffers {}
set is_new {}
foreach cell $new_cells {
  dict set is_new $cell 1
}
set tapped {}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]
        && [[$iterm getMTerm] getName] ni {SI SE CLK} && [is_base_net $net]} {
      dict set tapped $net 1
    }
  }
}
foreach net [dict keys $tapped] {
  set tap_driver [$net getFirstOutput]
  if {$tap_driver eq "NULL" || [dict exists $is_new [$tap_driver getInst]]} {
    continue
  }
  lassign [inst_center [$tap_driver getInst]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[dict exists $is_new [$iterm getInst]] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      lassign [inst_center [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_driver} {
        lappend far $iterm
      }
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $far_buffer] eco_far_[incr ::eco_serial]]
  set buffer_net [odb::dbNet_create $block eco_net_[incr ::eco_serial]]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation [expr {$driver_x - [[$buffer getMaster] getWidth] / 2}] \
    [expr {$driver_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend far_buffers $buffer
}
set new_cells [concat $new_cells $far_buffers]
legalize_new_cells
utl::info FLW 172 "[llength $far_buffers] buffers at base drivers for new loads over [ord::dbu_to_microns $far_driver] um away"

# PARASITICS FOR THE SIZING
# On placement estimates of every net, 2,007 endpoints of the copy of the
# run-10 base stood short before the ECO's cells were sized, so that repair
# spent itself on base paths that it may not change. Here the base nets
# keep the parasitics that extraction gave the base, from the SPEF beside
# the base database. A base net that only gained or lost cell pins keeps
# its wires too: each new pin hangs off the nearest pin already on it
# through a wire of the platform's signal RC, one pin after the other (a
# spanning tree), and a pin that the patch took away leaves its node as an
# inner node. Nets that the patch made, or whose ports changed, take the
# placement estimate. All of it is one file, because reading a second SPEF
# drops the parasitics of the first.
proc spef_plain {name} {
  return [string map {\\ ""} $name]
}

proc spef_escape {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
}

proc signature_pins {signature} {
  return [lmap pin $signature {
    expr {[lindex $pin 0] eq "PIN" ? "PIN/[lindex $pin 1]" : "[lindex $pin 0]/[lindex $pin 1]"}
  }]
}

# The nets to estimate, and for each base net that only gained or lost
# cell pins, its branches {new_pin old_pin microns} and lost pins.
proc parasitic_changes {block} {
  set estimate {}
  set branches {}
  set lost {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set plain [spef_plain $name]
    if {![dict exists $::base_nets $name]} {
      dict set estimate $plain 1
      continue
    }
    set was [signature_pins [dict get $::base_nets $name]]
    set now [signature_pins [net_signature $net]]
    if {$was eq $now} {
      continue
    }
    set added [lmap pin $now {expr {$pin in $was ? [continue] : $pin}}]
    set removed [lmap pin $was {expr {$pin in $now ? [continue] : $pin}}]
    set tree {}
    foreach pin $was {
      if {$pin ni $removed && ![string match PIN/* $pin]} {
        lappend tree [list $pin {*}[[$block findInst [file dirname $pin]] getLocation]]
      }
    }
    if {[llength [lsearch -all -glob [concat $added $removed] PIN/*]] > 0
        || ([llength $tree] == 0 && [llength $added] > 0)} {
      dict set estimate $plain 1
      continue
    }
    if {[llength $removed] > 0} {
      dict set lost $plain $removed
    }
    set todo [lmap pin $added {list $pin {*}[[$block findInst [file dirname $pin]] getLocation]}]
    while {[llength $todo] > 0} {
      set best ""
      foreach entry $todo {
        lassign $entry pin x y
        foreach node $tree {
          lassign $node old old_x old_y
          set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_old $old
            set best_distance $distance
          }
        }
      }
      dict lappend branches $plain [list [lindex $best 0] $best_old [ord::dbu_to_microns $best_distance]]
      lappend tree $best
      set todo [lmap entry $todo {expr {$entry eq $best ? [continue] : $entry}}]
    }
  }
  return [list $estimate $branches $lost]
}

# One base net's block, with its branches added and its lost pins made
# inner nodes. Lines are split at blanks, which keeps SPEF escapes.
proc spef_pin {pin} {
  set slash [string last / $pin]
  set inst [spef_plain [string range $pin 0 [expr {$slash - 1}]]]
  set token [expr {[dict exists $::spef_instances $inst] ? [dict get $::spef_instances $inst] : [spef_escape $inst]}]
  return "$token:[string range $pin [expr {$slash + 1}] end]"
}

proc write_base_net {out lines token branches lost ohm_per_um pf_per_um} {
  set gone {}
  set index 8000
  foreach pin $lost {
    dict set gone [spef_pin $pin] "$token:[incr index]"
  }
  set conn {}
  set caps {}
  set resistors {}
  set added 0.0
  set index 90000
  foreach branch $branches {
    lassign $branch new_pin old_pin microns
    set node "$token:[incr index]"
    set new_token [spef_pin $new_pin]
    set old_token [spef_pin $old_pin]
    set cap [expr {$pf_per_um * $microns}]
    set resistance [expr {max(0.001, $ohm_per_um * $microns / 2)}]
    set added [expr {$added + $cap}]
    lappend conn "*I $new_token I"
    lappend caps "[incr index] $node [expr {$cap / 2}]" "[incr index] $new_token [expr {$cap / 2}]"
    lappend resistors "[incr index] $old_token $node $resistance" "[incr index] $node $new_token $resistance"
  }
  set section ""
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[dict size $gone] > 0 && [llength $fields] > 1} {
      if {[lindex $fields 0] eq "*I" && [dict exists $gone [lindex $fields 1]]} {
        continue
      }
      if {[lindex $fields 0] ni {*I *P *D_NET}} {
        set line [join [lmap field $fields {expr {[dict exists $gone $field] ? [dict get $gone $field] : $field}}] " "]
      }
    }
    if {[lindex $fields 0] eq "*D_NET"} {
      set line "*D_NET [lindex $fields 1] [expr {[lindex $fields 2] + $added}]"
    }
    if {[lindex $fields 0] in {*CAP *RES *END}} {
      switch $section {
        *CONN { foreach entry $conn { puts $out $entry } ; set conn {} }
        *CAP { foreach entry $caps { puts $out $entry } ; set caps {} }
        *RES { foreach entry $resistors { puts $out $entry } ; set resistors {} }
      }
      if {[lindex $fields 0] eq "*END"} {
        if {[llength $caps] > 0} { puts $out "*CAP" ; foreach entry $caps { puts $out $entry } }
        if {[llength $resistors] > 0} { puts $out "*RES" ; foreach entry $resistors { puts $out $entry } }
      }
    }
    if {[lindex $fields 0] in {*CONN *CAP *RES *END}} {
      set section [lindex $fields 0]
    }
    puts $out $line
  }
}

# base_spef as extraction writes it (NS, PF, OHM, names mapped); est_spef in
# the units of its header.
proc merge_spef {base_spef est_spef changes out_spef ohm_per_um pf_per_um} {
  lassign $changes estimate branches lost
  set out [open $out_spef w]
  set in [open $base_spef]
  set names {}
  set ::spef_instances {}
  set lines {}
  while {[gets $in line] >= 0} {
    if {[llength $lines] == 0 && ![string match {\*D_NET *} $line]} {
      if {[regexp {^(\*[0-9]+) (\S+)$} $line -> token name]} {
        dict set names $token [spef_plain $name]
        dict set ::spef_instances [spef_plain $name] $token
      }
      puts $out $line
      continue
    }
    lappend lines $line
    if {[string match {\*END*} $line]} {
      regexp {^\*D_NET (\S+)} [lindex $lines 0] -> token
      set name [expr {[dict exists $names $token] ? [dict get $names $token] : [spef_plain $token]}]
      if {![dict exists $estimate $name]} {
        set net_branches [expr {[dict exists $branches $name] ? [dict get $branches $name] : {}}]
        set net_lost [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
        if {[llength $net_branches] + [llength $net_lost] == 0} {
          puts $out [join $lines "\n"]
        } else {
          write_base_net $out $lines $token $net_branches $net_lost $ohm_per_um $pf_per_um
        }
      }
      set lines {}
    }
  }
  close $in
  set in [open $est_spef]
  set c_scale 1.0
  set r_scale 1.0
  set section ""
  set copy 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.]+) (\S+)} $line -> value unit]} {
      set c_scale [expr {$value * [dict get {FF 1e-3 PF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT ([0-9.]+) (\S+)} $line -> value unit]} {
      set r_scale [expr {$value * [dict get {KOHM 1e3 OHM 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> token total]} {
      set copy [dict exists $estimate [spef_plain $token]]
      set line "*D_NET $token [expr {$total * $c_scale}]"
      set section ""
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    } elseif {$copy && $section in {CAP RES} && [regexp {^(\S+ .*) (\S+)$} $line -> head value]} {
      set line "$head [expr {$value * ($section eq "CAP" ? $c_scale : $r_scale)}]"
    }
    if {$copy} {
      puts $out $line
    }
    if {$section eq "END"} {
      set copy 0
    }
  }
  close $in
  close $out
}
set base_odb $build_dir/base.odb
if {[file type $base_odb] eq "link"} {
  set base_odb [file readlink $base_odb]
}
set base_spef [file rootname $base_odb].spef
if {[catch {
  set ohm_per_um [expr {[est::wire_signal_resistance [sta::cmd_corner]] * 1e-6}]
  set pf_per_um [expr {[est::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
}]} {
  regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read [open $platform_dir/setRC.tcl]] -> kohm ff
  set ohm_per_um [expr {$kohm * 1e3}]
  set pf_per_um [expr {$ff * 1e-3}]
}
if {[file exists $base_spef]} {
  set changes [parasitic_changes $block]
  estimate_parasitics -placement -spef_file $build_dir/eco_function_estimate.spef
  merge_spef $base_spef $build_dir/eco_function_estimate_slow.spef $changes $build_dir/eco_function_sizing.spef \
    $ohm_per_um $pf_per_um
  read_spef -corner slow $build_dir/eco_function_sizing.spef
  read_spef -corner fast $build_dir/eco_function_sizing.spef
  file delete $build_dir/eco_function_estimate_slow.spef $build_dir/eco_function_estimate_fast.spef \
    $build_dir/eco_function_sizing.spef
  utl::info FLW 173 [format "sizing on %s, %d nets estimated, %d base nets with new branches (%.1f ohm, %.3f fF a um)" \
    $base_spef [dict size [lindex $changes 0]] [dict size [lindex $changes 1]] $ohm_per_um [expr {$pf_per_um * 1e3}]]
} else {
  estimate_parasitics -placement
  utl::warn FLW 174 "no $base_spef: the new cells are sized on placement estimates of every net"
}

# SIZING OF THE NEW CELLS
# The copied cells carry the drives that synthesis chose without wires.
# Timing repair, which sizes toward the worst endpoints of the design, made
# the loop 10 ps worse here (the ECO on the signed-off base, before
# routing). Each cell on the loop paths within 40 ps of the worst loop path
# instead tries every cell of its family in turn and keeps the one that
# leaves the best loop slack, plus a tenth of the mean over the chip
# enables so that paths of equal slack still count, a few rounds. A new cell
# takes any size. A base cell on those paths takes a master of its own
# width, a faster Vt in practice, so that it keeps its place, and at most 16
# base cells take a wider one, which legalization then moves; either counts
# against the ECO's limit. No swap may leave a cell's output under the hold
# margin unless it was there before. The loop's base cells are mostly of the
# low and regular Vt: on placement estimates the same-width swaps brought
# the loop from -151.3 ps to -77.8 ps, where the new cells alone gained
# 2.0 ps, and with the wider cells three rounds ended at +11.6 ps with 31
# base cells resized (the ECO on the signed-off base, before routing).
set loop_window 40
set base_widen_limit 16

proc loop_slacks {} {
  set slacks {}
  foreach pin [get_pins $::loop_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      lappend slacks $slack
    }
  }
  return $slacks
}

proc loop_score {} {
  set slacks [loop_slacks]
  return [expr {[tcl::mathfunc::min {*}$slacks] + 0.1 * [tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
}

# The worst hold slack through a cell's output, at either corner.
proc cell_hold_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc family_masters {master_name} {
  set library_cell [lindex [get_lib_cells */$master_name] 0]
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {} family
  set masters {}
  foreach candidate [get_lib_cells */${family}x*] {
    set name [get_name $candidate]
    set barred 0
    foreach pattern $::dont_use_place {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set master [[ord::get_db] findMaster $name]
    if {!$barred && $master ne "NULL" && $master ni $masters && [sta::equiv_cells $library_cell $candidate]} {
      lappend masters $master
    }
  }
  return $masters
}

proc size_on_loop {new_cells rounds} {
  set is_new {}
  foreach cell $new_cells {
    dict set is_new $cell 1
  }
  set resized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [tcl::mathfunc::min {*}[loop_slacks]]
    set score [loop_score]
    set cells {}
    foreach path [find_timing_paths -path_delay max -through [get_pins $::loop_pins] -group_path_count 200 \
                    -endpoint_path_count 25 -unique_paths_to_endpoint -slack_max [expr {$before + $::loop_window}]] {
      foreach point [get_property $path points] {
        set sta_cell [get_cells -of_objects [get_property $point pin]]
        set inst [sta::sta_to_db_inst $sta_cell]
        if {$inst ni $cells && [[$inst getMaster] getType] eq "CORE" && ![string match SDF* [[$inst getMaster] getName]]} {
          lappend cells $inst
          set sta_cells($inst) $sta_cell
        }
      }
    }
    foreach inst $cells {
      set outputs($inst) [get_pins -of_objects $sta_cells($inst) -filter "direction == output"]
      set hold_before($inst) [cell_hold_slack $outputs($inst)]
      set master_before($inst) [$inst getMaster]
      if {![info exists original($inst)]} {
        set original($inst) [$inst getMaster]
      }
    }
    foreach inst $cells {
      set current [$inst getMaster]
      set best $current
      set best_score [loop_score]
      foreach master [family_masters [$current getName]] {
        set widens [expr {![dict exists $is_new $inst] && [$master getWidth] != [$current getWidth]}]
        if {$master eq $current || ($widens && ([$master getWidth] < [$current getWidth]
            || ([dict size $::base_widened] >= $::base_widen_limit && ![dict exists $::base_widened $inst])))} {
          continue
        }
        $inst swapMaster $master
        set trial [loop_score]
        if {$trial > $best_score + 0.05} {
          set best $master
          set best_score $trial
        }
      }
      $inst swapMaster $best
      if {$best ne $current && ![dict exists $is_new $inst] && [$best getWidth] != [$current getWidth]} {
        dict set ::base_widened $inst 1
      }
    }
    # A swap that leaves its cell's output under the hold margin, and worse
    # than before, is taken back.
    set undone 0
    foreach inst $cells {
      if {[$inst getMaster] ne $master_before($inst)} {
        set hold [cell_hold_slack $outputs($inst)]
        if {$hold < $::hold_margin && $hold < $hold_before($inst) - 0.5} {
          $inst swapMaster $master_before($inst)
          if {[$master_before($inst) getWidth] == [$original($inst) getWidth]} {
            dict unset ::base_widened $inst
          }
          incr undone
        }
      }
    }
    set after [tcl::mathfunc::min {*}[loop_slacks]]
    if {$undone > 0} {
      utl::info FLW 177 "$undone swaps taken back for hold"
    }
    utl::info FLW 175 [format "loop sizing round %d: %d cells on the paths, loop slack %.1f to %.1f ps" \
      $round [llength $cells] $before $after]
    if {[loop_score] < $score + 0.5} {
      break
    }
  }
  foreach inst [array names original] {
    if {[$inst getMaster] ne $original($inst)} {
      dict set resized [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $resized
}

set base_widened {}
set resized_on_loop [size_on_loop $new_cells 3]
set base_resized [llength [lmap name [dict keys $resized_on_loop] {expr {[dict exists $base_cells $name] ? $name : [continue]}}]]
utl::info FLW 176 "[dict size $resized_on_loop] cells resized on the loop, $base_resized of them base cells"

# Slew and capacitance of the new nets, on placement estimates (the design
# repair stops on parasitics read from a file, EST-0104), with every base
# cell held, and every base net but those that feed new cells. A held net
# on a new cell's pin stops repair (ODB-0373), so those nets stay free.
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $base_nets [$net getName]]} {
    continue
  }
  set feeds_new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $base_cells [[$iterm getInst] getName]]} {
      set feeds_new 1
      break
    }
  }
  if {!$feeds_new} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $base_widened $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $base_cells $name] && ![string match eco_* $name]
            && [lsearch -exact [lmap entry $new_flops {lindex $entry 1}] [plain_name $name]] < 0} {
    $inst rename eco_$name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco_function_legality.rpt

# The repair only sizes, buffers and swaps like pins, which keep each
# function, and the proof is run once more on the result.
forget_base_graph
read_block_graph $block
if {[prove_patch $build_dir/proof] ne ""} {
  utl::error FLW 171 "the sized patch differs from $eco_netlist"
}
forget_cones

# NETS ROUTED AGAIN
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 160 "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_function_congestion.rpt
global_connect

# DETAILED ROUTE
# The router's first three rows go over every clip of the die (incremental
# rip-up, INCR) and hold each batch of clips until the batch ends. With
# clips of 7 gcells the session stood at 25.3 GB in those rows and at
# 27.9 GB in a later guide-tiles row, and was killed for memory at 28.1 GB
# (the ECO on the signed-off base, first attempt). Clips of 21 gcells
# overlap their neighbours' margins less: a lone router session on the
# signed-off base held 10.9 GB after its first batch, where clips of 7 held
# 19.0 GB at the same point (that session on jemalloc). Those rows, and the
# ones that rip up all nets again, take clips of 21; the rest are the
# router's own schedule (clip 7, costs 8 and 32), which touches only clips
# with markers. The rows run one step at a time and stop at the first clean
# one: 0 markers after 17 rows, the whole session at 15.8 GB at most (the
# ECO on the signed-off base).
set route_rows {
  {21   0  3  8  0   8 0.95 3 1}  {21  -7  3  8  8   8 0.95 3 1}  {21 -14  3  8  8   8 0.95 3 1}
  { 7   0  8  8 32  16 0.95 0 0}  { 7  -1  8  8 32  16 0.95 0 0}  { 7  -2  8  8 32  16 0.95 0 0}
  { 7  -3  8  8 32  16 0.95 0 0}  { 7  -4  8  8 32  16 0.95 0 0}  { 7  -5  8  8 32  16 0.95 0 0}
  { 7  -6  8  8 32  16 0.95 0 0}  { 7   0  8 16 32  24 0.95 0 0}  { 7  -1  8 16 32  24 0.95 0 0}
  { 7  -2  8 16 32  24 0.95 0 0}  { 7  -3  8 16 32  24 0.95 0 0}  { 7  -4  8 16 32  24 0.95 0 0}
  { 7  -5  8 16 32  32 0.95 0 0}  { 7  -6  8 16 32  32 0.95 0 0}  {21  -7  8  8 32  32 0.95 1 0}
  { 7   0  8 32 32  32 0.95 0 0}  { 7  -1  8 32 32  32 0.95 0 0}  { 7  -2  8 32 32  80 0.95 0 0}
  { 7  -3  8 32 32  80 0.95 0 0}  { 7  -4  8 32 32  80 0.95 0 0}  { 7  -5  8  8 32  80 0.95 2 0}
  { 7  -6  8 32 32  80 0.95 0 0}  {21 -14  8  8 32  80 0.95 1 0}  { 7   0  8 64 64  80 0.95 0 0}
  { 7  -1  8 64 64  80 0.95 0 0}  { 7  -2  8 64 64  80 0.95 0 0}  { 7  -3  8 64 64  80 0.95 0 0}
  { 7  -4  8  8 32 400 0.95 2 0}  { 7  -5  8 64 64 400 0.95 0 0}  { 7  -6  8 64 64 400 0.95 0 0}
  { 7   0  8 128 128 400 0.95 0 0}  { 7  -1  8 128 128 400 0.95 0 0}  { 7  -2  8 128 128 400 0.95 0 0}
  { 7  -3  8  8 32 400 0.95 2 0}  { 7  -4  8 128 128 400 0.95 0 0}  { 7  -5  8 128 128 400 0.95 0 0}
  { 7  -6  8 128 128 800 0.99 0 0}
}
detailed_route -output_drc $reports/eco_function_route_drc.rpt -verbose 1 -single_step_dr
foreach row $route_rows {
  drt::step_dr {*}$row
  set markers [detailed_route_num_drvs]
  if {$markers == 0} {
    break
  }
}
drt::step_end
utl::info FLW 178 "$markers router markers left after [expr {[lsearch -exact $route_rows $row] + 1}] rows"
check_antennas -report_file $reports/eco_function_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 161 "nets are left unrouted after the ECO"
}

# CELLS ADDED, REMOVED AND MOVED
set cell_file [open $reports/eco_function_cells.txt w]
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    puts $cell_file "added $name [[$inst getMaster] getName]"
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master_name location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts $cell_file "moved $name"
    incr moved
  }
  if {$master_name ne [[$inst getMaster] getName]} {
    puts $cell_file "resized $name"
    incr resized
  }
}
foreach name $removed_cells {
  puts $cell_file "removed $name"
}
close $cell_file
set summary [format "%d cells added, %d removed, %d moved, %d resized; %d base fillers taken out" \
  $added [llength $removed_cells] $moved $resized $fillers]
set summary_file [open $reports/eco_function_count.txt w]
puts $summary_file $summary
close $summary_file
utl::info FLW 162 $summary

report_design_area
write_db $build_dir/route.odb
