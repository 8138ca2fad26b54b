# CELL FUNCTIONS
# Each combinational master gets a proc in ::cone_function that computes its
# output over a word of simulation patterns. Masters whose output is no
# function of their inputs (flops, clock gates, SRAMs) cut the cones.
namespace eval cone_function {}

proc cell_function {master_name} {
  global cell_functions
  if {[info exists cell_functions($master_name)]} {
    return $cell_functions($master_name)
  }
  set cell_functions($master_name) cut
  set cell [sta::find_liberty_cell $master_name]
  if {$cell eq "" || $cell eq "NULL"} {
    return cut
  }
  # Liberty lists internal pins such as a flop's IQN among the ports, so the
  # pins are taken from the LEF master.
  set db_master [[ord::get_db] findMaster $master_name]
  if {$db_master eq "NULL"} {
    return cut
  }
  set pins [lmap mterm [$db_master getMTerms] {$mterm getName}]
  set outputs {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![$port is_pwr_gnd] && [$port function] ne "" && [$port bus_name] in $pins} {
      lappend outputs [list [$port bus_name] [$port function]]
    }
  }
  $iterator finish
  if {[llength $outputs] != 1} {
    return cut
  }
  lassign [lindex $outputs 0] output function
  set inputs {}
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {[lsearch -exact $pins $name] < 0 || $name eq $output} {
      return cut
    }
    if {[lsearch -exact $inputs $name] < 0} {
      lappend inputs $name
    }
  }
  if {$function eq "1"} {
    set body {$::cone_mask}
  } elseif {$function eq "0"} {
    set body 0
  } elseif {[regexp {(^|[^A-Za-z0-9_])[0-9]} $function]} {
    return cut
  } else {
    set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
  }
  proc ::cone_function::$master_name $inputs "expr {($body) & \$::cone_mask}"
  set cell_functions($master_name) [list $output $inputs]
  return $cell_functions($master_name)
}

# The logic type of a master without its drive strength and Vt flavour.
proc logic_type {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {} type
  return $type
}

proc plain_name {name} {
  return [string map {\\ "" " " ""} $name]
}

# GRAPHS
# Both netlists are held in global arrays indexed by side (base or eco):
# master($side,inst), net_of($side,inst,pin), driver($side,net) as
# {inst pin}, sinks($side,net) as a list of {inst pin}, and leaf($side,net)
# for nets that an input port drives. Instance names are kept without the
# database's escapes, so that registers, clock gates and SRAMs match by name.
proc add_connection {side inst pin net direction} {
  global net_of driver sinks
  set net_of($side,$inst,$pin) $net
  if {$direction eq "OUTPUT"} {
    set driver($side,$net) [list $inst $pin]
  } else {
    lappend sinks($side,$net) [list $inst $pin]
  }
}

proc forget_base_graph {} {
  foreach name {master net_of driver sinks leaf port_net} {
    array unset ::$name base,*
  }
  array unset ::odb_inst
  array unset ::odb_net
  set ::instances(base) {}
}

proc read_block_graph {block} {
  global master leaf instances odb_inst odb_net port_net
  set instances(base) {}
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    set odb_inst($name) $inst
    set master(base,$name) [[$inst getMaster] getName]
    lappend instances(base) $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set net_name [$net getName]
      set odb_net($net_name) $net
      add_connection base $name [[$iterm getMTerm] getName] $net_name \
        [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set odb_net([$net getName]) $net
    set port_net(base,[$bterm getName]) [$net getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set leaf(base,[$net getName]) "port [$bterm getName]"
    } else {
      lappend ::sinks(base,[$net getName]) [list PORT [$bterm getName]]
    }
  }
}

