# Clock trees, hold repair behind them and detailed placement

source flow/load.tcl
source flow/checks.tcl
source flow/clocked.tcl

read_corners
read_db $build/7_place.odb
read_flow_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# A cell in the core beside a pad, centred on it and the given number of rows or cell widths in from the
# core's edge
proc place_beside_pad {inst pad depth} {
  set box [$pad getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set row [expr {round($::row_height * $::dbu)}]
  set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - $row) / 2}]
  if {[$box yMin] >= [$core yMax]} {
    set y [expr {[$core yMax] - $depth * $row}]
  } elseif {[$box yMax] <= [$core yMin]} {
    set y [expr {[$core yMin] + ($depth - 1) * $row}]
  } elseif {[$box xMax] <= [$core xMin]} {
    set x [expr {[$core xMin] + ($depth - 1) * $width}]
  } else {
    set x [expr {[$core xMax] - $depth * $width}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# TDO path: the falling-edge flop that drives the jtag_tdo pad, its clock inverter, and the mux that
# passes TCK into the core
set tdo_pad [$block findInst u_pad_jtag_tdo]
set tck_pad [$block findInst u_pad_jtag_tck]
set tdo_flop [[net_driver [[$tdo_pad findITerm c2p] getNet]] getInst]
if {[[$tdo_flop getMaster] findMTerm SCD] eq "NULL"} {
  error "jtag_tdo is driven by [$tdo_flop getName], not by a scan flop"
}
set tdo_inverter [[net_driver [[$tdo_flop findITerm CLK] getNet]] getInst]
if {![string match sg13g2_inv_* [[$tdo_inverter getMaster] getName]]} {
  error "the TDO flop is clocked through [[$tdo_inverter getMaster] getName], not an inverter"
}
set tck_mux NULL
foreach iterm [[[$tck_pad findITerm p2c] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set tck_mux [$iterm getInst]
  }
}
if {$tck_mux eq "NULL"} {
  error "no clock mux takes TCK from its pad"
}

# The TCK mux goes beside its pad and the TDO flop beside its own, so that the flop's early branch from
# the mux is about 200 um of wire and one inverter, clear of the tree
place_beside_pad $tck_mux $tck_pad 1
place_beside_pad $tdo_flop $tdo_pad 1
place_beside_pad $tdo_inverter $tdo_pad 2

# Core clock outputs timed over the whole cycle: the flop and the buffers behind each pad move beside it,
# since the tree already takes a third of the cycle
set pad_flops {}
foreach port $pad_flop_ports {
  set pad [$block findInst [string cat u_pad_ [string map {\[ _ \] {}} $port]]]
  set net [[$pad findITerm c2p] getNet]
  set rows 1
  while {1} {
    set inst [[net_driver $net] getInst]
    place_beside_pad $inst $pad $rows
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend pad_flops $inst
      break
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      error "$port is driven through [[$inst getMaster] getName], not a flop"
    }
    set net [[$inst findITerm A] getNet]
    incr rows
  }
}
detailed_placement

# The moved cells' nets are repaired again. test_mode, which now runs to the TCK mux in the far corner,
# is held constant in operation and so has no slew to repair until its case analysis is lifted.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
read_flow_sdc
detailed_placement

clock_tree_synthesis -sink_clustering_size $cts_cluster_size

# The tree builder buffers the wire from the TCK pad to its mux, which now stand side by side, so the
# buffers only delay the TDO branch and go again
set tck_pad_net [[$tck_pad findITerm p2c] getNet]
set mux_input [$tck_mux findITerm A0]
set pad_buffers {}
set net [$mux_input getNet]
while {$net ne $tck_pad_net} {
  set inst [[net_driver $net] getInst]
  set master [[$inst getMaster] getName]
  if {[llength [$net getITerms]] != 2 || (![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master])} {
    error "the TCK mux is reached through [$inst getName] ($master), which is not a lone buffer or inverter"
  }
  lappend pad_buffers $inst
  set net [[$inst findITerm A] getNet]
}
if {[llength [lsearch -all -glob [lmap inst $pad_buffers { [$inst getMaster] getName }] sg13g2_inv_*]] % 2} {
  error "the buffers between the TCK pad and its mux invert the clock"
}
$mux_input disconnect
$mux_input connect $tck_pad_net
foreach inst $pad_buffers {
  set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# Early TCK branch: the TDO flop's inverter takes the mux output ahead of the tree
set tck_root [[$tck_mux findITerm X] getNet]
set inverter_input [$tdo_inverter findITerm A]
$inverter_input disconnect
$inverter_input connect $tck_root
set_dont_touch [get_cells [$tdo_inverter getName]]

# Early core_clk branch for the output flops beside their pads. Each group of flops within 300 um of each
# other gets its own chain of buffers from the clock pad's net, down the clock pad's column and then along
# the core's edge, so that the flops take the clock about 1 ns ahead of the tree and the pad path keeps
# that much. The chain's nets are named apart from its buffers, since parasitics files take a net's node
# for a pin of the buffer of the same name.
proc point_on_route {start_x start_y end_x end_y distance} {
  set vertical [expr {abs($end_y - $start_y)}]
  if {$distance <= $vertical} {
    return [list $start_x [expr {$start_y + ($end_y > $start_y ? $distance : -$distance)}]]
  }
  set distance [expr {$distance - $vertical}]
  return [list [expr {$start_x + ($end_x > $start_x ? $distance : -$distance)}] $end_y]
}

proc early_branch {root flops name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [expr {round($::row_height * $::dbu)}]
  set master [[ord::get_db] findMaster $::early_branch_buffer]

  # From the core's edge beside the clock pad to the flops' centre
  lassign [[net_driver $root] getAvgXY] found pad_x pad_y
  set start_x $pad_x
  set start_y [expr {min(max($pad_y, [$core yMin] + $row), [$core yMax] - $row)}]
  set end_x 0
  set end_y 0
  foreach flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    incr end_x $x
    incr end_y $y
  }
  set end_x [expr {$end_x / [llength $flops]}]
  set end_y [expr {$end_y / [llength $flops]}]
  set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
  set count [expr {max(1, int(ceil(double($length) / ($::early_branch_spacing * $::dbu))))}]

  set net $root
  for {set index 0} {$index < $count} {incr index} {
    lassign [point_on_route $start_x $start_y $end_x $end_y [expr {$length * $index / $count}]] x y
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $row / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [string map {branch clock} $name]_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set_dont_touch [get_cells ${name}_$index]
  }
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
  return $count
}

set clock_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set groups {}
set group {}
set last_x ""
foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $pad_flops] {
  set x [lindex [$flop getLocation] 0]
  if {$last_x ne "" && $x - $last_x > 300 * $dbu} {
    lappend groups $group
    set group {}
  }
  lappend group $flop
  set last_x $x
}
lappend groups $group
set branch_report ""
foreach group $groups {
  set name early_branch_[llength [split $branch_report \n]]
  set count [early_branch $clock_root $group $name]
  append branch_report "$name: $count buffers to [lmap flop $group { string map {\\ {}} [$flop getName] }]\n"
}

