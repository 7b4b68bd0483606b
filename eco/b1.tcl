source $::env(FLOW_DIR)/corners.tcl
source [file dirname [info script]]/logic.tcl

# BASE
set base_results [env_or BASE_RESULTS build/$design_name]
set ::clock_tree_built 1
load_stage_corners $base_results/6_final.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route-$max_route -clock M4-$max_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set edits 0
set spares_taken {}
set new_registers {}
array set gates {metric 0 flag 0}
spare_index

set print_before [layout_print]
puts "eco: base [file normalize $base_results/6_final.odb], [llength $print_before] instances"

set core_reset_n [pin_net [eco_inst u_core_reset_sync.u_bypass] Y]

# CHANGE 1: METRIC STOP
# B1 also stops at a parity step when the registered compare
# better_metric_q > stop_threshold is set. The base holds the register and
# its join into the stop rule (u_predecoder.u_metric_over, D on a tie cell),
# so the change is the compare alone, moved onto that D pin.
set change metric
set metric_regs [eco_registers {^u_predecoder\.u_better_metric\.g_bit\[(\d+)\]\.u_flop$} 10]
set threshold_regs [eco_registers {^u_regs\.u_stop_threshold\.g_bit\[(\d+)\]\.u_flop$} 10]
set over_reg [eco_register {^u_predecoder\.u_metric_over\.g_bit\[0\]\.u_flop$}]
set tie [eco_register {^u_predecoder\.u_metric_tie$}]
set tie_net [pin_net $tie L]
if {[pin_net $over_reg D] ne $tie_net} {
  eco_fail "[$over_reg getName]/D is not on the tie cell"
}

# Each operand is the QN pin of its flop. Bit 0 and the odd bits show the
# metric and the complement of the threshold, the even bits the complement
# of the metric and the threshold (the masks in rtl/predecoder.sv and
# rtl/regs.sv). register_polarity gives 1 where QN shows the value.
for {set bit 0} {$bit < 10} {incr bit} {
  set even [expr {$bit > 0 && $bit % 2 == 0}]
  set metric_shows [register_polarity [lindex $metric_regs $bit] $core_reset_n 0]
  set threshold_shows [register_polarity [lindex $threshold_regs $bit] $core_reset_n 1]
  if {$metric_shows != !$even || $threshold_shows != $even} {
    eco_fail "bit $bit: metric QN shows [expr {$metric_shows ? "value" : "complement"}],\
      threshold QN shows [expr {$threshold_shows ? "value" : "complement"}]"
  }
  lappend metric_pins [pin_net [lindex $metric_regs $bit] QN]
  lappend threshold_pins [pin_net [lindex $threshold_regs $bit] QN]
}
puts "eco: metric and threshold pins in the compare's polarities"

# The base must keep its margin at the slow corner on the stop decision (the
# paths from the reserved flop through the stop rule) and on the loads of
# better_metric_q, where the compare will hang.
read_spef -corner slow $base_results/6_final.spef
read_spef -corner fast $base_results/6_final.spef
set base_margin [env_or B1_BASE_MARGIN 150]
foreach {what from} [list "stop decision" [list $over_reg] "better_metric_q loads" $metric_regs] {
  set pins [get_pins [lmap inst $from {expr {"[$inst getName]/CLK"}}]]
  set path [find_timing_paths -from $pins -path_delay max -corner slow]
  set slack [get_property $path slack]
  puts [format "eco: base %s setup %.1f ps at the slow corner, to %s" $what $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < $base_margin} {
    eco_fail [format "the base keeps %.1f ps on the %s, under %s ps" $slack $what $base_margin]
  }
}
set stop_load [get_property [find_timing_paths -from [get_pins [$over_reg getName]/CLK] -path_delay max -corner slow] endpoint]
set slack [get_property [find_timing_paths -to $stop_load -path_delay max -corner slow] slack]
puts [format "eco: base setup %.1f ps at the slow corner into %s, from any start" $slack [get_full_name $stop_load]]
if {$slack < $base_margin} {
  eco_fail [format "the base keeps %.1f ps into the stop decision's load, under %s ps" $slack $base_margin]
}
set path [find_timing_paths -from [get_pins [$over_reg getName]/CLK] -path_delay min -corner fast]
puts [format "eco: base stop decision hold %.1f ps at the fast corner" [get_property $path slack]]

