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
# B1 also stops at a parity step when metric_over_q, the registered compare
# better_metric_q > stop_threshold, is set. The stop term is found by
# function: the gate whose output equals the complement of the base rule,
# l2_now & l2_parity & both children failed.
set change metric
set metric_regs [eco_registers {^u_predecoder\.better_metric_q\[(\d+)\]\$} 10]
set threshold_regs [eco_registers {^u_regs\.stop_threshold\[(\d+)\]\$} 10]
foreach inst $metric_regs {
  lappend metric_polarity [register_polarity $inst $core_reset_n 0]
}
foreach inst $threshold_regs {
  lappend threshold_polarity [register_polarity $inst $core_reset_n 1]
}
puts "eco: metric polarity $metric_polarity, threshold polarity $threshold_polarity (1 stores the complement)"

set l2_now [eco_register {^u_predecoder\.l2_now\$}]
set l2_parity [eco_register {^u_predecoder\.l2_parity\$}]
if {[register_polarity $l2_now $core_reset_n 0]} {
  eco_fail "l2_now stores its complement"
}
set child_wins [eco_registers {^u_predecoder\.child_wins\[(\d+)\]\$} 6]
set child_failed [eco_registers {^u_predecoder\.child_failed_q\[(\d+)\]\$} 4]
set child_inactive [eco_registers {^u_predecoder\.child_inactive_q\[(\d+)\]\$} 4]
set l2_info [eco_register {^u_predecoder\.l2_info\$}]

# Base stop rule from the registers, as in rtl/predecoder.sv. These
# registers have no reset, so the polarity in which synthesis stored each
# of them is found below, against the gate that computes the rule.
set rule_registers [concat $child_wins $child_failed $child_inactive [list $l2_info]]
set rule_polarity [lrepeat [llength $rule_registers] 0]

proc rule_word {inst} {
  return [register_word $inst [lindex $::rule_polarity [lsearch -exact $::rule_registers $inst]]]
}

proc stop_rule {} {
  foreach inst $::child_wins {
    lappend w [rule_word $inst]
  }
  lassign $w w0 w1 w2 w3 w4 w5
  set wins [list [list $w0 $w1 $w2] [list [invert $w0] $w3 $w4] \
    [list [invert $w1] [invert $w3] $w5] [list [invert $w2] [invert $w4] [invert $w5]]]
  set info [rule_word $::l2_info]
  set first 0
  set second 0
  for {set c 0} {$c < 4} {incr c} {
    lassign [lindex $wins $c] a b d
    set all [expr {$a & $b & $d}]
    set two [expr {($a & $b & ~$d) | ($a & ~$b & $d) | (~$a & $b & $d)}]
    set rank0 [expr {($info & $all) | ($c == 0 ? [invert $info] : 0)}]
    set rank1 [expr {($info & $two) | ($c == 2 ? [invert $info] : 0)}]
    set done [expr {[rule_word [lindex $::child_failed $c]] | [rule_word [lindex $::child_inactive $c]]}]
    set first [expr {$first | ($rank0 & $done)}]
    set second [expr {$second | ($rank1 & $done)}]
  }
  set now [register_word $::l2_now 0]
  set parity [register_word $::l2_parity 0]
  return [expr {$now & $parity & $first & $second & $::sim_mask}]
}

# Both children of a path load the same !active, so child_inactive_q[0] and
# [1], and [2] and [3], always hold one value, and synthesis relies on it.
# Random words keep that.
proc sim_pairs {} {
  foreach {first second} {0 1 2 3} {
    sim_force [pin_net [lindex $::child_inactive $second] QN] [sim [pin_net [lindex $::child_inactive $first] QN]]
  }
}

proc ones {word} {
  set count 0
  while {$word != 0} {
    incr count [expr {$word & 1}]
    set word [expr {$word >> 1}]
  }
  return $count
}

# Polarities that make the rule's complement equal a gate's output on one
# random set, by flipping one register at a time while that lowers the
# mismatches; then checked on two more sets.
proc rule_matches {out} {
  set ::rule_polarity [lrepeat [llength $::rule_registers] 0]
  sim_start 21
  sim_pairs
  set word [sim $out]
  set best [ones [expr {$word ^ [invert [stop_rule]]}]]
  set improved 1
  while {$best > 0 && $improved} {
    set improved 0
    for {set k 0} {$k < [llength $::rule_registers]} {incr k} {
      lset ::rule_polarity $k [expr {1 - [lindex $::rule_polarity $k]}]
      set count [ones [expr {$word ^ [invert [stop_rule]]}]]
      if {$count < $best} {
        set best $count
        set improved 1
      } else {
        lset ::rule_polarity $k [expr {1 - [lindex $::rule_polarity $k]}]
      }
    }
  }
  if {$best > 0} {
    return 0
  }
  foreach seed {22 23} {
    sim_start $seed
    sim_pairs
    if {[sim $out] != [invert [stop_rule]]} {
      return 0
    }
  }
  return 1
}

