# PLAIN FLOPS TO SCAN FLOPS
# The scan flop has more pins than the plain one, so each flop is rebuilt
# under its own name rather than swapped in place. Both have QN only, so the
# data path keeps its polarity. SI stays open until the chains are stitched
# after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    lappend plain [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    error "scan: [$inst getName] ($name) has no scan twin"
  }
}

foreach pair $plain {
  lassign $pair inst twin
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $plain] flops replaced by scan flops"
