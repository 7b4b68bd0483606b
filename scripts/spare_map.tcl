source $env(FLOW_DIR)/platform.tcl

set input [env_or CHECK_INPUT ""]
set output [env_or SPARE_MAP ""]
if {$input eq "" || ![file exists $input] || $output eq ""} {
  puts "spare-map: needs CHECK_INPUT (a database or DEF) and SPARE_MAP"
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_name {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  return [[$iterm getNet] getName]
}

# A spare cell is taken once an input other than the clock and scan pins
# leaves its module's tie net, as scripts/check_spares.tcl counts it. A tie
# cell is taken once its net reaches a cell outside the module.
proc cell_use {inst module} {
  set tie_net spare_${module}_low
  if {[regexp {_tie$} [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    foreach iterm [$net getITerms] {
      if {![string match spare_${module}_* [[$iterm getInst] getName]]} {
        return [list yes [$net getName]]
      }
    }
    return [list no [$net getName]]
  }
  set use no
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] in {CLK SE SI}} {
      continue
    }
    if {[net_name $iterm] ne $tie_net} {
      set use yes
    }
  }
  if {$use eq "no"} {
    return [list no -]
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [list yes [net_name [$inst findITerm D]]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list yes [net_name $iterm]]
    }
  }
  return [list yes -]
}

# MODULES
set modules [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> module]} {
    dict lappend modules $module $inst
  }
}
if {[dict size $modules] == 0} {
  puts "spare-map: $input holds no spare modules"
  exit 1
}

set lines [list [format "%-7s %-22s %-22s %9s %9s %-5s %s" module cell master x_um y_um used net]]
set cells 0
set used 0
set used_modules 0
foreach module [lsort -integer [dict keys $modules]] {
  set module_used 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $modules $module]] {
    lassign [$inst getLocation] x y
    lassign [cell_use $inst $module] use net
    lappend lines [format "%-7s %-22s %-22s %9.3f %9.3f %-5s %s" $module [$inst getName] \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $use $net]
    incr cells
    if {$use eq "yes"} {
      incr used
      set module_used 1
    }
  }
  incr used_modules $module_used
}
set summary "[dict size $modules] modules, $cells cells, $used cells taken in $used_modules modules"
lappend lines "" "# $summary"

set file [open $output w]
puts $file [join $lines \n]
close $file
puts "spare-map: [file tail $input]: $summary, written to $output"
