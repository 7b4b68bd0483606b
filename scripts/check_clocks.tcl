source $env(FLOW_DIR)/platform.tcl

set input [env_or CHECK_INPUT ""]
if {$input eq "" || ![file exists $input]} {
  puts "check-clocks: no database '$input'"
  puts "check-clocks: FAIL"
  exit 1
}
foreach lib $slow_libs {
  read_liberty $lib
}
if {[file extension $input] eq ".def"} {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}

# TARGETS
# The figures are those of the tree alone, so uncertainty and derates are
# taken off. Skew is the spread of arrivals at the register and SRAM clock
# pins. The timer's path skew is printed but not judged, because it includes
# the enable checks of the clock gates near the root. clk_reg has no target.
set limits {clk_core {40.0 300.0}}
set failures 0

proc fail {text} {
  puts "check-clocks: $text"
  incr ::failures
}

# TREE PRESENT
# Before the tree, the port drives its registers and clock gates itself.
set block [ord::get_db_block]
proc tree_cells {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set count 0
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} {
          incr count
        } elseif {![regexp {^ICG} $master]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $count
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values

# PARASITICS
# A routed database is extracted. Before routing, the placement estimate
# prices clock wires well above what the router gives them.
set clock_net [$block findNet clk_core]
if {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
  set parasitics "extracted"
  # The timer reads the extraction only through a SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [file dirname $input] checks clocks.spef]
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
} else {
  set parasitics "estimated from placement"
  estimate_parasitics -placement
}
puts "check-clocks: [file tail $input], slow corner, parasitics $parasitics"
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

# SKEW AND INSERTION AT THE SLOW CORNER
foreach clock {clk_core clk_reg} {
  set buffers [tree_cells $clock]
  if {$buffers < 0} {
    fail "$clock: no such port"
    continue
  }
  if {$buffers == 0} {
    fail "$clock: there is no tree, the port drives its sinks without a buffer"
    continue
  }
  set sinks [llength [all_registers -clock $clock -clock_pins]]

  with_output_to_variable latency_text { report_clock_latency -clock $clock -digits 1 }
  with_output_to_variable setup_text { report_clock_skew -setup -clock $clock -digits 1 }
  with_output_to_variable hold_text { report_clock_skew -hold -clock $clock -digits 1 }
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\s*\n\s*(-?[\d.]+) skew} \
          $latency_text -> earliest latest spread]
      || ![regexp {(-?[\d.]+) setup skew} $setup_text -> setup_skew]
      || ![regexp {(-?[\d.]+) hold skew} $hold_text -> hold_skew]} {
    fail "$clock: cannot read the latency or skew reports"
    puts $latency_text$setup_text$hold_text
    continue
  }
  puts [format "check-clocks: %s, %d sinks, %d tree cells, insertion %.1f to %.1f ps, skew %.1f ps (path skew %.1f setup, %.1f hold)" \
    $clock $sinks $buffers $earliest $latest $spread $setup_skew $hold_skew]

  if {[dict exists $limits $clock]} {
    lassign [dict get $limits $clock] skew_limit insertion_limit
    if {$spread > $skew_limit} {
      fail [format "%s: skew %.1f ps is over %.0f ps" $clock $spread $skew_limit]
    }
    if {$latest >= $insertion_limit} {
      fail [format "%s: insertion %.1f ps is not under %.0f ps" $clock $latest $insertion_limit]
    }
  }
}

if {$failures} {
  puts "check-clocks: FAIL"
  exit 1
}
puts "check-clocks: PASS"