# Carry chain of MAJ(metric, ~threshold, carry) from bit 0 up. Bit 0 gives
# the inverted carry, and each AOI21 stage inverts it again, so bit 9 gives
# greater. Each stage takes the spares nearest the middle of its operands.
set anchor [centre $over_reg]
set anchor_name [plain_name $over_reg]
proc operand_point {bit} {
  set a [centre [lindex $::metric_regs $bit]]
  set b [centre [lindex $::threshold_regs $bit]]
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]]
}

set first_nand [take_spare nand2 [operand_point 0]]
set carry [gate $first_nand [list A [lindex $metric_pins 0] B [lindex $threshold_pins 0]] b1_carry_1_n]
for {set bit 1} {$bit <= 9} {incr bit} {
  set point [operand_point $bit]
  set aoi [take_spare aoi21 $point]
  set nand [take_spare nand2 $point]
  set nor [take_spare nor2 $point]
  set operands [list A [lindex $metric_pins $bit] B [lindex $threshold_pins $bit]]
  set nand_net [gate $nand $operands b1_stage_${bit}_nand]
  set nor_net [gate $nor $operands b1_stage_${bit}_nor]
  set name [expr {$bit == 9 ? "b1_metric_greater" : ($bit % 2 ? "b1_carry_[expr {$bit + 1}]" : "b1_carry_[expr {$bit + 1}]_n")}]
  set carry [gate $aoi [list A1 $carry A2 $nand_net B $nor_net] $name]
}
connect $over_reg D $carry

# Check: the flop's D against the compare, with cases that share high bits
# so that every bit of the chain decides some of them.
proc check_metric_stop {} {
  for {set seed 31} {$seed < 35} {incr seed} {
    sim_start $seed
    set metric_bits {}
    set threshold_bits {}
    for {set lane 0} {$lane < $::sim_width} {incr lane} {
      set threshold [expr {int(rand() * 1024)}]
      set low [expr {(1 << int(rand() * 11)) - 1}]
      lappend metric_bits [expr {$threshold ^ (int(rand() * 1024) & $low)}]
      lappend threshold_bits $threshold
    }
    set greater 0
    for {set bit 0} {$bit < 10} {incr bit} {
      set b [pack [lmap value $metric_bits {expr {($value >> $bit) & 1}}]]
      set t [pack [lmap value $threshold_bits {expr {($value >> $bit) & 1}}]]
      set even [expr {$bit > 0 && $bit % 2 == 0}]
      sim_force [lindex $::metric_pins $bit] [expr {$even ? [invert $b] : $b}]
      sim_force [lindex $::threshold_pins $bit] [expr {$even ? $t : [invert $t]}]
      set greater [expr {($b & ~$t) | (~($b ^ $t) & $greater)}]
    }
    if {[sim [pin_net $::over_reg D]] != ($greater & $::sim_mask)} {
      return 0
    }
  }
  return 1
}
if {![check_metric_stop]} {
  eco_fail "the metric compare does not follow better_metric_q > stop_threshold"
}
puts "eco: metric compare follows better_metric_q > stop_threshold on [expr {4 * $sim_width}] cases"

# CHANGE 2: DEADLINE FLAG
# STATUS bit 2 is set in the cycle after ev_deadline_drop (the scheduler's
# free_valid register), cleared by a STATUS write with bit 2 set, set first,
# and cleared by the core reset. It reads through the read value of bit 2.
set change flag
set drop [eco_register {^u_sched\.free_valid\$}]
set status_regs [eco_registers {^u_regs\.status\[(\d+)\]\$} 2]
set read_reg [eco_register {^u_regs\.xreg_rdata\[2\]\$}]
set read_neighbour [eco_register {^u_regs\.xreg_rdata\[1\]\$}]
set wdata [eco_register {^u_reg_port\.core_wdata\[2\]\$}]
set write_reg [eco_register {^u_reg_port\.core_wr\$}]
set address_regs [eco_registers {^u_reg_port\.core_addr\[(\d+)\]\$} 14]
set req_seen [eco_register {^u_regs\.u_req_sync\.stage2\$}]
set ack [eco_register {^u_regs\.xreg_ack\$}]
set table_wait [eco_register {^u_regs\.table_wait\$}]
set ports_open [pin_net [eco_register {^u_core_reset_sync\..*u_open_bypass$}] Y]
set drop_polarity [register_polarity $drop $core_reset_n 0]
foreach inst [concat $status_regs [list $req_seen $ack $table_wait]] {
  if {[register_polarity $inst $core_reset_n 0]} {
    eco_fail "[$inst getName] stores its complement"
  }
}

