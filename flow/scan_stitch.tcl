# SCAN CHAINS BY LOCATION
# Chains 0 to 14 take the clk_core flops in equal shares, chain 15 the
# clk_reg flops. QN feeds the next SI, so every chain inverts.
set block [ord::get_db_block]
set core_chains 15
set reg_chain 15

# Clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}

# A synchronizer's first stage goes straight into its second stage's SI, so
# its output reaches nothing but that stage and the pair never splits.
set paired [dict create]
dict for {name inst} $flops {
  if {[regexp {^(.*sync[^./]*[./])stage1(.*)$} $name -> head tail]
      && [dict exists $flops ${head}stage2$tail]} {
    dict set paired $name ${head}stage2$tail
  }
}
set second_stages [dict values $paired]

set core_items {}
set reg_items {}
dict for {name inst} $flops {
  if {$name in $second_stages} {
    continue
  }
  set members [list $inst]
  if {[dict exists $paired $name]} {
    lappend members [dict get $flops [dict get $paired $name]]
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch $root {
    clk_core { lappend core_items [list $members $x $y] }
    clk_reg { lappend reg_items [list $members $x $y] }
    default { error "scan: $name has clock root '$root'" }
  }
}

proc flatten {items} {
  set chain {}
  foreach item $items {
    lappend chain {*}[lindex $item 0]
  }
  return $chain
}

# Core flops are cut into vertical bands of equal count, each walked south
# to north, so a chain stays within its band.
set chains {}
set by_x [lsort -integer -index 1 $core_items]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [flatten [lsort -integer -index 2 [lrange $by_x $first $last]]]
}
lappend chains [flatten [lsort -integer -index 2 $reg_items]]

# A first stage without its second stage in view still never ends a chain.
proc move_sync_off_end {chain} {
  set n [llength $chain]
  for {set i [expr {$n - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp {sync[^./]*[./]stage1} [[lindex $chain $i] getName]]} {
      break
    }
  }
  if {$i < 0 || $i == $n - 1} {
    return $chain
  }
  set tail [lindex $chain $i]
  return [concat [lreplace $chain $i $i] [list $tail]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc remove_tie_tree {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set master [[$cell getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "scan: a scan output is driven by $master [$cell getName]"
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs {
      remove_tie_tree $input
    }
  }
}

set index 0
foreach chain $chains {
  set chain [move_sync_off_end $chain]
  if {[llength $chain] == 0} {
    error "scan: chain $index is empty"
  }
  set scan_in [port_net "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_qn]
      $qn connect $previous
    }
  }
  # The RTL ties the scan outputs low. Remove the tie, with the port buffer
  # that synthesis put behind it, or the netlist names the old net after the
  # port and gives the port two drivers.
  set scan_out [port_net "scan_out\[$index\]"]
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied_net ne "NULL" && $tied_net ne $previous} {
    remove_tie_tree $tied_net
  }
  puts "scan: chain $index [llength $chain] flops"
  incr index
}
