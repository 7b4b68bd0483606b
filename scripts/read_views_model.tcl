# MODEL IN A WRAPPER
foreach lib $env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $env(READ_WRAPPER)
link_design $env(READ_TOP)

foreach pin [get_pins u_block/*] {
  puts "pin [get_property $pin lib_pin_name] [get_property $pin direction]"
}
foreach clock $env(READ_CLOCK_PINS) {
  set lib_pin [get_lib_pins -quiet */$env(READ_CELL)/$clock]
  puts "clock-pin $clock [expr {[llength $lib_pin] ? [get_property $lib_pin is_register_clock] : "missing"}]"
}

# PORT ARCS
# Each port gets a delay of 0 against its clock, so that a slack is what the
# model leaves of the period. Every input, the clocks too, has the driver that
# the block was signed off with, so that the model sees the slews of the
# flat block.
foreach {clock period} $env(READ_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set ports {}
set channel [open $env(READ_PORTS)]
while {[gets $channel line] >= 0} {
  lassign $line name clock direction
  lappend ports $name $clock $direction
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}
close $channel
set_driving_cell -lib_cell $env(READ_DRIVER) -pin Y [all_inputs]
set_load $env(READ_LOAD) [all_outputs]

# The model's clock-to-output arcs carry no derate, so the block's own
# derates are set on it here, as the chip's constraints set theirs.
foreach {side value kind} $env(READ_DERATES) {
  set_timing_derate -$side $value -$kind
}

set_propagated_clock [all_clocks]
foreach {name clock direction} $ports {
  set port [get_ports $name]
  puts "arc $name max [get_property $port slack_max]"
  puts "arc $name min [get_property $port slack_min]"
}
puts "model: done"
