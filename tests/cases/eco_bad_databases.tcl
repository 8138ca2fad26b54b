read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set case $::env(BAD_CASE)
file mkdir $::env(BAD_DIR)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc shift {inst} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $::site_width}] $y
}

proc clock_buffer {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] ne "NULL"
        && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
      return $inst
    }
  }
}

# The first cell that the first pattern of ECO_FLOP names.
proc new_flop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match [lindex $::env(ECO_FLOP) 0] [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 202 "no cell matches [lindex $::env(ECO_FLOP) 0]"
}

# BAD CASE
# Written to BAD_DIR as BAD_CASE.odb, from a good ECO database.
switch $case {
  moved_cells {
    # 400 base cells shifted by one site
    set count 0
    foreach inst [$block getInsts] {
      if {[string match {[A-Z]*x*_ASAP7_75t_*} [[$inst getMaster] getName]] && ![string match eco_* [$inst getName]]
          && [$inst getPlacementStatus] eq "PLACED" && [incr count] <= 400} {
        shift $inst
      }
    }
  }
  moved_clock {
    # one clock buffer shifted by one site
    shift [clock_buffer]
  }
  unchained_flop {
    # the new flop's scan input tied to its own output
    set flop [new_flop]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  }
  new_leaf {
    # the new flop clocked from a new buffer on its leaf
    set flop [new_flop]
    set leaf [[$flop findITerm CLK] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_bad_leaf]
    set net [odb::dbNet_create $block clknet_bad_leaf]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  bypassed_flop {
    # the base flop before the new flop on its chain taken out of the chain:
    # the new flop's scan input joined to that flop's scan input net
    set flop [new_flop]
    set before [[[$flop findITerm SI] getNet] getFirstOutput]
    while {$before ne "NULL" && ![string match SDF* [[[$before getInst] getMaster] getName]]} {
      set before [[[[$before getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$before eq "NULL"} {
      utl::error FLW 203 "no flop before [$flop getName] on its chain"
    }
    set bypass [[[$before getInst] findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $bypass
  }
  held_flop {
    # the new flop's D tied to its own output
    set flop [new_flop]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [[$flop findITerm QN] getNet]
  }
  default {
    utl::error FLW 199 "no bad case $case"
  }
}
write_db $::env(BAD_DIR)/$case.odb
