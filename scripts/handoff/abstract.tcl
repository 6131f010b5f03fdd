# LEF abstract of the die: outline, one pin port on each bond pad, and the obstructions of everything else

source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Bond pads by net, each with the layers of its pad pin. The pads are then taken out of this session's copy
# of the design, since their own obstructions would otherwise cover the pins.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
  set iterm [$inst findITerm pad]
  if {[$iterm getNet] eq "NULL"} {
    error "bond pad [$inst getName] is on no net"
  }
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [$box getTechLayer]
    }
  }
  set box [$inst getBBox]
  dict lappend bond_pads [[$iterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
  odb::dbInst_destroy $inst
}

# Metal fill is left out of the abstract: the kit's fill squares on the top metals lie beside the bond pads,
# and their obstructions would cover the pins
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Each port's pins are replaced by its bond pads, where the die is joined. The database puts a signal port on
# its bond pad's Metal5 alone, and VDD and VSS on the grid's straps and on every supply pad but the west side's.
foreach bterm [$block getBTerms] {
  set net [[$bterm getNet] getName]
  if {![dict exists $bond_pads $net]} {
    error "port [$bterm getName] has no bond pad"
  }
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach pad [dict get $bond_pads $net] {
    lassign $pad x0 y0 x1 y1 layers
    set bpin [odb::dbBPin_create $bterm]
    foreach layer $layers {
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus $status
  }
}

write_abstract_lef $out/awaji_chip.lef