# The synthesized netlist is flat, one cell a statement, with its pins on
# lines of their own. SRAM buses are written as concatenations, most
# significant bit first.
proc read_netlist_graph {file_name} {
  global master leaf instances port_net
  set db [ord::get_db]
  set instances(eco) {}
  set netlist [open $file_name]
  set inst ""
  while {[gets $netlist line] >= 0} {
    if {[regexp {^  (input|output) +(\[([0-9]+):([0-9]+)\] +)?([A-Za-z_][A-Za-z0-9_]*);$} $line \
           -> direction - msb lsb port]} {
      set bits [list $port]
      if {$msb ne ""} {
        set bits {}
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend bits "$port\[$bit\]"
        }
      }
      foreach bit $bits {
        set port_net(eco,$bit) $bit
        if {$direction eq "input"} {
          set leaf(eco,$bit) "port $bit"
        }
      }
    } elseif {[regexp {^  ([A-Za-z0-9_]+) (\\\S+ |\S+) *\($} $line -> master_name inst_name]} {
      set inst [plain_name $inst_name]
      set master(eco,$inst) $master_name
      lappend instances(eco) $inst
      set db_master [$db findMaster $master_name]
      if {$db_master eq "NULL"} {
        utl::error FLW 140 "$file_name uses $master_name, which no library holds"
      }
    } elseif {$inst ne "" && [regexp {^    \.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin connection]} {
      set nets [lmap token [regexp -all -inline {\\\S+ |[^ ,{}]+} $connection] {plain_name $token}]
      set width [llength $nets]
      set index [expr {$width - 1}]
      foreach net $nets {
        set pin_name [expr {[string match "\{*" [string trim $connection]] ? "$pin\[$index\]" : $pin}]
        set mterm [$db_master findMTerm $pin_name]
        if {$mterm eq "NULL"} {
          utl::error FLW 141 "$master_name has no pin $pin_name"
        }
        add_connection eco $inst $pin_name $net [$mterm getIoType]
        incr index -1
      }
    } elseif {$line eq "  );"} {
      set inst ""
    }
  }
  close $netlist
}

# SIMULATION WORDS
# Every cut point (input port, or an output of a flop, clock gate or SRAM)
# gets a random word, the same on both sides, of 64 blocks of 248 patterns.
# Each cut point draws the density of ones anew in every block, from 1/32 to
# 31/32: at even density a same-bank conflict between the lanes came up in
# about one pattern in a thousand, too rarely to tell the grant rules apart.
# scan_en is held at 0, the functional mode.
proc random_block {density} {
  set block 0
  for {set chunk 0} {$chunk < 8} {incr chunk} {
    set bits [expr {int(rand() * 2147483648)}]
    switch $density {
      0 { set bits [expr {$bits & int(rand() * 2147483648) & int(rand() * 2147483648)
                          & int(rand() * 2147483648) & int(rand() * 2147483648)}] }
      1 { set bits [expr {$bits & int(rand() * 2147483648) & int(rand() * 2147483648)}] }
      2 { set bits [expr {$bits & int(rand() * 2147483648)}] }
      4 { set bits [expr {$bits | int(rand() * 2147483648)}] }
      5 { set bits [expr {$bits | int(rand() * 2147483648) | int(rand() * 2147483648)}] }
      6 { set bits [expr {$bits | int(rand() * 2147483648) | int(rand() * 2147483648)
                          | int(rand() * 2147483648) | int(rand() * 2147483648)}] }
    }
    set block [expr {($block << 31) | $bits}]
  }
  return $block
}

proc leaf_word {key} {
  global leaf_words
  if {![info exists leaf_words($key)]} {
    set value 0
    for {set block 0} {$block < $::cone_blocks} {incr block} {
      set value [expr {($value << 248) | [random_block [expr {int(rand() * 7)}]]}]
    }
    set leaf_words($key) $value
  }
  return $leaf_words($key)
}

# The words are drawn for every cut point of both sides in name order, so
# that each word depends on the seed and the key alone.
proc start_simulation {seed} {
  global leaf_words signature leaf driver master
  set ::cone_blocks 64
  set ::cone_mask [expr {(1 << (248 * $::cone_blocks)) - 1}]
  array unset leaf_words
  unset -nocomplain ::eco_by_word
  array unset signature
  set keys {}
  foreach name [array names leaf] {
    lappend keys $leaf($name)
  }
  foreach name [array names driver] {
    set side [lindex [split $name ,] 0]
    lassign $driver($name) inst pin
    if {[cell_function $master($side,$inst)] eq "cut"} {
      lappend keys "$inst/$pin"
    }
  }
  expr {srand($seed)}
  foreach key [lsort -unique $keys] {
    leaf_word $key
  }
  set leaf_words(port\ scan_en) 0
  array unset ::key_alias
  add_justified_patterns
  merge_equal_registers
}

# EQUAL REGISTERS
# Registers on one clock root with the same next state in both netlists hold
# the same value from the first clock on, and synthesis may read any one of
# them (the eight clear copies are read through a different copy in each
# netlist). Each such group shares one word. Registers behind different
# clock gates load at different times, so the root is part of the group.
proc clock_root {side inst} {
  global net_of driver master leaf
  set net $net_of($side,$inst,CLK)
  while {1} {
    if {[info exists leaf($side,$net)]} {
      return $leaf($side,$net)
    }
    if {![info exists driver($side,$net)]} {
      return "open $inst"
    }
    lassign $driver($side,$net) source pin
    if {[logic_type $master($side,$source)] ne "BUF"} {
      return "$source/$pin"
    }
    set net $net_of($side,$source,A)
  }
}

proc register_groups {} {
  global instances master net_of
  set groups {}
  foreach side {base eco} {
    set by_word {}
    foreach inst $instances($side) {
      if {![regexp {^(SDF|DFF)} $master($side,$inst)] || ![info exists net_of($side,$inst,D)]
          || ![info exists net_of($side,$inst,QN)] || ![info exists net_of($side,$inst,CLK)]} {
        continue
      }
      set value [signature $side $net_of($side,$inst,D)]
      if {![exercised $value]} {
        continue
      }
      dict lappend by_word [list [word_key $value] [clock_root $side $inst]] [list $inst $value]
    }
    dict for {key entries} $by_word {
      while {[llength $entries] > 1} {
        set value [lindex $entries 0 1]
        set members {}
        set rest {}
        foreach entry $entries {
          if {[lindex $entry 1] == $value} {
            lappend members [lindex $entry 0]
          } else {
            lappend rest $entry
          }
        }
        if {[llength $members] > 1} {
          foreach member $members {
            dict set groups $side $member [lsort $members]
          }
        }
        set entries $rest
      }
    }
  }
  set result {}
  if {![dict exists $groups base] || ![dict exists $groups eco]} {
    return {}
  }
  dict for {member members} [dict get $groups base] {
    if {[dict exists $groups eco $member]} {
      set common [lmap other $members {
        expr {$other in [dict get $groups eco $member] ? $other : [continue]}
      }]
      if {[llength $common] > 1} {
        dict set result [lindex $common 0] $common
      }
    }
  }
  return [dict values $result]
}

proc merge_equal_registers {} {
  global leaf_words net_of
  set groups [register_groups]
  array unset ::key_alias
  foreach group $groups {
    set word $leaf_words([lindex $group 0]/QN)
    foreach member $group {
      set leaf_words($member/QN) $word
      set ::key_alias($member/QN) [lindex $group 0]/QN
    }
  }
  array unset ::signature
  foreach group $groups {
    foreach side {base eco} {
      set first [signature $side $net_of($side,[lindex $group 0],D)]
      set values [lmap member $group {expr {[signature $side $net_of($side,$member,D)] == $first}}]
      if {0 in $values} {
        utl::error FLW 165 "registers [lindex $group 0] and the rest of its group part once merged"
      }
    }
  }
  set ::merged_registers $groups
}

# The word of a net in a view of a netlist, from its driver's function over
# the words of its inputs. The views are base, eco, old (the synthesized
# netlist with the new registers held, see OLD MODE) and patched (the base
# with the planned patch, see PATCH PLAN).
proc signature {view net} {
  global signature driver leaf master net_of forced
  if {[info exists signature($view,$net)]} {
    return $signature($view,$net)
  }
  set side [expr {$view in {eco old} ? "eco" : "base"}]
  if {$view eq "patched"} {
    return [patched_signature $net]
  }
  if {[info exists leaf($side,$net)]} {
    set key $leaf($side,$net)
  } elseif {![info exists driver($side,$net)]} {
    utl::error FLW 142 "$side net $net has no driver"
  } else {
    lassign $driver($side,$net) inst pin
    set function [cell_function $master($side,$inst)]
    if {$function eq "cut"} {
      set key "$inst/$pin"
    } else {
      set arguments {}
      foreach input [lindex $function 1] {
        if {![info exists net_of($side,$inst,$input)]} {
          utl::error FLW 143 "$side cell $inst has no net on $input"
        }
        lappend arguments [signature $view $net_of($side,$inst,$input)]
      }
      set signature($view,$net) [::cone_function::$master($side,$inst) {*}$arguments]
      return $signature($view,$net)
    }
  }
  if {[info exists forced($view,$key)]} {
    set signature($view,$net) $forced($view,$key)
  } else {
    set signature($view,$net) [leaf_word $key]
  }
  return $signature($view,$net)
}

proc forget_view {view} {
  array unset ::signature $view,*
}

# ENDPOINTS
# The inputs of every cut cell but its clock and scan pins, and every output
# port but scan_out, as {key net}. A scan flop's functional input is its D
# pin, where the synthesized flop has D.
proc endpoints {side} {
  global instances master net_of port_net
  set result {}
  foreach inst $instances($side) {
    if {[cell_function $master($side,$inst)] ne "cut"} {
      continue
    }
    set db_master [[ord::get_db] findMaster $master($side,$inst)]
    foreach mterm [$db_master getMTerms] {
      set pin [$mterm getName]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {CLOCK POWER GROUND}
          || $pin in {CLK clk SE SI}} {
        continue
      }
      if {[info exists net_of($side,$inst,$pin)]} {
        lappend result [list "$inst/$pin" $net_of($side,$inst,$pin)]
      }
    }
  }
  foreach name [array names port_net $side,*] {
    set port [string range $name [string length $side,] end]
    if {![info exists ::leaf($side,$port_net($name))] && ![string match scan_out* $port]} {
      lappend result [list "port $port" $port_net($name)]
    }
  }
  return $result
}

