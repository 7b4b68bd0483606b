source [file dirname [info script]]/platform.tcl

# HAND-OFF VIEWS
# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too and hides hold misses at the chip.
# A session given VIEW_SDC writes that mode's constraints instead.
set corner [env_or VIEW_CORNER slow]
set mode_sdc [env_or VIEW_SDC ""]
set view_dir [env_or VIEW_DIR $results_dir/views]
file mkdir $view_dir

set corner_libs [dict create slow $slow_libs]
foreach {name tag} {typical TT fast FF} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[string map [list % $vt @ $tag] $group]
    }
  }
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  dict set corner_libs $name $libs
}

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $results_dir/6_final.odb

# The extracted wires come before the constraints, so that the reference
# pins of the port budgets are chosen on them.
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1

# MODE CONSTRAINTS
# Written as the timer read them, driving cells and the reference pin of
# every port budget included.
if {$mode_sdc ne ""} {
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/[file tail $mode_sdc]
  exit
}

# TIMING MODEL
# The chip's own drivers meet the ports, so the model is written without the
# block's assumed port driver, which would count in every input arc.
rename set_driving_cell block_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename block_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_name}_$corner $view_dir/${design_name}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
}
