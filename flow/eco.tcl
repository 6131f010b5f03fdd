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

# Hold delay at the TDM inputs. Hold repair ahead of routing sized it on estimated wires a delay cell at a
# time, and on the routed extraction it can stand more than a cell over the margin, which the inputs' setup
# pays at the slow corner. Each input's worst hold path at the fast and at the slow corner is read; its
# delay cells whose output drives the path alone are taken longest first at the fast corner while the
# slack at both corners stays above the margin and the guard. Returns the cells, one line per input and the
# inputs that lose a cell.
proc plan_hold_trim {ports margin guard cells} {
  set plan {}
  set lines {}
  set trimmed_ports {}
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    set delays {}
    set room {}
    foreach corner {fast slow} {
      set path [lindex [find_timing_paths -from $port -path_delay min -corner $corner] 0]
      if {$path eq ""} {
        error "no hold path from $name at the $corner corner"
      }
      set slack($corner) [get_property $path slack]
      dict set room $corner [expr {$slack($corner) - $margin - $guard}]
      set arrival {}
      foreach point [get_property $path points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      foreach pin [dict keys $arrival] {
        if {![regexp {^(.*)/X$} $pin -> inst]} continue
        set cell [get_cells $inst]
        if {[get_property $cell ref_name] ni $cells || ![dict exists $arrival $inst/A]} continue
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $inst/X]] -filter "direction == input"]
        if {[llength $loads] != 1} continue
        dict set delays $inst $corner [expr {[dict get $arrival $pin] - [dict get $arrival $inst/A]}]
      }
    }
    set chosen {}
    set candidates [lsort -real -decreasing -index 1 [lmap {inst by} $delays {
      if {![dict exists $by fast] || ![dict exists $by slow]} continue
      list $inst [dict get $by fast] [dict get $by slow]
    }]]
    foreach candidate $candidates {
      lassign $candidate inst fast slow
      if {$fast <= [dict get $room fast] && $slow <= [dict get $room slow]} {
        dict set room fast [expr {[dict get $room fast] - $fast}]
        dict set room slow [expr {[dict get $room slow] - $slow}]
        lappend chosen $inst
      }
    }
    lappend lines [format "%-10s hold %.3f fast, %.3f slow; %d delay cells on the path, %d trimmed %s" $name \
      $slack(fast) $slack(slow) [llength $candidates] [llength $chosen] $chosen]
    if {[llength $chosen]} {
      lappend plan {*}$chosen
      lappend trimmed_ports $name
    }
  }
  return [list $plan $lines $trimmed_ports]
}

# Repair reads the routed extraction; nets that it changes are estimated from their global routes
estimate_parasitics -global_routing
read_corner_parasitics 10_route
set routed_timing [timing_summary]
lassign [plan_hold_trim $hold_trim_ports $hold_margin $hold_trim_guard $hold_trim_cells] trim_plan trim_lines \
  trimmed_ports
set failing [failing_endpoints $func_checks]
set shift_failing [shift_endpoints]

# Master and place of every cell, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set trimmed_nets {}
if {$failing + $shift_failing > 0 || [llength $trim_plan] > 0} {
  global_route -start_incremental
  # Each trimmed cell's load joins the cell's input net, which is routed again
  foreach name $trim_plan {
    if {[$block findInst $name] eq "NULL"} {
      error "the hold trim's cell $name is not in the design"
    }
    set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] 0]
    set load_name [get_full_name $load]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
      error "remove_buffers left the hold trim's cell $name in place"
    }
    lappend trimmed_nets [get_full_name [get_nets -of_objects [get_pins $load_name]]]
  }
  # The repairs below leave the trimmed inputs' hold paths alone: their hold padding of endpoints that meet
  # hold narrowly would put delay back where the trim took it
  set held_nets {}
  foreach port $trimmed_ports {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -corner fast] 0]
    foreach point [get_property $path points] {
      foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
        if {[lsearch -exact $held_nets [get_full_name $net]] < 0} {
          lappend held_nets [get_full_name $net]
        }
      }
    }
  }
  if {[llength $held_nets]} {
    set_dont_touch [get_nets $held_nets]
  }

  # Routed cells keep their places; only new and resized cells are legalized
  set routed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend routed_cells $inst
    }
  }

  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
  read_sdc $shift_sdc_file
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $eco_hold_margin
  time_with_tree
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  if {[llength $held_nets]} {
    unset_dont_touch [get_nets $held_nets]
  }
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
  foreach name $trimmed_nets {
    dict set touched $name [$block findNet $name]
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
set summary "hold delay trimmed at the TDM inputs, on the routed extraction before the ECO:\n[join $trim_lines \n]\n"
append summary "endpoints within the margins before the ECO: $failing in func, $shift_failing in shift\n"
append summary "after it: [failing_endpoints $func_checks] in func, [shift_endpoints] in shift\n"
append summary "cells added, resized or moved $changed\n"
append summary "router violations $drc_count\nantenna violations $antenna_faults\n"
append summary "Routed design\n$routed_timing\nAfter the ECO, extracted wires\n[timing_summary]"
write_report eco_summary.rpt $summary
write_report eco_timing.rpt $paths
puts $summary