# Clock pins of flops, latches and macros that a clock gate's own output net reaches, as pairs of gate
# and pins. A macro counts with every pin there, since its A_BIST_CLK is no register clock but must stay
# on A_CLK's net.
proc gate_clock_pins {} {
  set found {}
  foreach gate [get_cells -filter "is_clock_gate == true" *] {
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
      set net [get_nets -of_objects $output]
      if {$net eq "NULL" || $net eq ""} continue
      set pins {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_macro]} {
          lappend pins $pin
        }
      }
      if {[llength $pins]} {
        lappend found $gate $pins
      }
    }
  }
  return $found
}

# Gate buffers. The tree builder may wire a gate with ten registers or fewer straight to their clock
# pins. Such pins move behind a buffer of their own, at most a cluster's worth each, so that every
# gate drives a buffered subtree.
set gate_count [llength [get_cells -filter "is_clock_gate == true" *]]
set direct_gates 0
set gate_report ""
foreach {gate pins} [gate_clock_pins] {
  incr direct_gates
  for {set first 0} {$first < [llength $pins]} {incr first $cts_cluster_size} {
    set group [lrange $pins $first [expr {$first + $cts_cluster_size - 1}]]
    set buffer [insert_buffer -buffer_cell $gate_buffer -load_pins $group -buffer_name gate_buffer -net_name gate_clock]
    [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
    append gate_report "[get_full_name $gate]: [get_full_name $buffer] to [llength $group] clock pins\n"
  }
}
set gate_report "$gate_count clock gates, $direct_gates drove clock pins directly\n$gate_report"
detailed_placement
global_connect

# Clock arrival of the active rising edge at a pin, late, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin] }
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at $pin"
  }
  return $late
}

proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# SRAM clock lead. Each macro's clock pins move up its branch of the tree, to the next net of the same
# polarity with room for them under the fanout limit of 8, until they take core_clk at least the lead's
# target ahead of the macro's read registers, and never past its upper figure. The read then gains that
# lead, and the macro's inputs, with about 1.5 ns to spare, give it up.
time_with_tree
estimate_parasitics -placement
set lead_report [format "%-52s %6s %9s %9s %7s\n" macro levels macro_clk reads_clk lead]
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set clock_pins [lmap name {A_CLK A_BIST_CLK} { $macro findITerm $name }]
  set reads {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend reads "[sta_name [$load getInst]]/CLK"
      }
    }
  }
  if {![llength $reads]} {
    error "[sta_name $macro] drives no read register"
  }
  set macro_pin "[sta_name $macro]/A_CLK"
  set levels 0
  while {1} {
    set macro_clock [clock_arrival $macro_pin]
    set read_clock [tcl::mathfunc::min {*}[lmap pin $reads { clock_arrival $pin }]]
    set lead [expr {$read_clock - $macro_clock}]
    if {$lead >= $sram_clock_lead_target} break

    # The next net up of the same polarity, driven from the tree
    set net [[lindex $clock_pins 0] getNet]
    set inverted 0
    while {1} {
      set driver [[net_driver $net] getInst]
      set cell [[$driver getMaster] getName]
      if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
        set net ""
        break
      }
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* $cell]}]
      set net [[$driver findITerm A] getNet]

      # A gate's own net keeps its buffers alone, so the macro stops below it
      if {[get_property [get_cells [[[net_driver $net] getInst] getName]] is_clock_gate]} {
        set net ""
        break
      }
      if {!$inverted && [llength [$net getITerms]] + [llength $clock_pins] <= 9} break
    }
    if {$net eq ""} break
    foreach pin $clock_pins {
      set previous [$pin getNet]
      $pin disconnect
      $pin connect $net
    }
    estimate_parasitics -placement
    set new_lead [expr {[tcl::mathfunc::min {*}[lmap pin $reads { clock_arrival $pin }]] - [clock_arrival $macro_pin]}]
    if {$new_lead > $sram_clock_lead_max - 0.2} {
      foreach pin $clock_pins {
        $pin disconnect
        $pin connect $previous
      }
      estimate_parasitics -placement
      break
    }
    incr levels
  }
  set macro_clock [clock_arrival $macro_pin]
  set read_clock [tcl::mathfunc::min {*}[lmap pin $reads { clock_arrival $pin }]]
  append lead_report [format "%-52s %6d %9.3f %9.3f %7.3f\n" [sta_name $macro] $levels $macro_clock $read_clock \
    [expr {$read_clock - $macro_clock}]]
}
puts $branch_report
puts $gate_report
puts $lead_report

time_with_tree
estimate_parasitics -placement
set tree_clocks [clock_summary]
set tree_timing [timing_summary]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# In scan shift one clock drives every tree, so the paths between the core, RMII and TAP trees get a hold
# check that the functional mode leaves out. Hold is repaired in that mode too, then setup again in
# operation.
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $shift_hold_margin
time_with_tree
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

check_placement -verbose
check_supply_pins

# SRAM read paths: clock latency at the macro against its capture register
set read_report [format "%-60s %9s %9s %9s\n" macro macro_clk flop_clk slack]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  with_output_to_variable path {
    report_checks -from [get_pins $name/A_CLK] -path_delay max -corner slow -format full -digits 3
  }
  set latencies [regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $path]
  set slack [lindex [sum_slacks [regsub -all {slack \((MET|VIOLATED)\)} $path {(\1)}]] 0]
  append read_report [format "%-60s %9s %9s %9s\n" $name [lindex $latencies 1] [lindex $latencies 3] $slack]
}

with_output_to_variable tdo_path {
  report_checks -to [get_ports jtag_tdo] -path_delay max -corner slow -format full_clock_expanded -digits 3
}
with_output_to_variable area { report_design_area }
set summary "Tree before repair\n$tree_clocks\n$tree_timing\nAfter repair\n[clock_summary]\n[timing_summary]"
append summary "\n$read_report\nSRAM clock lead, slow corner, before repair\n$lead_report\nEarly branches\n$branch_report"
append summary "\nGate buffers\n$gate_report\n$area"
write_report cts_summary.rpt $summary
write_report cts_tdo.rpt $tdo_path
puts $summary
puts $tdo_path

# Every gate still drives buffers alone after the repairs
set direct {}
foreach {gate pins} [gate_clock_pins] {
  lappend direct "[get_full_name $gate] ([llength $pins] pins)"
}
if {[llength $direct]} {
  error "clock gates drive clock pins with no buffer between: [join $direct {, }]"
}

save_stage 8_cts