set l2_nets {}
foreach inst [list $l2_now $l2_parity] {
  foreach item [repeated_nets [pin_net $inst QN]] {
    lappend l2_nets [[lindex $item 0] getName]
  }
}
# The gate is searched for up to three gates behind l2_now and l2_parity,
# because synthesis may split the rule over several.
set stop_gate ""
set frontier [lsort -unique $l2_nets]
set visited {}
for {set depth 1} {$depth <= 3 && $stop_gate eq ""} {incr depth} {
  set next {}
  foreach name $frontier {
    foreach iterm [loads [$block findNet $name]] {
      set inst [$iterm getInst]
      if {[$inst getName] in $visited || [string match spare_* [$inst getName]]} {
        continue
      }
      lappend visited [$inst getName]
      set pin [output_pin_of_master [$inst getMaster]]
      if {$pin eq "" || [sim_template [[$inst getMaster] getName] $pin] eq ""} {
        continue
      }
      set out [pin_net $inst $pin]
      lappend next [$out getName]
      if {![is_repeater [$inst getMaster]] && [rule_matches $out]} {
        set stop_gate $inst
        break
      }
    }
    if {$stop_gate ne ""} {
      break
    }
  }
  set frontier [lsort -unique $next]
}
if {$stop_gate eq ""} {
  eco_fail "no gate computes the complement of the base stop rule"
}
set stop_out [pin_net $stop_gate [output_pin $stop_gate]]
set anchor [centre $stop_gate]
set anchor_name [plain_name $stop_gate]
puts "eco: metric stop term [$stop_gate getName] ([[$stop_gate getMaster] getName]), output [$stop_out getName],\
  register polarities $rule_polarity"

# Comparator better_metric_q > stop_threshold: a carry chain of
# MAJ(metric, ~threshold, carry) from bit 0 up. Bit 0 gives the inverted
# carry, and each AOI21 stage inverts it again, so bit 9 gives greater.
set stages {}
for {set bit 9} {$bit >= 1} {incr bit -1} {
  set aoi [take_spare aoi21 $anchor]
  set point [centre $aoi]
  dict set stages $bit [list $aoi [take_spare nand2 $point] [take_spare nor2 $point]]
}
set first_nand [take_spare nand2 [centre [lindex [dict get $stages 1] 0]]]

proc metric_operands {bit point} {
  # Bit 0 and the odd bits, which see the inverted carry, take metric and
  # ~threshold; the even bits take ~metric and threshold.
  set complement [expr {$bit > 0 && $bit % 2 == 0}]
  set metric [operand [lindex $::metric_regs $bit] [lindex $::metric_polarity $bit] $complement $point b1_metric_$bit]
  set threshold [operand [lindex $::threshold_regs $bit] [lindex $::threshold_polarity $bit] \
    [expr {!$complement}] $point b1_threshold_$bit]
  return [list $metric $threshold]
}

lassign [metric_operands 0 [centre $first_nand]] metric threshold
set carry [gate $first_nand [list A $metric B $threshold] b1_carry_1_n]
for {set bit 1} {$bit <= 9} {incr bit} {
  lassign [dict get $stages $bit] aoi nand nor
  lassign [metric_operands $bit [centre $aoi]] metric threshold
  set nand_net [gate $nand [list A $metric B $threshold] b1_stage_${bit}_nand]
  set nor_net [gate $nor [list A $metric B $threshold] b1_stage_${bit}_nor]
  set name [expr {$bit == 9 ? "b1_metric_greater" : ($bit % 2 ? "b1_carry_[expr {$bit + 1}]" : "b1_carry_[expr {$bit + 1}]_n")}]
  set carry [gate $aoi [list A1 $carry A2 $nand_net B $nor_net] $name]
}
set greater $carry

# metric_over_q: the compare registered on clk_core, in a spare scan flop
# that keeps its clock leaf and scan chain. It stores the true value, so its
# QN is ~metric_over_q.
set over_reg [take_spare sdfh $anchor on_core_clock]
connect $over_reg D $greater
incr gates(metric)
lappend new_registers [list [$over_reg getName] u_predecoder.metric_over_q]
set over_n [pin_net $over_reg QN]

# Join. The stop gate's output is ~stop, and B1 needs
# ~(stop | (l2_now & l2_parity & metric_over_q)). Where one input of the gate
# enters only through an AND with the rest of the rule, that input is ANDed
# with ~metric_over_q (a NAND2 and an inverter). Each input is tried and the
# result simulated against the B1 rule; the first that holds is kept.
proc stop_b1_rule {} {
  return [expr {[stop_rule] | ([register_word $::l2_now 0] & [register_word $::l2_parity 0] &
                               [invert [sim $::over_n]])}]
}

# A gate's output with one input replaced by a word
proc gate_with {inst pin word} {
  set template [sim_template [[$inst getMaster] getName] [output_pin $inst]]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set value([[$input getMTerm] getName]) [sim [$input getNet]]
    }
  }
  set value($pin) $word
  return [expr "($template) & \$::sim_mask"]
}

