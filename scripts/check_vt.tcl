source $env(FLOW_DIR)/platform.tcl

set input [env_or CHECK_INPUT ""]
if {$input eq "" || ![file exists $input]} {
  puts "check-vt: no database '$input'"
  puts "check-vt: FAIL"
  exit 1
}
if {[file extension $input] eq ".def"} {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}

set slvt_limit 28.0

# COUNT BY THRESHOLD
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "check-vt: $input holds no standard cells"
  puts "check-vt: FAIL"
  exit 1
}
proc share {vt} {
  return [expr {100.0 * [dict get $::counts $vt] / $::total}]
}
puts [format "check-vt: %s, %d cells: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" \
  [file tail $input] $total [dict get $counts L] [share L] [dict get $counts R] [share R] \
  [dict get $counts SL] [share SL]]

if {[llength $unknown]} {
  puts "check-vt: [llength $unknown] cells of no known threshold, such as [lsort -unique [lrange $unknown 0 4]]"
  puts "check-vt: FAIL"
  exit 1
}
if {[share SL] > $slvt_limit} {
  puts [format "check-vt: SLVT %.1f%% is over %.0f%%" [share SL] $slvt_limit]
  puts "check-vt: FAIL"
  exit 1
}
puts "check-vt: PASS"
