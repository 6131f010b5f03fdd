# Detailed route, then timing on extracted wires

source flow/load.tcl
source flow/checks.tcl
source flow/clocked.tcl

open_clocked_stage 9_groute
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# Detailed routing takes most of the run, so it starts only from global routes that nearly meet setup
estimate_parasitics -global_routing
with_output_to_variable worst { report_worst_slack -max -digits 3 }
set worst [lindex $worst end]
if {$worst < $detail_route_slack_floor} {
  error "setup slack on the global routes is $worst ns, under the $detail_route_slack_floor ns that detailed routing starts from"
}

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1

set drc_count 0
if {[file exists $build/route_drc.rpt]} {
  set file [open $build/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set antenna_faults [check_antennas]
check_placement -verbose
check_supply_pins

# The database and DEF are written ahead of extraction, which drops the router's patches
save_stage 10_route

extract_corners 10_route
with_output_to_variable wire { report_wire_length -detailed_route -summary }
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -corner slow -digits 3
  report_checks -path_delay min -group_path_count 5 -corner fast -digits 3
}
with_output_to_variable area { report_design_area }
set summary "router violations $drc_count\nantenna violations $antenna_faults\n"
append summary "Extracted wires\n[timing_summary]\n[clock_summary]\n$wire\n$area"
write_report route_summary.rpt $summary
write_report route_timing.rpt $paths
puts $summary