# Endpoints whose word differs between a view of the base and a view of the
# synthesized netlist, as {key base_net eco_net}. An endpoint that exists only
# in the synthesized netlist has no base net.
proc differing_endpoints {base_view eco_view} {
  set base {}
  foreach endpoint [endpoints base] {
    dict set base {*}$endpoint
  }
  set differing {}
  foreach endpoint [endpoints eco] {
    lassign $endpoint key eco_net
    if {![dict exists $base $key]} {
      lappend differing [list $key "" $eco_net]
    } elseif {[signature $base_view [dict get $base $key]] != [signature $eco_view $eco_net]} {
      lappend differing [list $key [dict get $base $key] $eco_net]
    }
    dict unset base $key
  }
  foreach key [dict keys $base] {
    if {[string match "port *" $key]} {
      utl::error FLW 144 "$key has no counterpart in the synthesized netlist"
    }
    if {![info exists ::base_only($key)]} {
      utl::warn FLW 145 "$key exists only in the base; its cell is left in place"
      set ::base_only($key) 1
    }
  }
  return $differing
}

# OLD MODE
# A functional change behind a new mode register leaves the old function
# where that register holds its reset value. Each register of the
# synthesized netlist that the base lacks is held at 0 and then at 1 in the
# old view, and keeps the value that leaves fewer endpoints differing from
# the base.
proc new_registers {} {
  global instances master net_of odb_inst
  set registers {}
  foreach inst $instances(eco) {
    if {[cell_function $master(eco,$inst)] eq "cut" && ![info exists odb_inst($inst)]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc hold_new_registers {} {
  global forced
  array unset forced old,*
  foreach register [new_registers] {
    if {![info exists ::net_of(eco,$register,QN)]} {
      utl::error FLW 149 "$register is new, and only new registers are handled"
    }
    set best ""
    foreach value [list 0 $::cone_mask] {
      set forced(old,$register/QN) $value
      forget_view old
      set count [llength [differing_endpoints base old]]
      if {$best eq "" || $count < $best_count} {
        set best $value
        set best_count $count
      }
    }
    set forced(old,$register/QN) $best
    forget_view old
    utl::info FLW 163 [format "%s held at QN %d in the old view, %d endpoints then differ from the base" \
      $register [expr {$best != 0}] $best_count]
  }
}

# RARE NETS
# A decode of many bits (a ring address, a flag slot) is true in a handful of
# random patterns at most, and two such nets then carry nearly the same word
# whatever they compute. For every net of either netlist whose word holds
# fewer than 32 ones or 32 zeros, a pattern is justified back through its
# cone that gives it the rare value, and the patterns join every word as a
# last block, the cut points outside each justification taking random bits.
proc truth_rows {master_name value} {
  global truth_rows
  if {![info exists truth_rows($master_name,$value)]} {
    set inputs [lindex [cell_function $master_name] 1]
    set saved $::cone_mask
    set ::cone_mask 1
    set truth_rows($master_name,0) {}
    set truth_rows($master_name,1) {}
    for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
      set bits [lmap index [lsearch -all $inputs *] {expr {($row >> $index) & 1}}]
      lappend truth_rows($master_name,[::cone_function::$master_name {*}$bits]) $bits
    }
    set ::cone_mask $saved
  }
  return $truth_rows($master_name,$value)
}

proc cut_key {side net {merged 1}} {
  global leaf driver master
  if {[info exists leaf($side,$net)]} {
    set key $leaf($side,$net)
  } elseif {![info exists driver($side,$net)]} {
    return ""
  } else {
    lassign $driver($side,$net) inst pin
    if {[cell_function $master($side,$inst)] ne "cut"} {
      return ""
    }
    set key "$inst/$pin"
  }
  if {$merged && [info exists ::key_alias($key)]} {
    set key $::key_alias($key)
  }
  return $key
}

# A depth-first search with a trail, so that a failed branch is undone.
proc justify {side net value} {
  global required assigned trail driver master net_of
  if {[incr ::justify_steps] > 1500} {
    return 0
  }
  if {[info exists required($net)]} {
    return [expr {$required($net) == $value}]
  }
  set key [cut_key $side $net]
  if {$key ne "" || ![info exists driver($side,$net)]} {
    if {$key eq "" || ($key eq "port scan_en" && $value == 1)} {
      return 0
    }
    if {[info exists assigned($key)]} {
      return [expr {$assigned($key) == $value}]
    }
    set assigned($key) $value
    set required($net) $value
    lappend trail [list assigned $key] [list required $net]
    return 1
  }
  lassign $driver($side,$net) inst
  set master_name $master($side,$inst)
  set inputs [lmap input [lindex [cell_function $master_name] 1] {set net_of($side,$inst,$input)}]
  set rows [lmap row [truth_rows $master_name $value] {list [expr {rand()}] $row}]
  foreach entry [lsort -real -index 0 $rows] {
    set mark [llength $trail]
    set held 1
    foreach input $inputs bit [lindex $entry 1] {
      if {![justify $side $input $bit]} {
        set held 0
        break
      }
    }
    if {$held} {
      set required($net) $value
      lappend trail [list required $net]
      return 1
    }
    foreach step [lreverse [lrange $trail $mark end]] {
      unset [lindex $step 0]([lindex $step 1])
    }
    set trail [lrange $trail 0 [expr {$mark - 1}]]
    if {$::justify_steps > 1500} {
      return 0
    }
  }
  return 0
}

proc rare_value {value} {
  set sample [string length [string map {0 ""} [format %llb [expr {$value & ((1 << 2048) - 1)}]]]]
  if {$sample >= 32 && $sample <= 2016} {
    return ""
  }
  set width [expr {248 * $::cone_blocks}]
  set ones [string length [string map {0 ""} [format %llb $value]]]
  if {$ones < 32} {
    return 1
  } elseif {$width - $ones < 32} {
    return 0
  }
  return ""
}

proc add_justified_patterns {} {
  global driver assigned required trail
  set patterns {}
  set failed 0
  foreach name [array names driver] {
    lassign [split $name ,] side
    set net [string range $name [string length $side,] end]
    if {[cut_key $side $net] ne ""} {
      continue
    }
    set wanted [rare_value [signature $side $net]]
    if {$wanted eq ""} {
      continue
    }
    array unset assigned
    array unset required
    set trail {}
    set ::justify_steps 0
    if {[justify $side $net $wanted]} {
      lappend patterns [array get assigned]
    } else {
      incr failed
    }
  }
  utl::info FLW 166 "[llength $patterns] patterns justified for rare nets, $failed rare nets constant or too deep"
  append_patterns [concat $::proof_patterns $patterns]
}

# Patterns ({key bit ...} each) join every word as a last block, the cut
# points outside a pattern taking random bits.
proc append_patterns {patterns} {
  global leaf_words
  set count [llength $patterns]
  if {$count == 0} {
    return
  }
  set blocks [expr {($count + 247) / 248}]
  foreach key [array names leaf_words] {
    set extra 0
    for {set block 0} {$block < $blocks} {incr block} {
      set extra [expr {($extra << 248) | [random_block 3]}]
    }
    set leaf_words($key) [expr {($leaf_words($key) << (248 * $blocks)) | $extra}]
  }
  set index 0
  foreach pattern $patterns {
    foreach {key bit} $pattern {
      set position [expr {248 * $blocks - 1 - $index}]
      if {[info exists leaf_words($key)]} {
        set cleared [expr {$leaf_words($key) & ~(1 << $position)}]
        set leaf_words($key) [expr {$cleared | ($bit << $position)}]
      }
    }
    incr index
  }
  foreach {member alias} [array get ::key_alias] {
    set leaf_words($member) $leaf_words($alias)
  }
  set leaf_words(port\ scan_en) 0
  incr ::cone_blocks $blocks
  set ::cone_mask [expr {(1 << (248 * $::cone_blocks)) - 1}]
  array unset ::signature
}

# A word is trusted for matching only when both values are common in the
# random blocks. Rare words come from decodes and their like, where a few
# justified patterns cannot tell two functions apart: such nets are copied,
# never tapped or merged.
proc exercised {value} {
  set random [expr {$value >> (248 * ($::cone_blocks - 64))}]
  set ones [string length [string map {0 ""} [format %llb $random]]]
  return [expr {$ones >= 64 && 248 * 64 - $ones >= 64}]
}

# WORD INDEX
# Words are looked up by three slices of 64 bits, and compared whole.
proc word_key {value} {
  return [format %lx:%lx:%lx [expr {$value & 0xffffffffffffffff}] \
    [expr {($value >> 5000) & 0xffffffffffffffff}] [expr {($value >> 11000) & 0xffffffffffffffff}]]
}

# Each ECO function gets one representative net, so that copies of one
# function (buffered or duplicated by synthesis) are copied once. The
# shallowest net of a function is taken, so that no representative lies in
# the cone of another of the same function.
proc representative {eco_net} {
  global eco_by_word
  if {![info exists eco_by_word]} {
    foreach name [array names ::driver eco,*] {
      set net [string range $name 4 end]
      lappend eco_by_word([word_key [signature eco $net]]) [list [eco_depth $net] $net]
    }
    foreach key [array names eco_by_word] {
      set eco_by_word($key) [lmap entry [lsort -integer -index 0 $eco_by_word($key)] {lindex $entry 1}]
    }
  }
  set value [signature eco $eco_net]
  if {![exercised $value]} {
    return $eco_net
  }
  foreach net [lindex [array get eco_by_word [word_key $value]] 1] {
    if {[signature eco $net] == $value} {
      return $net
    }
  }
  return $eco_net
}

proc eco_depth {net} {
  global eco_depth driver master net_of
  if {[info exists eco_depth($net)]} {
    return $eco_depth($net)
  }
  set eco_depth($net) 0
  if {[info exists driver(eco,$net)]} {
    lassign $driver(eco,$net) inst
    set function [cell_function $master(eco,$inst)]
    if {$function ne "cut"} {
      set deepest 0
      foreach input [lindex $function 1] {
        set deepest [expr {max($deepest, [eco_depth $net_of(eco,$inst,$input)])}]
      }
      set eco_depth($net) [expr {$deepest + 1}]
    }
  }
  return $eco_depth($net)
}

proc complement {value} {
  return [expr {~$value & $::cone_mask}]
}

# Follow buffers back to the net that drives them.
proc unbuffered {side net} {
  global driver master net_of
  while {[info exists driver($side,$net)]} {
    lassign $driver($side,$net) inst
    if {[logic_type $master($side,$inst)] ne "BUF"} {
      break
    }
    set net $net_of($side,$inst,A)
  }
  return $net
}

# PATCH PLAN
# An ECO net whose word changes between the old view and the eco view is
# affected. Its old word names the base net it replaces: the base computes
# that function for the old mode. The base is simulated forward, and at the
# first net on each path that matches an affected net in the old view but
# does not yet carry the new word, the ECO net takes its place. Its loads
# then move to a copy of the ECO net's cone. Nets further on that already
# carry the new word are left alone. Endpoints that still differ get copied
# cones of their own.
proc index_affected {} {
  global driver master affected_by_old
  array unset affected_by_old
  foreach name [array names driver eco,*] {
    set net [string range $name 4 end]
    lassign $driver($name) inst
    if {[cell_function $master(eco,$inst)] eq "cut" || [logic_type $master(eco,$inst)] eq "BUF"} {
      continue
    }
    set old [signature old $net]
    if {$old != [signature eco $net] && [exercised $old]} {
      lappend affected_by_old([word_key $old]) $net
    }
  }
}

proc patched_signature {net} {
  global signature driver leaf master net_of affected_by_old replaced
  if {[info exists leaf(base,$net)] || ![info exists driver(base,$net)]} {
    set signature(patched,$net) [signature base $net]
    return $signature(patched,$net)
  }
  lassign $driver(base,$net) inst
  set function [cell_function $master(base,$inst)]
  if {$function eq "cut"} {
    set signature(patched,$net) [signature base $net]
    return $signature(patched,$net)
  }
  set arguments [lmap input [lindex $function 1] {signature patched $net_of(base,$inst,$input)}]
  set value [::cone_function::$master(base,$inst) {*}$arguments]
  set old [signature base $net]
  set key [word_key $old]
  if {[info exists affected_by_old($key)] && [logic_type $master(base,$inst)] ne "BUF"} {
    set candidates {}
    set settled 0
    foreach eco_net $affected_by_old($key) {
      if {[signature old $eco_net] == $old} {
        lappend candidates $eco_net
        if {[signature eco $eco_net] == $value} {
          set settled 1
        }
      }
    }
    set choice [expr {[info exists ::choice($net)] ? $::choice($net) : 0}]
    if {[llength $candidates] > 0 && !$settled && $choice ne "none"} {
      set replaced($net) [lindex $candidates $choice]
      set ::replace_choices($net) [llength $candidates]
      set value [signature eco $replaced($net)]
    }
  }
  set signature(patched,$net) $value
  return $value
}

# Base nets that a copied cone may tap: a net with the same word in the
# base and in the patched base, outside the fan-out of every replaced net,
# so that no copy closes a loop. Constant words are left out (scan_en reads
# as 0 here), and so are clock nets.
proc index_taps {} {
  global odb_net replaced sinks driver master net_of tap_by_word leaf
  set downstream {}
  set queue [array names replaced]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $downstream $net]} {
      continue
    }
    dict set downstream $net 1
    if {![info exists sinks(base,$net)]} {
      continue
    }
    foreach sink $sinks(base,$net) {
      lassign $sink inst
      if {$inst eq "PORT" || [cell_function $master(base,$inst)] eq "cut"} {
        continue
      }
      set output [lindex [cell_function $master(base,$inst)] 0]
      if {[info exists net_of(base,$inst,$output)]} {
        lappend queue $net_of(base,$inst,$output)
      }
    }
  }
  array unset tap_by_word
  array unset ::base_cut_net
  foreach name [array names odb_net] {
    set key [cut_key base $name 0]
    if {$key ne "" && ![string match "port *" $key]} {
      set ::base_cut_net($key) $name
    }
  }
  foreach name [array names odb_net] {
    # Logic reads an input port only through the port's buffer.
    if {[dict exists $downstream $name] || [$odb_net($name) getSigType] ne "SIGNAL"
        || ![info exists driver(base,$name)]} {
      continue
    }
    set value [signature base $name]
    if {$value == 0 || $value == $::cone_mask || [signature patched $name] != $value} {
      continue
    }
    lappend tap_by_word([word_key $value]) $name
  }
}

