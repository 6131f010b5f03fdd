# Spare groups, decap and fill cells on the routed design, then timing on extracted wires before metal fill

source flow/load.tcl
source flow/checks.tcl
source flow/clocked.tcl

open_clocked_stage 10_eco
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]

# Hold into the SRAMs at the fast corner, where the margin is smallest
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]
proc sram_hold {} {
  with_output_to_variable log {
    report_checks -path_delay min -corner fast -to $::sram_inputs -group_path_count 1 -format end -digits 3
  }
  lindex [sum_slacks $log] 0
}

# Timing of the routed design as the ECO stage left it
read_corner_parasitics 10_eco
set routed_timing [timing_summary]
set routed_sram_hold [sram_hold]

# Router violations in a report of detailed_route -check_only, as boxes in database units
proc read_violations {path} {
  set boxes {}
  if {![file exists $path]} {
    return $boxes
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::dbu)} }]
  }
  return $boxes
}

proc count_violations {path} {
  file delete -force $path
  detailed_route -check_only -output_drc $path -verbose 0
  llength [read_violations $path]
}

# Spare groups: each group stands in one row, centred on a point of a grid over the core. Points on a
# macro move to its nearer edge, or below it at the core's top.
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set lines [expr {int(ceil($core_height / $spare_pitch))}]
set step_x [expr {round($core_width / $columns * $dbu)}]
set step_y [expr {round($core_height / $lines * $dbu)}]
set clearance [expr {round($spare_macro_clearance * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

set group_width 0
foreach cell [list $spare_tie_cell {*}$spare_cells] {
  incr group_width [[$db findMaster $cell] getWidth]
}

# The routed cells stay where they are while the spares are legalized
set routed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend routed_cells $inst
  }
}

global_route -start_incremental
set spares {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {[$core xMin] + $column * $step_x + $step_x / 2}]
    set y [expr {[$core yMin] + $line * $step_y + $step_y / 2}]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set y [expr {$y1 + $row <= [$core yMax] && $y1 - $y < $y - $y0 ? $y1 : $y0 - $row}]
      }
    }
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
    set x [expr {[$core xMin] + ($x - $group_width / 2 - [$core xMin]) / $site * $site}]

    set prefix "spare_${column}_${line}"
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L_LO] connect $tie_net
    lappend spares $tie
    foreach cell $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_[regsub {^sg13g2_} $cell {}]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spares $inst
    }
    foreach inst [lrange $spares end-[llength $spare_cells] end] {
      set orient [expr {(($y - [$core yMin]) / $row) % 2 ? "MX" : "R0"}]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }
}
global_connect
detailed_placement
global_route -end_incremental

foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}
set_dont_touch [get_cells [lmap inst $spares { $inst getName }]]

# The tie nets are routed around the wires already there
detailed_route -output_drc $build/finish_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1

# Decap cells with a signal wire's Metal1 within the layer's spacing of them. The router's check finds
# none of these, but they break the kit's M1.b or short to the supply.
proc decaps_at_wires {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spacing [[[[ord::get_db] getTech] findLayer Metal1] getSpacing]
  set decaps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::decap_cells} {
      dict lappend decaps [expr {([[$inst getBBox] yMin] - [$core yMin]) / $::row}] $inst
    }
  }
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
      if {[$layer getName] ne "Metal1"} continue
      set x0 [expr {[$shape xMin] - $spacing}]
      set x1 [expr {[$shape xMax] + $spacing}]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      for {set index [expr {($y0 - [$core yMin]) / $::row - 1}]} {$index <= ($y1 - [$core yMin]) / $::row} {incr index} {
        if {![dict exists $decaps $index]} continue
        foreach inst [dict get $decaps $index] {
          set box [$inst getBBox]
          if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            dict set found [$inst getName] $inst
          }
        }
      }
    }
  }
  dict values $found
}

# Decap fills every gap, with the narrowest fill cells where a gap is not a sum of decap widths, and
# leaves the places where a wire runs on Metal1, so that no routed wire moves for it
filler_placement -prefix DECAP_ [list {*}$decap_cells {*}[lrange $fill_cells end-1 end]]
set decap_removed [decaps_at_wires]
foreach inst $decap_removed {
  odb::dbInst_destroy $inst
}
if {[llength [decaps_at_wires]]} {
  error "decap cells still stand against Metal1 wires"
}

# Fill cells hold only the rails
filler_placement -prefix FILL_ $fill_cells
global_connect

set drc_count [count_violations $build/finish_drc.rpt]
set antenna_faults [check_antennas]
check_placement -verbose
check_supply_pins

set decap_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $decap_cells} {
    incr decap_count
  } elseif {$master in $fill_cells} {
    incr fill_count
  }
}

# The database and DEF are written ahead of extraction, which drops the router's patches. Metal fill is added
# to them by the next step.
save_stage 11_unfilled

extract_corners 11_unfilled

# Wires that metal fill keeps clear of: every clock net, and every net on a path within 0.5 ns of failing
# setup at the slow corner, with the pins of its cells
set critical_slack 0.5
set keepout_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set keepout_nets [$net getName] $net
  }
}
set critical_paths [find_timing_paths -path_delay max -corner slow -slack_max $critical_slack -group_path_count 100000 \
  -endpoint_path_count 1]
foreach path_end $critical_paths {
  foreach pin [[$path_end path] pins] {
    if {[$pin net] eq "NULL"} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set keepout_nets [$net getName] $net
    }
  }
}

set file [open $build/fill_keepout.txt w]
puts $file "units $dbu"
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set keepout_shapes 0
dict for {name net} $keepout_nets {
  if {[$net getWire] ne "NULL"} {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        puts $file "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr keepout_shapes
      }
    }
  }
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} continue
        set rect [$box getBox]
        $transform apply $rect
        puts $file "[[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        incr keepout_shapes
      }
    }
  }
}
close $file

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -corner slow -digits 3
  report_checks -path_delay min -group_path_count 5 -corner fast -digits 3
}
with_output_to_variable area { report_design_area }
set summary "spare groups [expr {$columns * $lines}] of [expr {[llength $spare_cells] + 1}] cells, grid $columns x $lines\n"
append summary "decap cells $decap_count, [llength $decap_removed] left out at wires\nfill cells $fill_count\n"
append summary "router violations $drc_count\nantenna violations $antenna_faults\n"
append summary "hold into the SRAMs, fast: routed $routed_sram_hold ns, finished [sram_hold] ns\n"
append summary "fill keep-outs $keepout_shapes shapes of [dict size $keepout_nets] nets, [llength $critical_paths] paths within\
  $critical_slack ns\n"
append summary "Routed design\n$routed_timing\nFinished design before metal fill, extracted wires\n[timing_summary]\n"
append summary "[clock_summary]\n$area"
write_report finish_summary.rpt $summary
write_report finish_timing.rpt $paths
puts $summary

if {$drc_count > 0 || $antenna_faults > 0} {
  error "the finished design has $drc_count router violations and $antenna_faults antenna violations"
}