# Register addresses: a quarter of the cases select STATUS (word 1), a half
# lie one or two bits from it, so that a decode that misses a bit shows, and
# the rest are anything.
proc sim_addresses {seed} {
  sim_start $seed
  set words {}
  for {set lane 0} {$lane < $::sim_width} {incr lane} {
    set pick [expr {int(rand() * 4)}]
    set word 1
    if {$pick >= 1} {
      set word [expr {$word ^ (1 << int(rand() * 14))}]
    }
    if {$pick >= 2} {
      set word [expr {$word ^ (1 << int(rand() * 14))}]
    }
    if {$pick == 3} {
      set word [expr {int(rand() * 16384)}]
    }
    lappend words $word
  }
  set ::address_forces [dict create]
  set bit 0
  foreach inst $::address_regs {
    set word [invert [pack [lmap word $words {expr {($word >> $bit) & 1}}]]]
    dict set ::address_forces [[pin_net $inst QN] getName] $word
    incr bit
  }
  sim_start $seed $::address_forces
  set ::address_select [pack [lmap word $words {expr {$word == 1}}]]
  return $::address_select
}

proc access_word {} {
  return [expr {[register_word $::req_seen 0] & [invert [register_word $::ack 0]] &
                [invert [register_word $::table_wait 0]] & [sim $::ports_open]}]
}

# status_write = access & xreg_wr & (word == 1), from the fan-in of status
set status_cone {}
foreach inst $status_regs {
  lappend status_cone {*}[cone_nets [pin_net $inst D] 6]
}
set status_write ""
foreach net [lsort -unique $status_cone] {
  set match 1
  foreach seed {41 42 43} {
    set select [sim_addresses $seed]
    if {[sim $net] != ([access_word] & [register_word $write_reg 0] & $select)} {
      set match 0
      break
    }
  }
  if {$match} {
    set status_write $net
    break
  }
}
if {$status_write eq ""} {
  eco_fail "no net computes the STATUS write"
}
puts "eco: STATUS write on [$status_write getName]"

# Read value of bit 2: with the read enable held on, the D pin of
# xreg_rdata[2] follows it. Both polarities are needed.
proc read_enabled {seed} {
  set select [sim_addresses $seed]
  sim_force [pin_net $::req_seen QN] 0
  sim_force [pin_net $::ack QN] $::sim_mask
  sim_force [pin_net $::table_wait QN] $::sim_mask
  sim_force [pin_net $::write_reg QN] $::sim_mask
  sim_force $::ports_open $::sim_mask
  return $select
}
set read_d [pin_net $read_reg D]
set read_gate [[driver $read_d] getInst]
set read_value ""
set read_value_n ""
foreach net [lrange [cone_nets $read_d 3] 1 end] {
  set same 1
  set opposite 1
  foreach seed {51 52} {
    read_enabled $seed
    set same [expr {$same && [sim $net] == [sim $read_d]}]
    set opposite [expr {$opposite && [sim $net] == [invert [sim $read_d]]}]
  }
  if {$same && $read_value eq ""} {
    set read_value $net
  } elseif {$opposite && $read_value_n eq ""} {
    set read_value_n $net
  }
}
if {$read_value eq "" || $read_value_n eq ""} {
  eco_fail "no pair of nets carries the read value of bit 2 and its complement"
}
set read_pins {}
foreach iterm [loads $read_value] {
  if {[$iterm getInst] eq $read_gate} {
    lappend read_pins [[$iterm getMTerm] getName]
  }
}
if {[llength $read_pins] == 0} {
  eco_fail "[$read_value getName] does not feed [$read_gate getName]"
}
puts "eco: read value of bit 2 on [$read_value getName] into [$read_gate getName]/$read_pins,\
  complement on [$read_value_n getName]"