# A base net to tap for a word. A gate of the smallest drive is never loaded
# further: an INVx1 that fed five local loads took a new cone 40 um away and
# reached 420 ps of slew in the loop (placement estimate). Among the rest,
# a flop, SRAM or buffer output is taken before a gate's.
proc find_tap {value} {
  global tap_by_word driver master
  set key [word_key $value]
  if {![info exists tap_by_word($key)]} {
    return ""
  }
  set found ""
  foreach net $tap_by_word($key) {
    if {[signature base $net] != $value || ![info exists driver(base,$net)]} {
      continue
    }
    set master_name $master(base,[lindex $driver(base,$net) 0])
    if {[cell_function $master_name] eq "cut" || [logic_type $master_name] eq "BUF"} {
      return $net
    }
    if {$found eq "" && ![regexp {x1_ASAP7} $master_name]} {
      set found $net
    }
  }
  return $found
}

# COPIES
# copy_net returns the base net that carries an ECO net's function, creating
# eco_ cells for whatever the base lacks. A register that exists only in the
# synthesized netlist is made as a scan flop of the same drive and Vt, under
# its register name, with its D cone copied after it.
proc copy_net {eco_net} {
  global copied driver master net_of leaf new_cells new_flops
  set eco_net [representative $eco_net]
  if {[info exists copied($eco_net)]} {
    return $copied($eco_net)
  }
  set key [cut_key eco $eco_net 0]
  if {$key ne "" && [info exists ::base_cut_net($key)]} {
    set copied($eco_net) $::base_cut_net($key)
    return $copied($eco_net)
  }
  set value [signature eco $eco_net]
  set trusted [exercised $value]
  set tap [expr {$trusted ? [find_tap $value] : ""}]
  if {$tap ne ""} {
    set copied($eco_net) $tap
    return $tap
  }
  if {[info exists leaf(eco,$eco_net)]} {
    utl::error FLW 146 "input port net $eco_net has no base net"
  }
  set source [unbuffered eco $eco_net]
  if {$source ne $eco_net} {
    set copied($eco_net) [copy_net $source]
    return $copied($eco_net)
  }
  set block [ord::get_db_block]
  lassign $driver(eco,$eco_net) inst pin
  if {[cell_function $master(eco,$inst)] eq "cut"} {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master(eco,$inst) -> edge drive vt]
        || $pin ne "QN"} {
      utl::error FLW 147 "$inst ($master(eco,$inst)) is new and no register"
    }
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $inst]
    set net [odb::dbNet_create $block eco_net_[incr ::eco_serial]]
    [$flop findITerm QN] connect $net
    set copied($eco_net) [$net getName]
    lappend new_cells $flop
    lappend new_flops [list $flop $inst]
    [$flop findITerm D] connect [odb_net_named [copy_net $net_of(eco,$inst,D)]]
    return $copied($eco_net)
  }
  set net [odb::dbNet_create $block eco_net_[incr ::eco_serial]]
  set inverse [expr {$trusted ? [find_tap [complement $value]] : ""}]
  if {$inverse ne ""} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_inverter] eco_[incr ::eco_serial]]
    [$cell findITerm A] connect [odb_net_named $inverse]
  } else {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master(eco,$inst)] eco_[incr ::eco_serial]]
    foreach input [lindex [cell_function $master(eco,$inst)] 1] {
      [$cell findITerm $input] connect [odb_net_named [copy_net $net_of(eco,$inst,$input)]]
    }
  }
  [$cell findITerm [lindex [cell_function [[$cell getMaster] getName]] 0]] connect $net
  lappend new_cells $cell
  set copied($eco_net) [$net getName]
  return $copied($eco_net)
}

