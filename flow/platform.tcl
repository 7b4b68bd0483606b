# KIT PATHS
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_name  [env_or DESIGN_NAME rathlin_pdec]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set results_dir  [env_or RESULTS_DIR build/$design_name]
set reports_dir  [env_or REPORTS_DIR $results_dir/reports]
set sdc_file     [env_or SDC_FILE constraints/${design_name}_func.sdc]
file mkdir $results_dir $reports_dir

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags  {L R SL}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram_32x46}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# SLOW CORNER LIBERTY
# The macros have typical views only; the SDC derates them.
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach master $macro_masters {
  lappend slow_libs $lib_dir/$master.lib
}

# SETTINGS
set place_site     asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_R
set min_route      M2
set max_route      M7
set site_width     0.054
set row_height     0.270
set macro_grid_y   2.160          ;# rows and M4 tracks coincide every 2.16 um

# LOADING
proc read_kit {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The grid above M6 needs resistance on M8 and M9 for the drop analysis.
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
}

proc load_stage {odb} {
  read_kit
  read_db $odb
  read_sdc $::sdc_file
  set_wire_values
}

proc write_stage {name} {
  write_db $::results_dir/$name.odb
}

proc fakeram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