# STATUS select as two address-only factors among the nets that read status
# bit 1: select = (S1 ^ p1) & (S2 ^ p2).
set signatures [dict create]
foreach net [lsort -unique [cone_nets [pin_net $read_neighbour D] 5]] {
  sim_addresses 61
  set word [sim $net]
  sim_start 62 $address_forces
  if {$word != [sim $net] || $word == 0 || $word == $sim_mask} {
    continue
  }
  foreach seed {63 64} {
    set select_word($seed) [sim_addresses $seed]
    dict lappend signatures [$net getName] [sim $net]
  }
}
set select_factors ""
foreach first [dict keys $signatures] {
  foreach second [dict keys $signatures] {
    foreach p1 {0 1} {
      foreach p2 {0 1} {
        set match 1
        foreach seed {63 64} index {0 1} {
          set a [lindex [dict get $signatures $first] $index]
          set b [lindex [dict get $signatures $second] $index]
          if {$p1} {
            set a [invert $a]
          }
          if {$p2} {
            set b [invert $b]
          }
          if {($a & $b) != $select_word($seed)} {
            set match 0
            break
          }
        }
        if {$match && $select_factors eq ""} {
          set select_factors [list $first $p1 $second $p2]
        }
      }
    }
  }
}
if {$select_factors eq ""} {
  eco_fail "no two nets make the STATUS select"
}
lassign $select_factors first p1 second p2
puts "eco: STATUS select = [expr {$p1 ? "~" : ""}]$first & [expr {$p2 ? "~" : ""}]$second"

# Flag register: a free spare scan flop on a clk_core leaf, nearest status bit 1
set anchor [centre [lindex $status_regs 1]]
set anchor_name [plain_name [lindex $status_regs 1]]
set flag [take_spare sdfh $anchor on_core_clock]
set flag_n [pin_net $flag QN]
incr gates(flag)
lappend new_registers [list [$flag getName] u_regs.deadline_flag]
puts "eco: flag register [$flag getName], QN on [$flag_n getName]"

# Next state: D = ~reset & (drop | (flag & ~(status_write & wdata[2])))
set keep_gate [take_spare aoi21 [centre $flag]]
set point [centre $keep_gate]
set write_bit [nearest_polarity [register_nets $wdata 0] 0 $point]
if {$write_bit eq ""} {
  set write_bit [gate [take_spare inv $point] \
    [list A [nearest_polarity [register_nets $wdata 0] 1 $point]] b1_write_data_2]
}
set keep [gate $keep_gate [list A1 $status_write A2 $write_bit B $flag_n] b1_flag_keep]
set keep_n [gate [take_spare inv $point] [list A $keep] b1_flag_keep_n]
set next_gate [take_spare aoi21 [centre $flag]]
set point [centre $next_gate]
# The drop register's output already has several loads, and one more long
# wire on it broke the slew limit at the slow corner. Two spare inverters
# take it instead: the first beside the register, the second beside the gate.
set drop_near [nearest_polarity [register_nets $drop $drop_polarity] 1 [centre $drop]]
set reset [nearest_polarity [repeated_nets $core_reset_n 12] 1 $point]
if {$drop_near eq "" || $reset eq ""} {
  eco_fail "no net carries ~ev_deadline_drop or the core reset"
}
set drop_copy [gate [take_spare inv [centre $drop]] [list A $drop_near] b1_deadline_drop]
set drop_n [gate [take_spare inv $point] [list A $drop_copy] b1_deadline_drop_n]
set next [gate $next_gate [list A1 $drop_n A2 $keep_n B $reset] b1_flag_next]
connect $flag D $next

