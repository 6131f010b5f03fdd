# Timing ECO on the routed design, against its extracted wires

source flow/load.tcl
source flow/checks.tcl
source flow/clocked.tcl

open_clocked_stage 10_route
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

set block [ord::get_db_block]

proc failing_endpoints {checks} {
  set count 0
  foreach {delay corner margin} $checks {
    with_output_to_variable log {
      report_checks -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -format end -slack_max $margin -digits 3
    }
    incr count [llength [regexp -all -inline -line {\((MET|VIOLATED)\)\s*$} $log]]
  }
  return $count
}

set func_checks [list max slow $eco_setup_margin min fast $eco_hold_margin min slow $eco_hold_margin]
set shift_checks [list min fast $eco_hold_margin min slow $eco_hold_margin]

# In scan shift one clock drives every tree, so its hold is counted as well
proc shift_endpoints {} {
  read_sdc $::shift_sdc_file
  set_propagated_clock [all_clocks]
  set count [failing_endpoints $::shift_checks]
  time_with_tree
  return $count
}

# Repair reads the routed extraction; nets that it changes are estimated from their global routes
estimate_parasitics -global_routing
read_corner_parasitics 10_route
set routed_timing [timing_summary]
set failing [failing_endpoints $func_checks]
set shift_failing [shift_endpoints]

# Master and place of every cell, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

if {$failing + $shift_failing > 0} {
  # Routed cells keep their places; only new and resized cells are legalized
  set routed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend routed_cells $inst
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
  read_sdc $shift_sdc_file
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $eco_hold_margin
  time_with_tree
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  detailed_placement

  foreach inst $routed_cells {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net on a new, resized or moved cell loses its wire and is routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect

  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}

set drc_count 0
if {[file exists $build/eco_drc.rpt]} {
  set file [open $build/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set antenna_faults [check_antennas]
check_placement -verbose
check_supply_pins

# The database and DEF are written ahead of extraction, which drops the router's patches
save_stage 10_eco

extract_corners 10_eco
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -corner slow -digits 3
  report_checks -path_delay min -group_path_count 5 -corner fast -digits 3
}
set summary "endpoints within the margins before the ECO: $failing in func, $shift_failing in shift\n"
append summary "after it: [failing_endpoints $func_checks] in func, [shift_endpoints] in shift\n"
append summary "cells added, resized or moved $changed\n"
append summary "router violations $drc_count\nantenna violations $antenna_faults\n"
append summary "Routed design\n$routed_timing\nAfter the ECO, extracted wires\n[timing_summary]"
write_report eco_summary.rpt $summary
write_report eco_timing.rpt $paths
puts $summary
