source [file dirname [info script]]/platform.tcl

read_kit
read_verilog [env_or SYNTH_NETLIST_FILES $results_dir/1_synth.v]
link_design $design_name
read_sdc $sdc_file
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc snap_up {value pitch} { return [expr {ceil($value / $pitch - 1e-9) * $pitch}] }
proc snap_down {value pitch} { return [expr {floor($value / $pitch + 1e-9) * $pitch}] }

# MACROS BY NAME
# Synthesis may join the hierarchy with '.' or '/', so match the wrapper's name as a path element.
set macros [dict create]
foreach inst [fakeram_instances] {
  if {[regexp {(?:^|[./])u_sram_([a-z0-9]+)[./]u_macro$} [$inst getName] -> key]} {
    dict set macros $key $inst
  } else {
    error "macro [$inst getName] is not behind a known wrapper"
  }
}
puts "floorplan: [dict size $macros] macros: [lsort [dict keys $macros]]"
foreach key {cand0 cand1 path0 path1 llr0 llr1 psum dec0 dec1 map crc desc} {
  if {![dict exists $macros $key]} {
    error "u_sram_$key not found in the netlist"
  }
}
set wide_decoder [dict exists $macros llr2]

proc macro {key} { return [dict get $::macros $key] }
proc width_of {key} { return [um [[[macro $key] getMaster] getWidth]] }
proc height_of {key} { return [um [[[macro $key] getMaster] getHeight]] }

# CORE SIZE
# The outline was frozen with the RTL, from 48% utilization on a 1.5:1 core
# (doc/floorplan.rst), so later netlist changes keep it. The cell area is
# still summed for the report, with flops at their scan twin's size.
set core_width 207.36
set core_height 308.88
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# With two path-LLR SRAMs (DEC_PES = 4) llr1 takes llr2's place in the east
# column, so the inner column is shorter.
set column_gap 5.0
if {$wide_decoder} {
  set column_keys {psum llr0 llr1 map path0}
  set east_llr_keys {llr2 llr3}
} else {
  set column_keys {psum llr0 map path0}
  set east_llr_keys {llr1}
}
set column_need [expr {-($column_gap + $macro_grid_y)}]
foreach key $column_keys {
  set column_need [expr {$column_need + [height_of $key] + $column_gap + $macro_grid_y}]
}
if {$core_height < $column_need} {
  error "floorplan: the inner column needs [format %.1f $column_need] um, more than the core's height"
}

