# Detailed placement with design repair and a first timing repair, then the placed reports

source flow/load.tcl
source flow/checks.tcl

open_stage 6_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# Read registers stand in the rows below their macro's A_DOUT pins. Global placement pulls some toward
# their loads, the template memory's up to 500 um away, which is more wire than the read has time for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($read_register_reach * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set bottom [expr {[[$macro getBBox] yMin] - round(($macro_halo + $row_height) * $dbu)}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
      set flop [$load getInst]
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $bottom
      incr moved
    }
  }
}
puts "read registers moved beside their pins: $moved"
detailed_placement

# The TDO flop's pad net, as in global placement
set tdo_net [[[$block findInst u_pad_jtag_tdo] findITerm c2p] getNet]
$tdo_net setDoNotTouch 1

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
detailed_placement

check_placement -verbose
check_macros
check_supply_pins

# Reports in func as sign-off sets it, with scan_en held low and ideal clocks
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_constraints

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} continue
  set area [expr {double([$master getArea]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([[$block getCoreArea] area]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

with_output_to_variable wns { report_wns -digits 3 }
with_output_to_variable tns { report_tns -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -digits 3 }
with_output_to_variable ends { report_checks -path_delay max -group_path_count 20 -format end -digits 3 }
with_output_to_variable area { report_design_area }

# Buffer tree of the scan enable
set tree_buffers 0
set tree_fanout 0
set tree_loads 0
set nets [list [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend nets [[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
    } else {
      incr tree_loads
    }
  }
  set tree_fanout [expr {max($tree_fanout, $fanout)}]
}

set summary [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f\nutilization_pct %.2f\n" \
  $cells $cell_area $macro_area $core_area $utilization]
append summary [format "scan_en_tree buffers %d loads %d largest_fanout %d\n" $tree_buffers $tree_loads $tree_fanout]
append summary $wns $tns $hold $area
write_report placed_summary.rpt $summary
write_report placed_timing.rpt "$ends\n$paths"
puts -nonewline $summary

save_stage 7_place
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $build/7_place.v