proc odb_net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 148 "no net $name in the database"
  }
  return $net
}

# The words and graphs take some 2 GB, which the router needs more.
proc forget_cones {} {
  foreach name {signature leaf_words master net_of driver sinks leaf port_net instances odb_inst odb_net
      tap_by_word affected_by_old eco_depth copied} {
    array unset ::$name
  }
  unset -nocomplain ::eco_by_word
}

proc forget_plan {} {
  foreach name {copied tapped replaced choice replace_choices affected_by_old tap_by_word} {
    array unset ::$name
  }
  unset -nocomplain ::eco_by_word
  set ::new_cells {}
  set ::new_flops {}
}

# The plan as {inst pin net} for every pin that moves to a copied cone,
# with PORT as the instance of an output port.
proc patched_endpoints {} {
  array unset ::replaced
  array unset ::replace_choices
  forget_view patched
  return [differing_endpoints patched eco]
}

# Where several affected ECO nets share a base net's old word, each is tried
# in turn, and the one that leaves the fewest replacements and copies stays.
proc plan_patch {} {
  global replaced sinks replace_choices choice
  forget_plan
  index_affected
  set left [patched_endpoints]
  set best_cost [expr {[array size replaced] + [llength $left]}]
  set ambiguous [lmap {net count} [array get replace_choices] {
    expr {$count > 1 ? [list $net $count] : [continue]}
  }]
  foreach entry [lsort -index 0 $ambiguous] {
    lassign $entry net count
    set best_choice 0
    for {set trial 1} {$trial < $count} {incr trial} {
      set choice($net) $trial
      set left [patched_endpoints]
      set cost [expr {[array size replaced] + [llength $left]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_choice $trial
      }
    }
    set choice($net) $best_choice
  }
  # A base net whose old word matches an affected ECO net may also feed
  # logic that the change leaves alone, which its replacement would then
  # break: with the registered age flags, replacing such nets left lane 0's
  # 256 window-row endpoints to copy. Each replacement is dropped in turn,
  # and stays dropped where that leaves fewer replacements and copies.
  set left [patched_endpoints]
  set best_cost [expr {[array size replaced] + [llength $left]}]
  foreach net [lsort [array names replaced]] {
    set kept [expr {[info exists choice($net)] ? $choice($net) : 0}]
    set choice($net) none
    set left [patched_endpoints]
    set cost [expr {[array size replaced] + [llength $left]}]
    if {$cost < $best_cost} {
      set best_cost $cost
    } else {
      set choice($net) $kept
    }
  }
  set left [patched_endpoints]
  utl::info FLW 164 "[array size replaced] base nets replaced, [llength $left] endpoints left to copy"
  index_taps
  set reconnect {}
  foreach net [lsort [array names replaced]] {
    set copy [copy_net $replaced($net)]
    foreach sink $sinks(base,$net) {
      lappend reconnect [list {*}$sink $copy]
    }
  }
  foreach endpoint $left {
    lassign $endpoint key base_net eco_net
    if {[string match "port *" $key]} {
      set sink [list PORT [lindex $key 1]]
    } else {
      set slash [string last / $key]
      set sink [list [string range $key 0 [expr {$slash - 1}]] [string range $key [expr {$slash + 1}] end]]
    }
    if {$base_net eq ""} {
      # A new register: copying its output makes the flop and its D cone.
      copy_net $::net_of(eco,[lindex $sink 0],QN)
      continue
    }
    lappend reconnect [list {*}$sink [copy_net $eco_net]]
  }
  return $reconnect
}

# PROOF
# The patched base and the synthesized netlist are written as combinational
# netlists over the same cut points (equal registers share one input, and
# scan_en is tied low), and ABC's cec proves them equal endpoint by endpoint.
# Sharing is sound once the copies agree after a clock: each netlist gets an
# output per copy that its next state equals its group's first one, which the
# other netlist ties high. On a difference the counterexample comes back as a
# pattern {key bit ...}.
proc port_name {key} {
  return "\\[string map {" " :} $key] "
}

proc write_cut_netlist {side file_name inputs outputs} {
  global instances master net_of driver leaf
  set netlist [open $file_name w]
  puts $netlist "module cut ("
  puts $netlist [join [lmap key [concat $inputs $outputs] {port_name $key}] ",\n"]
  puts $netlist ");"
  foreach key $inputs {
    puts $netlist "  input [port_name $key];"
  }
  foreach key $outputs {
    puts $netlist "  output [port_name $key];"
  }
  set names {}
  foreach name [array names net_of $side,*] {
    if {![dict exists $names $net_of($name)]} {
      dict set names $net_of($name) n[dict size $names]
    }
  }
  dict for {net wire} $names {
    puts $netlist "  wire $wire;"
    set key [cut_key $side $net]
    if {$key eq "port scan_en"} {
      puts $netlist "  assign $wire = 1'b0;"
    } elseif {$key ne ""} {
      puts $netlist "  assign $wire = [port_name $key];"
    }
  }
  set index 0
  foreach inst $instances($side) {
    set function [cell_function $master($side,$inst)]
    if {$function eq "cut"} {
      continue
    }
    set pins [lmap pin [concat [lindex $function 0] [lindex $function 1]] {
      expr {[info exists net_of($side,$inst,$pin)] ? ".$pin\([dict get $names $net_of($side,$inst,$pin)])" : [continue]}
    }]
    puts $netlist "  $master($side,$inst) g[incr index] ([join $pins {, }]);"
  }
  foreach endpoint [endpoints $side] {
    lassign $endpoint key net
    puts $netlist "  assign [port_name $key] = [dict get $names $net];"
  }
  foreach group $::merged_registers {
    set first [dict get $names $net_of($side,[lindex $group 0],D)]
    foreach member [lrange $group 1 end] {
      foreach owner {base eco} {
        if {$owner eq $side} {
          set next [dict get $names $net_of($side,$member,D)]
          puts $netlist "  assign [port_name "same $owner $member"] = ~($first ^ $next);"
        } else {
          puts $netlist "  assign [port_name "same $owner $member"] = 1'b1;"
        }
      }
    }
  }
  puts $netlist "endmodule"
  close $netlist
}

proc prove_patch {folder} {
  file mkdir $folder
  set inputs {}
  foreach side {base eco} {
    foreach name [array names ::net_of $side,*] {
      set key [cut_key $side $::net_of($name)]
      if {$key ne "" && $key ne "port scan_en"} {
        dict set inputs $key 1
      }
    }
  }
  set outputs [lsort [lmap endpoint [endpoints eco] {lindex $endpoint 0}]]
  set base_outputs [lsort [lmap endpoint [endpoints base] {lindex $endpoint 0}]]
  if {$outputs ne $base_outputs} {
    utl::error FLW 167 "the patched base and the synthesized netlist have different endpoints"
  }
  foreach group $::merged_registers {
    foreach member [lrange $group 1 end] {
      lappend outputs "same base $member" "same eco $member"
    }
  }
  set libraries [join $::corner_libs " "]
  foreach side {base eco} {
    write_cut_netlist $side $folder/$side.v [lsort [dict keys $inputs]] $outputs
    exec yosys -q -l $folder/$side.yosys.log -p "read_liberty -ignore_miss_func $libraries; \
      read_verilog $folder/$side.v; hierarchy -top cut; flatten; techmap; opt_clean -purge; \
      write_blif $folder/$side.blif"
  }
  set result [exec yosys-abc -c "cec -T 1200 $folder/base.blif $folder/eco.blif" 2>@1]
  set log [open $folder/cec.log w]
  puts $log $result
  close $log
  if {[string match "*Networks are equivalent*" $result]} {
    return ""
  }
  # The INPUT line holds the whole counterexample. The shorter input pattern
  # that ABC prints after the output leaves out inputs of the cone.
  if {![regexp {INPUT: ([^\n]*)} $result -> pattern] || ![regexp {Output (\S+):} $result -> output]} {
    utl::error FLW 168 "ABC neither proved the patch nor gave a counterexample, see $folder/cec.log"
  }
  set counterexample {}
  foreach {- name bit} [regexp -all -inline {(\S+) = 1'h([01])} $pattern] {
    set key [string map {: " "} $name]
    if {[info exists ::leaf_words($key)]} {
      lappend counterexample $key $bit
    }
  }
  utl::info FLW 169 "the patch differs at $output, its counterexample joins the words"
  return $counterexample
}
