# NETLIST QUERIES
proc eco_fail {text} {
  puts "eco: ERROR $text"
  exit 1
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

# Registers by name, with exactly the count expected. The database keeps
# the escapes of bus brackets, which the patterns leave out.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc eco_registers {pattern count} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain_name $inst] -> index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    eco_fail "[dict size $found] registers match $pattern, $count expected"
  }
  set result {}
  foreach index [lsort -integer [dict keys $found]] {
    lappend result [dict get $found $index]
  }
  return $result
}

proc eco_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[llength $found] registers match $pattern, 1 expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  eco_fail "[$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by) / $::dbu}]
}

proc net_point {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    return [centre [[lindex [loads $net] 0] getInst]]
  }
  return [centre [$iterm getInst]]
}

# CELL FUNCTIONS
# Each output's Liberty function becomes a Tcl expression on whole words, one
# bit per random case. An empty function or one on internal state makes the
# pin a source, as are ports, flops, clock gates and macros.
set sim_width 512
set sim_mask [expr {(1 << $sim_width) - 1}]
set sim_templates [dict create]

proc sim_template {master pin} {
  set key $master/$pin
  if {[dict exists $::sim_templates $key]} {
    return [dict get $::sim_templates $key]
  }
  set function ""
  if {[string match TIELO* $master]} {
    set template 0
  } elseif {[string match TIEHI* $master]} {
    set template {$::sim_mask}
  } else {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin ne ""} {
      set function [get_property $lib_pin function]
    }
    if {$function eq "" || [regexp {IQ} $function]} {
      set template ""
    } else {
      set template [string map {! ~ * & + |} $function]
      set template [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $template {$value(&)}]
    }
  }
  dict set ::sim_templates $key $template
  return $template
}

proc is_repeater {master} {
  set pin [output_pin_of_master $master]
  set template [sim_template [$master getName] $pin]
  return [regexp {^~?\$value\(A\)$} $template]
}

proc output_pin_of_master {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  return ""
}

# SIMULATION
proc sim_random {} {
  set word 0
  for {set i 0} {$i < $::sim_width} {incr i 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$word & $::sim_mask}]
}

proc sim_start {seed {forced {}}} {
  expr {srand($seed)}
  set ::sim_values [dict create]
  dict for {name word} $forced {
    dict set ::sim_values $name [expr {$word & $::sim_mask}]
  }
}

proc sim_force {net word} {
  dict set ::sim_values [$net getName] [expr {$word & $::sim_mask}]
}

proc sim {net} {
  set name [$net getName]
  if {[dict exists $::sim_values $name]} {
    return [dict get $::sim_values $name]
  }
  set iterm [driver $net]
  set template ""
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set template [sim_template [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
  }
  if {$template eq ""} {
    set word [sim_random]
  } else {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set value([[$input getMTerm] getName]) [sim [$input getNet]]
      }
    }
    set word [expr "($template) & \$::sim_mask"]
  }
  dict set ::sim_values $name $word
  return $word
}

proc invert {word} {
  return [expr {~$word & $::sim_mask}]
}

# Word of given per-case bits, case 0 lowest
proc pack {bits} {
  set word 0
  set shift 0
  foreach bit $bits {
    set word [expr {$word | ($bit << $shift)}]
    incr shift
  }
  return $word
}

# POLARITY
# A register's stored value is read from its D pin with the core reset held:
# the result must be the reset value or its complement.
proc register_polarity {inst reset_net reset_value} {
  set d [pin_net $inst D]
  foreach seed {11 12 13} {
    sim_start $seed
    sim_force $reset_net 0
    set word [sim $d]
    if {$word == ($reset_value ? $::sim_mask : 0)} {
      lappend found 0
    } elseif {$word == ($reset_value ? 0 : $::sim_mask)} {
      lappend found 1
    } else {
      eco_fail "[$inst getName]/D does not settle to a constant under reset"
    }
  }
  if {[llength [lsort -unique $found]] != 1} {
    eco_fail "[$inst getName] stores an unsteady polarity"
  }
  return [lindex $found 0]
}

