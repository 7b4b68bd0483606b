source [file dirname [info script]]/platform.tcl

# FAST CORNER LIBERTY
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz
                 OA_%_FF_nldm_211120.lib.gz SIMPLE_%_FF_nldm_211120.lib.gz
                 SEQ_%_FF_nldm_220123.lib} {
    lappend fast_libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach master $macro_masters {
  lappend fast_libs $lib_dir/$master.lib
}

# The SRAMs have one typical view, which serves both corners under the SDC's derates.
proc load_stage_corners {odb} {
  define_corners slow fast
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb
  read_sdc $::sdc_file
  set_wire_values
}

proc report_stage {name} {
  set report $::reports_dir/$name.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -corner slow -group_path_count 3 -format full_clock_expanded >> $report
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded >> $report
  report_clock_skew -corner slow >> $report
  report_clock_skew -corner fast >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    puts "$name hold at the $corner corner:"
    report_checks -path_delay min -corner $corner -format slack_only
  }
  report_design_area
}
