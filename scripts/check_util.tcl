source $env(FLOW_DIR)/platform.tcl

set input [env_or CHECK_INPUT ""]
set reference [env_or CHECK_UTIL_REFERENCE ""]
if {$input eq "" || ![file exists $input] || $reference eq ""} {
  puts "check-util: no database '$input' or no reference file '$reference'"
  puts "check-util: FAIL"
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

# The floorplan must start at the target within the rounding of the core to
# the 2.16 um grid. Later stages are reported on the same core.
set target 48.0
set tolerance 1.0

# AREAS
# Cells and taps count, fill and decap do not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $core_area <= 0} {
  puts "check-util: $input has no cells or no core"
  puts "check-util: FAIL"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set stage [file rootname [file tail $input]]
puts [format "check-util: %s, cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $stage $cell_area $macro_area $core_area $utilization]

# FLOORPLAN STAGE
# Only the taps are placed before global placement. The first such stage
# leaves its figure for the later ones.
if {$placed == 0} {
  if {![file exists $reference]} {
    file mkdir [file dirname $reference]
    set out [open $reference w]
    puts $out [list $stage $utilization $core_area]
    close $out
  }
  if {abs($utilization - $target) > $tolerance} {
    puts [format "check-util: floorplan utilization %.1f%% is not within %.1f of %.0f%%" $utilization $tolerance $target]
    puts "check-util: FAIL"
    exit 1
  }
  puts "check-util: PASS"
  exit 0
}

# LATER STAGES
if {![file exists $reference]} {
  puts "check-util: no floorplan figure in $reference; check the floorplan stage first"
  puts "check-util: FAIL"
  exit 1
}
set file [open $reference]
lassign [read $file] start_stage start_utilization start_core
close $file
puts [format "check-util: %.1f%% at %s, %+.1f points since" $start_utilization $start_stage \
  [expr {$utilization - $start_utilization}]]
if {abs($core_area - $start_core) > 0.01} {
  puts [format "check-util: core is %.0f um2, not the floorplan's %.0f um2" $core_area $start_core]
  puts "check-util: FAIL"
  exit 1
}
puts "check-util: PASS"
