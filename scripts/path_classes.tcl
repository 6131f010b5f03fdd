# Worst core_clk paths of one stage by class, setup at the slow corner and hold at the fast one: SRAM
# reads, SRAM inputs, MBIST, clock gate enables, core logic, TDM inputs, TDM outputs and the registered
# outputs; with the tree built, each clock gate's arrival against its registers'


source flow/load.tcl
source flow/clocked.tcl

if {[info exists ::env(CHECK_FLOW_DIR)]} {
  set build $::env(CHECK_FLOW_DIR)
}
set stage $::env(PATHS_STAGE)
set report_file $::env(PATHS_REPORT)
set path_count 60000

# Placed stages are timed with ideal clocks and estimated wires, later ones with the tree and, once
# routed, the extracted parasitics
read_corners
read_db $build/$stage.odb
if {[info exists ::env(PATHS_SPEF_DIR)]} {
  time_with_tree
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(PATHS_SPEF_DIR)/$name.spef
  }
  set timing "propagated clocks, the parasitics of $::env(PATHS_SPEF_DIR)"
} elseif {[regexp {^(7_|6_|5_)} $stage]} {
  read_flow_sdc
  estimate_parasitics -placement
  set timing "ideal clocks, wires estimated from placement"
} elseif {[file exists $build/$stage.spef]} {
  time_with_tree
  read_corner_parasitics $stage
  set timing "propagated clocks, $stage.spef scaled for the corner"
} else {
  time_with_tree
  estimate_parasitics -placement
  set timing "propagated clocks, wires estimated from placement"
}
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}

proc path_class {from to} {
  foreach macro $::macros {
    if {[string first "$macro/" $from] == 0} {
      return sram_read
    }
    if {[string first "$macro/" $to] == 0} {
      return [expr {[string match */A_BIST* $to] ? "mbist" : "sram_input"}]
    }
  }
  if {[string match */GATE $to] && [string match sg13g2_slgcp_* [get_property [get_cells -of_objects [get_pins $to]] ref_name]]} {
    return gate_enable
  }
  if {[string match tdm_* $from]} {
    return tdm_input
  }
  if {[string match tdm_dout* $to]} {
    return tdm_output
  }
  if {[string match {status*} $to] || $to in {ptp_pps mclk_ref}} {
    return registered_output
  }
  if {[string match *u_mbist* $from] || [string match *u_mbist* $to] || [string match *u_collar* $from] || [string match *u_collar* $to]} {
    return mbist
  }
  if {[string match *. $from]} {
    return other
  }
  return core_logic
}

set classes {sram_read sram_input mbist gate_enable core_logic tdm_input tdm_output registered_output}

# Worst slack and a few endpoints of each class, for setup at the slow corner or hold at the fast one
proc class_table {delay corner} {
  set worst [dict create]
  set examples [dict create]
  set counts [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count $::path_count \
      -endpoint_path_count 1 -sort_by_slack] {
    set capture [get_property $path_end endpoint_clock]
    if {$capture eq "" || [get_full_name $capture] ne "core_clk"} continue
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $from $to]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    if {![dict exists $examples $class] || [llength [dict get $examples $class]] < 5} {
      dict lappend examples $class [format "  %8.3f  %s -> %s" $slack $from $to]
    }
  }
  set text [format "%-18s %10s %10s\n" class worst_ns endpoints]
  foreach class $::classes {
    if {[dict exists $worst $class]} {
      append text [format "%-18s %10.3f %10d\n" $class [dict get $worst $class] [dict get $counts $class]]
    } else {
      append text [format "%-18s %10s %10d\n" $class - 0]
    }
  }
  foreach class $::classes {
    if {[dict exists $examples $class]} {
      append text "\n$class\n[join [dict get $examples $class] \n]\n"
    }
  }
  return $text
}

set text "Worst core_clk setup slack by class at stage $stage, slow corner, $timing\n"
append text "Up to $path_count endpoints of core_clk, one path each\n\n"
append text [class_table max slow]
append text "\nWorst core_clk hold slack by class, fast corner\n\n"
append text [class_table min fast]

# Clock gates: the clock's arrival at each gate against the registers behind it, and the setup slack of its
# enable. The gate's lead is what its enable loses against the registers' data.
proc late_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  return ""
}

proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
append text "\nClock gates: [llength $gates] in all; the table holds those of core_clk\n"
if {[regexp {^ideal} $timing]} {
  append text "Clocks are ideal at this stage, so a gate's clock arrives with its registers' and its lead is not measured.\n"
} else {
  set rows {}
  foreach gate $gates {
    set name [string map {\\ {}} [$gate getName]]
    set gate_arrival [late_arrival [get_pins $name/CLK] slow]
    if {$gate_arrival eq ""} continue
    set registers [gate_registers $gate]
    set arrivals {}
    foreach pin $registers {
      set arrival [late_arrival [get_pins [string map {\\ {}} $pin]] slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set enable_slack [get_property [get_pins $name/GATE] slack_max]
    lappend rows [list $name [llength $arrivals] $gate_arrival $mean [expr {$mean - $gate_arrival}] $enable_slack]
  }
  set leads [lmap row $rows { lindex $row 4 }]
  if {[llength $leads]} {
    append text [format "Lead of the registers' mean arrival over the gate's, slow corner: %.3f to %.3f ns over %d gates\n" \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
  }
  append text [format "\n%-70s %6s %8s %8s %7s %9s\n" gate flops gate_clk flops_clk lead enable_ns]
  foreach row [lsort -real -index 5 $rows] {
    append text [format "%-70s %6d %8.3f %8.3f %7.3f %9.3f\n" {*}$row]
  }
}

# The worst core logic path in full
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set capture [get_property $path_end endpoint_clock]
  if {$capture eq "" || [get_full_name $capture] ne "core_clk"} continue
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  if {[path_class $from $to] ne "core_logic"} continue
  with_output_to_variable full {
    report_checks -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] -path_delay max \
      -corner slow -format full -fields {fanout cap slew} -digits 3
  }
  append text "\nWorst core logic path\n$full"
  break
}

set handle [open $report_file w]
puts -nonewline $handle $text
close $handle
puts $text
