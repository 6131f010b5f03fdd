# Power grid fed from the core supply pads

source flow/load.tcl
source flow/checks.tcl

open_stage 3_scan

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Ring lines are wider than 5 um, so the two nets keep 6 um apart on TopMetal2 (the kit's
# TM2.bR), and the straps stay at 4.8 um, under that width.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads -connect_to_pad_layers TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# Straps are centred in the core, so the outermost ones keep clear of the ring
proc strap_offset {length} {
  set step [expr {$::strap_pitch / 2.0}]
  set count [expr {int(floor(($length - 2 * $::strap_margin - $::strap_width) / $step)) + 1}]
  expr {($length - ($count - 1) * $step - $::strap_width) / 2.0}
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset [strap_offset [expr {double([$core dx]) / $dbu}]] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset [strap_offset [expr {double([$core dy]) / $dbu}]] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: their supplies (VDD!, VDDARRAY! and VSS!) stand upright on Metal4, so horizontal Metal5 straps
# cross them and reach up to the TopMetal1 straps above
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] -offset 4
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# The ring reaches the supply pads of the west and east sides on TopMetal2 only. Those of the north and
# south sides get a strap from the ring to their core-side bus. The outer ring line's net runs it on
# TopMetal2 straight into both; the inner line's net runs it on TopMetal1 across the outer line, with one
# of the ring's corner vias where it meets its own line. Each strap keeps clear of the other net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set stub_width [expr {round($pad_stub_width * $dbu)}]
set stub_clearance [expr {round($pad_stub_clearance * $dbu)}]

proc net_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc pin_shapes {inst pin layer_name} {
  set shapes {}
  foreach pair [[$inst findITerm $pin] getGeometries] {
    lassign $pair layer rect
    if {[$layer getName] eq $layer_name} {
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# The ring line of a net on one side: its TopMetal2 shape that spans the core's width
proc ring_line {net side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach shape [net_shapes $net TopMetal2] {
    lassign $shape x0 y0 x1 y1
    if {$x0 > [$core xMin] || $x1 < [$core xMax]} continue
    if {($side eq "north" && $y0 > [$core yMax]) || ($side eq "south" && $y1 < [$core yMin])} {
      return $shape
    }
  }
  error "no $side ring line of [$net getName]"
}

set ring_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
    set via_box [$via getBBox]
    if {[$via_box dx] == round($ring_width * $dbu) && [$via_box dy] == round($ring_width * $dbu)} {
      set ring_via $via
    }
  }
}
if {$ring_via eq ""} {
  error "no ring-width via between TopMetal1 and TopMetal2"
}

set stubs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMax]} {
    set side north
  } elseif {[$box yMax] < [$core yMin]} {
    set side south
  } else {
    continue
  }
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  set ring [ring_line $net $side]
  set other_ring [ring_line $other $side]
  set outer [expr {$side eq "north" ? [lindex $ring 1] > [lindex $other_ring 1] : [lindex $ring 1] < [lindex $other_ring 1]}]
  set layer_name [expr {$outer ? "TopMetal2" : "TopMetal1"}]

  # The pad's bus on that layer nearest the core, past the 3 um pin at its outer edge
  set bus ""
  foreach shape [pin_shapes $inst [string tolower $net_name] $layer_name] {
    lassign $shape x0 y0 x1 y1
    if {$y1 - $y0 < 10 * $dbu} continue
    set distance [expr {$side eq "north" ? $y0 - [$core yMax] : [$core yMin] - $y1}]
    if {$bus eq "" || $distance < $bus_distance} {
      set bus $shape
      set bus_distance $distance
    }
  }
  if {$bus eq ""} {
    error "[$inst getName] has no $layer_name bus"
  }
  lassign $bus bus_x0 bus_y0 bus_x1 bus_y1
  set y0 [expr {$side eq "north" ? [lindex $ring 1] : $bus_y1}]
  set y1 [expr {$side eq "north" ? $bus_y0 : [lindex $ring 3]}]

  # Nothing of the other net on the strap's layer may lie across its run, nor a strap of its own net
  # that would stand just beside it
  set blocked {}
  set own_straps {}
  foreach shape [net_shapes $net $layer_name] {
    lassign $shape x0 y0_own x1 y1_own
    if {$x0 > [$core xMin] || $x1 < [$core xMax]} {
      lappend own_straps $shape
    }
  }
  foreach shape [concat [net_shapes $other $layer_name] [pin_shapes $inst [string tolower $other_name] $layer_name] \
      $own_straps] {
    lassign $shape x0 y0_other x1 y1_other
    if {$y1_other + $stub_clearance > $y0 && $y0_other - $stub_clearance < $y1} {
      lappend blocked [list [expr {$x0 - $stub_clearance}] [expr {$x1 + $stub_clearance}]]
    }
  }
  set centre [expr {($bus_x0 + $bus_x1) / 2}]
  set x0 ""
  for {set shift 0} {$shift <= ($bus_x1 - $bus_x0 - $stub_width) / 2} {incr shift 1000} {
    foreach start [list [expr {$centre - $stub_width / 2 + $shift}] [expr {$centre - $stub_width / 2 - $shift}]] {
      set end [expr {$start + $stub_width}]
      set free [expr {$start >= $bus_x0 && $end <= $bus_x1}]
      foreach span $blocked {
        if {$start < [lindex $span 1] && [lindex $span 0] < $end} {
          set free 0
        }
      }
      if {$free} {
        set x0 $start
        break
      }
    }
    if {$x0 ne ""} break
  }
  if {$x0 eq ""} {
    error "no room for a $layer_name strap from [$inst getName] to its ring"
  }
  set x1 [expr {$x0 + $stub_width}]

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
  if {!$outer} {
    odb::dbSBox_create $swire $ring_via [expr {($x0 + $x1) / 2}] [expr {([lindex $ring 1] + [lindex $ring 3]) / 2}] STRIPE
  }
  incr stubs
}
puts "pad straps: $stubs on the north and south sides"

check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins
check_topmetal2_spacing

save_stage 4_pdn