# Read: read value | (select & flag) = NAND(~read value, NAND(A, NOR(~B, ~flag)))
set point [centre $read_gate]
set anchor $point
set anchor_name [plain_name $read_gate]
set factors {}
foreach {name polarity} [list $first $p1 $second $p2] {
  lappend factors [repeated_nets [$block findNet $name]] $polarity
}
lassign $factors first_nets p1 second_nets p2
set true_factor [nearest_polarity $first_nets $p1 $point]
set inverse_factor [nearest_polarity $second_nets [expr {!$p2}] $point]
if {$true_factor eq "" || $inverse_factor eq ""} {
  set true_factor [nearest_polarity $second_nets $p2 $point]
  set inverse_factor [nearest_polarity $first_nets [expr {!$p1}] $point]
}
if {$true_factor eq "" || $inverse_factor eq ""} {
  eco_fail "the STATUS select factors lack a polarity"
}
set half [gate [take_spare nor2 $point] [list A $inverse_factor B $flag_n] b1_flag_select_half]
set select_n [gate [take_spare nand2 $point] [list A $true_factor B $half] b1_flag_select_n]
set read_new [gate [take_spare nand2 $point] [list A $read_value_n B $select_n] b1_read_value_2]
foreach pin $read_pins {
  connect $read_gate $pin $read_new
}

# Check: next state and read value against the B1 rule
proc check_flag {} {
  for {set seed 71} {$seed < 75} {incr seed} {
    set select [sim_addresses $seed]
    set flag [invert [sim $::flag_n]]
    set clear [expr {[access_word] & [register_word $::write_reg 0] & $select & [register_word $::wdata 0]}]
    set next [expr {[sim $::core_reset_n] &
                    ([register_word $::drop $::drop_polarity] | ($flag & [invert $clear]))}]
    if {[sim $::next] != $next} {
      return 0
    }
    if {[sim $::read_new] != ([sim $::read_value] | ($select & $flag))} {
      return 0
    }
  }
  return 1
}
if {![check_flag]} {
  eco_fail "the deadline flag does not follow the B1 rule"
}
puts "eco: deadline flag follows the B1 rule on [expr {4 * $sim_width}] cases"

# TALLY
foreach item $spares_taken {
  lassign $item owner name distance joined
  puts [format "eco: spare %-8s %-22s %5.1f um from %s" $owner $name $distance $joined]
}
foreach owner {metric flag} {
  puts "eco: change $owner uses $gates($owner) spare cells"
  if {$gates($owner) >= 30} {
    puts "eco: WARNING change $owner uses $gates($owner) cells, 30 or more"
  }
}
puts "eco: $edits pin edits on [llength [lsort -unique $touched]] nets"

# ROUTE
# Every net whose pins changed loses its wire, so that no old wire is left
# on a pin that moved to another net.
global_route -start_incremental
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

set_thread_count [env_or ROUTE_THREADS 8]
detailed_route -bottom_routing_layer $min_route -top_routing_layer $max_route \
  -output_drc $reports_dir/eco_droute_drc.rpt -verbose 1
set_thread_count [env_or THREADS 4]

set print_after [layout_print]
if {$print_after ne $print_before} {
  set changed 0
  foreach line $print_after {
    if {[lsearch -sorted -exact $print_before $line] < 0 && [incr changed] <= 10} {
      puts "eco: changed instance $line"
    }
  }
  eco_fail "instances were added, removed, moved or resized"
}
puts "eco: [llength $print_after] instances, none added, removed, moved or resized"
global_connect

# FINAL VIEWS
write_stage 6_final
write_def $results_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/6_final.v
set file [open $results_dir/eco_registers.txt w]
foreach item $new_registers {
  puts $file [join $item]
}
close $file

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef -corner slow $results_dir/6_final.spef
read_spef -corner fast $results_dir/6_final.spef
report_stage 6_final
report_checks -path_delay max -corner slow -to [get_pins [$over_reg getName]/D] \
  -format full_clock_expanded >> $reports_dir/6_final.rpt
report_checks -path_delay min -corner fast -to [get_pins [$over_reg getName]/D] \
  -format full_clock_expanded >> $reports_dir/6_final.rpt
report_checks -path_delay max -corner slow -to [get_pins [$flag getName]/D] \
  -format full_clock_expanded >> $reports_dir/6_final.rpt

set failures 0
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "eco: %s corner setup %.2f ps, hold %.2f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    incr failures
  }
}
set violations [llength [lsearch -all -regexp [split [read [open $reports_dir/eco_droute_drc.rpt]] \n] {violation type}]]
puts "eco: $violations routing violations left"
if {$violations || $failures} {
  eco_fail "the routed B1 layout has violations or negative slack"
}