set margin $macro_grid_y
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
set core_mid_y [expr {($core_lly + $core_ury) / 2.0}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Every SRAM has its pins on its west edge, so R0 faces them west and MY east.
# Lower left corners go on the site grid in x and on the 2.16 um grid in y,
# where the rows and the M4 tracks meet, so the pins sit on tracks.
set keep_out 2.16
set pin_clearance 25.0
set placed_boxes {}

proc put_macro {key x y orient} {
  set inst [macro $key]
  set x [snap $x $::site_width]
  set y [snap $y $::macro_grid_y]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::placed_boxes [list $key $x $y [expr {$x + [width_of $key]}] [expr {$y + [height_of $key]}]]
  return [list $x $y [expr {$x + [width_of $key]}] [expr {$y + [height_of $key]}]]
}

# Candidate buffer against the west edge, either side of the llr_* pin window
set llr_pins [llength [get_ports llr_*]]
set llr_window [expr {max(30.0, $llr_pins * 0.288)}]
lassign [put_macro cand1 $core_llx \
  [snap_down [expr {$core_mid_y - $llr_window / 2 - [height_of cand1]}] $macro_grid_y] MY] \
  - cand1_lly - cand1_ury
lassign [put_macro cand0 $core_llx [snap_up [expr {$core_mid_y + $llr_window / 2}] $macro_grid_y] MY] \
  - cand0_lly - cand0_ury
set cand_east [expr {$core_llx + [width_of cand0]}]

# Inner west column: the decoder's SRAMs from the south edge, the pre-decoder's
# and the bit-type map from the north edge, level with the east column
set inner_llx [snap_up [expr {$cand_east + $pin_clearance + $keep_out}] $site_width]
set y $core_lly
foreach key [lrange $column_keys 0 end-2] {
  lassign [put_macro $key $inner_llx $y MY] - - inner_urx top
  set box($key) [list $inner_llx $y $inner_urx $top]
  set y [snap_up [expr {$top + $column_gap}] $macro_grid_y]
}
set top $core_ury
foreach key [lreverse [lrange $column_keys end-1 end]] {
  set y [snap_down [expr {$top - [height_of $key]}] $macro_grid_y]
  put_macro $key $inner_llx $y MY
  set box($key) [list $inner_llx $y $inner_urx [expr {$y + [height_of $key]}]]
  set top [expr {$y - $column_gap}]
}

# East column against the east edge: path LLRs at the south, decisions and pre-decoder path 1 at the north
set east_wide_llx [snap_down [expr {$core_urx - [width_of path1]}] $site_width]
set east_narrow_llx [snap_down [expr {$core_urx - [width_of dec0]}] $site_width]
set top [snap_down [expr {$core_ury - [height_of path1]}] $macro_grid_y]
lassign [put_macro path1 $east_wide_llx $top R0] - path1_lly
set top [snap_down [expr {$path1_lly - $column_gap - [height_of dec1]}] $macro_grid_y]
lassign [put_macro dec1 $east_narrow_llx $top R0] - dec1_lly
set top [snap_down [expr {$dec1_lly - $column_gap - [height_of dec0]}] $macro_grid_y]
lassign [put_macro dec0 $east_narrow_llx $top R0] - dec0_lly
set y $core_lly
foreach key $east_llr_keys {
  lassign [put_macro $key $east_wide_llx $y R0] - - - east_stack_top
  set box($key) [list $east_wide_llx $y $core_urx $east_stack_top]
  set y [snap_up [expr {$east_stack_top + $column_gap}] $macro_grid_y]
}
set east_inner_x $east_wide_llx
set channel_llx [lindex $box(psum) 2]
set channel_width [expr {$east_inner_x - $channel_llx}]

# CRC table and descriptors in the channel, pins west, one pin clearance east
# of the inner column, the descriptors above the CRC table
set channel_mid_x [expr {$channel_llx + $channel_width / 2.0}]
set middle_x [snap_up [expr {$channel_llx + $pin_clearance + $keep_out}] $site_width]
lassign [put_macro crc $middle_x [expr {$core_mid_y - [height_of crc] / 2}] R0] - crc_lly - crc_ury
lassign [put_macro desc $middle_x [snap_up [expr {$crc_ury + $column_gap}] $macro_grid_y] R0] - - - desc_ury

foreach first $placed_boxes {
  foreach second $placed_boxes {
    lassign $first key ax1 ay1 ax2 ay2
    lassign $second other bx1 by1 bx2 by2
    if {$key ne $other && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      error "u_sram_$key overlaps u_sram_$other: the core is too small for the columns"
    }
  }
}

puts [format "floorplan: west strip %.1f um, channel %.1f um, res window %.1f um, llr window %.1f um" \
  [expr {$inner_llx - $cand_east}] $channel_width [expr {$dec0_lly - $east_stack_top}] \
  [expr {$cand0_lly - $cand1_ury}]]

# BLOCKAGES
# Soft blockages close the gaps inside each column, where a cell would sit
# between two keep-outs with no room for its wires.
proc soft_gap {x1 y1 x2 y2} {
  if {$y2 - $y1 > 0.1} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}
set previous ""
foreach key $column_keys {
  if {$previous ne "" && [lindex $box($key) 1] - [lindex $box($previous) 3] < 2 * $column_gap + $macro_grid_y} {
    soft_gap $inner_llx [lindex $box($previous) 3] $inner_urx [lindex $box($key) 1]
  }
  set previous $key
}
soft_gap $east_narrow_llx [expr {$dec0_lly + [height_of dec0]}] $core_urx $dec1_lly
soft_gap $east_wide_llx [expr {$dec1_lly + [height_of dec1]}] $core_urx $path1_lly
set previous ""
foreach key $east_llr_keys {
  if {$previous ne ""} {
    soft_gap $east_wide_llx [lindex $box($previous) 3] $core_urx [lindex $box($key) 1]
  }
  set previous $key
}

# The datapath channels hold the crossbar and PEs, so they get a density cap instead.
set channel_density [env_or CHANNEL_MAX_DENSITY 60]
set decoder_top $east_stack_top
foreach key {llr0 llr1} {
  if {$key in $column_keys} {
    set decoder_top [expr {max($decoder_top, [lindex $box($key) 3])}]
  }
}
create_blockage -region [list [expr {$channel_llx + $keep_out}] $core_lly \
  [expr {$east_inner_x - $keep_out}] $decoder_top] -max_density $channel_density
create_blockage -region [list [expr {$channel_llx + $keep_out}] [lindex $box(path0) 1] \
  [expr {$east_inner_x - $keep_out}] $core_ury] -max_density $channel_density

# TAPS
# Endcaps are taps too, so every row piece beside a macro gets one at each end.
tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# PINS
set west_pins [get_ports llr_*]
set north_west_pins [get_ports desc_*]
set north_east_pins [concat [get_ports reg_*] [get_ports {clk_reg rst_reg_n}]]
set east_pins [get_ports res_*]
set south_middle_pins [get_ports {clk_core rst_core_n}]
set test_pins [get_ports {scan_en test_mode scan_in* scan_out*}]

set die_mid_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $west_pins \
  -region left:[expr {$cand1_ury + $keep_out}]-[expr {$cand0_lly - $keep_out}]
set_io_pin_constraint -pin_names $north_west_pins \
  -region top:[expr {$core_llx + 5}]-[expr {$die_mid_x - 2}]
set_io_pin_constraint -pin_names $north_east_pins \
  -region top:[expr {$die_mid_x + 2}]-[expr {$east_wide_llx - $keep_out}]
set_io_pin_constraint -pin_names $east_pins \
  -region right:[expr {$east_stack_top + $keep_out}]-[expr {$dec0_lly - $keep_out}]
set_io_pin_constraint -pin_names $south_middle_pins \
  -region bottom:[expr {$channel_mid_x - 4}]-[expr {$channel_mid_x + 4}]
set_io_pin_constraint -pin_names $test_pins \
  -region bottom:[expr {$core_llx + 5}]-[expr {$inner_llx - $keep_out}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

# ROUTING LAYERS
set_routing_layers -signal $min_route-$max_route -clock M4-$max_route

# REPORT
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "floorplan: utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}] \
  $std_area $macro_area [expr {$core_width * $core_height}]]
foreach item $placed_boxes {
  lassign $item key x1 y1 x2 y2
  puts [format "floorplan: %-6s %-4s %7.2f %7.2f %7.2f %7.2f" $key [[macro $key] getOrient] $x1 $y1 $x2 $y2]
}

write_stage 2_floorplan
