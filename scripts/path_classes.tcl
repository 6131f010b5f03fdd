# Worst core_clk paths of one stage by class, setup at the slow corner and hold at the fast one: SRAM
# reads, SRAM inputs, MBIST, core logic, TDM inputs, TDM outputs and the registered outputs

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

set classes {sram_read sram_input mbist core_logic tdm_input tdm_output registered_output}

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