# Nets that carry a value, through buffers and inverters: a list of
# {net inverted depth}, the given net first.
proc repeated_nets {net {limit 6}} {
  set result [list [list $net 0 0]]
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted depth
    if {$depth >= $limit} {
      continue
    }
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match spare_* [$inst getName]] || ![is_repeater $master]} {
        continue
      }
      set out [$inst findITerm [output_pin_of_master $master]]
      if {[$out getNet] eq "NULL"} {
        continue
      }
      set flip [regexp {^~} [sim_template [$master getName] [[$out getMTerm] getName]]]
      set next [list [$out getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
      lappend result $next
      lappend queue $next
    }
  }
  return $result
}

# The net of the wanted polarity whose driver stands nearest a point, or "".
proc nearest_polarity {nets inverted point} {
  set best ""
  set best_distance 0
  foreach item $nets {
    lassign $item net flag
    if {$flag != $inverted} {
      continue
    }
    set distance [distance_um [net_point $net] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# SPARE CELLS
# A spare is free while every input but the clock and scan pins stays on its
# module's tie net, the rule of scripts/check_spares.tcl.
proc spare_free {inst} {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> module]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${module}_low"} {
      return 0
    }
  }
  return 1
}

proc spare_index {} {
  set ::spares [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_\d+_([a-z]+[0-9]*)x} [$inst getName] -> kind] && [spare_free $inst]} {
      dict lappend ::spares $kind $inst
    }
  }
}

# Takes the free spare of a kind (nand2, nor2, inv, xor2, aoi21, sdfh) nearest
# a point; an optional test proc can refuse one. Its distance is kept from
# the existing cell that the change joins (::anchor).
proc take_spare {kind point {test ""}} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares $kind] {
    if {$test ne "" && ![$test $inst]} {
      continue
    }
    set distance [distance_um [centre $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_fail "no free spare $kind"
  }
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  lappend ::spares_taken [list $::change [$best getName] [distance_um [centre $best] $::anchor] $::anchor_name]
  return $best
}

# REGISTERS
# Operand nets of a register: each item {net complement}, where complement
# is 1 for a net that carries the inverse of the stored RTL value.
proc register_nets {inst polarity} {
  set result {}
  foreach item [repeated_nets [pin_net $inst QN]] {
    lassign $item net inverted
    lappend result [list $net [expr {1 ^ $polarity ^ $inverted}]]
  }
  return $result
}

proc register_word {inst polarity} {
  set word [sim [pin_net $inst QN]]
  return [expr {$polarity ? $word : [invert $word]}]
}

# The register's value or its complement nearest a point, from an inverter
# spare when the netlist has none.
proc operand {inst polarity complement point label} {
  set net [nearest_polarity [register_nets $inst $polarity] $complement $point]
  if {$net ne ""} {
    return $net
  }
  set other [nearest_polarity [register_nets $inst $polarity] [expr {!$complement}] $point]
  set inverter [take_spare inv [centre $inst]]
  return [gate $inverter [list A $other] $label]
}

# Spare flops for new registers must hang on a clk_core leaf, not behind a
# clock gate.
proc on_core_clock {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk_core"}]
    }
    set iterm [driver $net]
    if {$iterm eq "" || ![is_repeater [[$iterm getInst] getMaster]]} {
      return 0
    }
    set net [pin_net [$iterm getInst] A]
  }
  return 0
}

# Nets behind a net, up to some gates deep
proc cone_nets {net depth} {
  set result [list $net]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      set iterm [driver $current]
      if {$iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[sim_template [[$inst getMaster] getName] [[$iterm getMTerm] getName]] eq ""} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ni $result} {
          lappend result [$input getNet]
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $result
}

# EDITS
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  # Spare gates are kept from repair by dont_touch, which also bars rewiring,
  # so it is lifted for the edit and set again.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::touched $net
  puts [format "eco: %-8s %s/%s: %s -> %s" $::change [$inst getName] $pin $old_name [$net getName]]
  incr ::edits
}

# A spare gate: inputs as pin net pairs, output onto a new net
proc gate {inst inputs output_name} {
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set net [new_net $output_name]
  connect $inst [output_pin $inst] $net
  incr ::gates($::change)
  return $net
}

# Every instance's name, master, place, orientation and status, to compare
# before and after routing
proc layout_print {} {
  set lines {}
  foreach inst [$::block getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $lines]
}