# The stop term when one input of a gate in its cone is ANDed with
# ~metric_over_q, against the B1 rule
proc join_holds {inst pin} {
  set out [pin_net $inst [output_pin $inst]]
  for {set seed 26} {$seed < 30} {incr seed} {
    sim_start $seed
    sim_pairs
    set held [expr {[sim [pin_net $inst $pin]] & [sim $::over_n]}]
    sim_force $out [gate_with $inst $pin $held]
    if {[sim $::stop_out] != [invert [stop_b1_rule]]} {
      return 0
    }
  }
  return 1
}

# Gates whose output reaches nothing but the stop gate, up to two levels in
set join_gates [list $stop_gate]
set level [list $stop_gate]
for {set depth 1} {$depth <= 2} {incr depth} {
  set next {}
  foreach inst $level {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set source [driver [$iterm getNet]]
      if {$source eq ""} {
        continue
      }
      set source [$source getInst]
      set private 1
      foreach load [loads [$iterm getNet]] {
        if {[$load getInst] ni $join_gates} {
          set private 0
        }
      }
      if {$private && $source ni $join_gates && [sim_template [[$source getMaster] getName] [output_pin $source]] ne ""} {
        lappend join_gates $source
        lappend next $source
      }
    }
  }
  set level $next
}

set join_inst ""
set join_pin ""
foreach inst $join_gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [join_holds $inst [[$iterm getMTerm] getName]]} {
      set join_inst $inst
      set join_pin [[$iterm getMTerm] getName]
      break
    }
  }
  if {$join_inst ne ""} {
    break
  }
}
if {$join_inst ne ""} {
  set join_nand [take_spare nand2 [centre $join_inst]]
  set held_n [gate $join_nand [list A [pin_net $join_inst $join_pin] B $over_n] b1_stop_hold_n]
  set held [gate [take_spare inv [centre $join_nand]] [list A $held_n] b1_stop_hold]
  connect $join_inst $join_pin $held
  puts "eco: metric stop joins [$join_inst getName]/$join_pin ([[$join_inst getMaster] getName])"
} else {
  # Where no such input exists, the term is rebuilt at the output:
  # ~stop' = AOI21(metric_over_q, l2_now & l2_parity, stop), and every load
  # of the old output moves to it.
  set old_loads [loads $stop_out]
  set over [gate [take_spare inv [centre $over_reg]] [list A $over_n] b1_metric_over]
  set now_n [nearest_polarity [register_nets $l2_now 0] 1 $anchor]
  set parity_n [nearest_polarity [register_nets $l2_parity 0] 1 $anchor]
  if {$now_n eq "" || $parity_n eq ""} {
    eco_fail "no net carries ~l2_now or ~l2_parity"
  }
  set parity_step [gate [take_spare nor2 $anchor] [list A $now_n B $parity_n] b1_parity_step]
  set stop_true [gate [take_spare inv $anchor] [list A $stop_out] b1_base_stop]
  set stop_new [gate [take_spare aoi21 $anchor] [list A1 $over A2 $parity_step B $stop_true] b1_stop_n]
  foreach iterm $old_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $stop_new
  }
  puts "eco: metric stop rebuilt after [$stop_gate getName], [llength $old_loads] loads moved"
  set stop_out $stop_new
}

# Check: the register's D against the compare, with cases that share high
# bits so that every bit of the chain decides some of them, and the new stop
# term against the rule on the register's value.
proc check_metric_stop {} {
  for {set seed 31} {$seed < 35} {incr seed} {
    sim_start $seed
    sim_pairs
    set metric_bits {}
    set threshold_bits {}
    for {set lane 0} {$lane < $::sim_width} {incr lane} {
      set threshold [expr {int(rand() * 1024)}]
      set low [expr {(1 << int(rand() * 11)) - 1}]
      set metric [expr {$threshold ^ (int(rand() * 1024) & $low)}]
      lappend metric_bits $metric
      lappend threshold_bits $threshold
    }
    set greater 0
    for {set bit 0} {$bit < 10} {incr bit} {
      set b [pack [lmap value $metric_bits {expr {($value >> $bit) & 1}}]]
      set t [pack [lmap value $threshold_bits {expr {($value >> $bit) & 1}}]]
      foreach inst [list [lindex $::metric_regs $bit] [lindex $::threshold_regs $bit]] \
              polarity [list [lindex $::metric_polarity $bit] [lindex $::threshold_polarity $bit]] \
              word [list $b $t] {
        sim_force [pin_net $inst QN] [expr {$polarity ? $word : [invert $word]}]
      }
      set greater [expr {($b & ~$t) | (~($b ^ $t) & $greater)}]
    }
    if {[sim [pin_net $::over_reg D]] != ($greater & $::sim_mask)} {
      return 0
    }
    if {[sim $::stop_out] != [invert [stop_b1_rule]]} {
      return 0
    }
  }
  return 1
}
if {![check_metric_stop]} {
  eco_fail "the metric stop term does not follow the B1 rule"
}
puts "eco: metric stop term follows the B1 rule on [expr {4 * $sim_width}] cases"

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
report_checks -path_delay max -corner slow -through [get_pins [$stop_gate getName]/Y] \
  -format full_clock_expanded >> $reports_dir/6_final.rpt
report_checks -path_delay max -corner slow -to [get_pins [$over_reg getName]/D] \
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
