source $env(FLOW_DIR)/corners.tcl

# ROUTED BLOCK AT ONE CORNER
set corner $env(READ_CORNER)
set corner_libs [dict create slow $slow_libs typical [string map {_SS_ _TT_} $slow_libs] fast $fast_libs]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_def $env(READ_DEF)
read_spef $env(READ_SPEF)
set ::clock_tree_built 1
read_sdc $env(READ_SDC)
set_propagated_clock [all_clocks]

# CLOCK ARRIVAL
# The budgets count from the mean arrival. The timer takes it at the register
# nearest the mean, early or late as each check needs.
foreach clock $env(READ_CLOCK_PINS) {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [lmap {pin corners} $pins {lindex [dict values $corners] 0}]
  puts [format "arrival %s %s %.2f %.2f %.2f %d" $clock $corner [mean_clock_arrival $clock] \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [llength $times]]
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set pin $::clock_arrival::chosen($key)
    puts [format "reference %s %s %.2f %.2f" $clock $corner [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
}

# PORT SLACK
set channel [open $env(READ_PORTS)]
while {[gets $channel line] >= 0} {
  set port [get_ports [lindex $line 0]]
  puts "slack [lindex $line 0] $corner max [get_property $port slack_max]"
  puts "slack [lindex $line 0] $corner min [get_property $port slack_min]"
}
close $channel
puts "flat: done"
