source $env(FLOW_DIR)/platform.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $env(ODB_FILE)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  puts "check: FAIL $text"
  incr ::failures
}

# CONSTRAINTS THAT MATCH NOTHING
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $env(SDC_FILE)
foreach query $unmatched {
  fail "$env(SDC_FILE) matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
set_wire_values
estimate_parasitics -placement
with_output_to_variable setup_text { check_setup -verbose }
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# CLOCK GATE ENABLES
# Each gate's enable is timed at the slow corner here, so that a late enable
# shows at placement.
set gate_slacks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {![string is double -strict $slack]} {
    fail "clock gate [$inst getName]: no setup slack on its enable ($slack)"
    continue
  }
  lappend gate_slacks [list $slack [$inst getName]]
}
set gate_slacks [lsort -real -index 0 $gate_slacks]
puts "check: [llength $gate_slacks] clock gates, enable slack at the slow corner:"
foreach item [lrange $gate_slacks 0 4] {
  lassign $item slack name
  puts [format "check:   %8.1f ps %s" $slack $name]
}
if {![llength $gate_slacks]} {
  fail "no clock gate found"
}
foreach item $gate_slacks {
  lassign $item slack name
  if {$slack < 0} {
    fail [format "clock gate %s: enable slack %.1f ps" $name $slack]
  }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set boxes {}
foreach inst [fakeram_instances] {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {![$inst isFixed]} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {($x1 - [$core xMin]) % $site || ($y1 - [$core yMin]) % $row} {
    fail "macro $name is off the site and row grid"
  }
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x1 $y1 $x2 $y2]
}
puts "check: [llength $boxes] macros"

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open_pins
        if {$open_pins <= 20} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
if {$open_pins > 20} {
  fail "[expr {$open_pins - 20}] more supply pins are open"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: clean"
