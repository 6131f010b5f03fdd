# Floorplan: the frozen outline, pad ring, tracks and macros

source flow/load.tcl
source flow/checks.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog build/synth/$design.v
link_design $design
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, with every flop at the size of its scan twin
set scan_area [[[ord::get_db] findMaster $scan_flop_cell] getArea]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getArea]) / ($dbu * $dbu)}]
  if {[string match sg13g2_IOPad* [$master getName]]} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_dfrbp* [$master getName]]} {
    set cell_area [expr {$cell_area + double($scan_area) / ($dbu * $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The frozen core must sit on the site and row grid
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  puts "Error: the core of $core_width x $core_height um is off the site and row grid"
  exit 1
}

# Core origin on the site and row grid, which the Metal1 to Metal5 tracks share
set margin [expr {$io_offset + $io_depth + $core_margin}]
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {2 * $core_x + $core_width}]
set die_height [expr {2 * $core_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% utilization before scan" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' grid for Metal1 to Metal5, the kit's pitches on the top metals
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply nets of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring
make_fake_io_site -name pad_site -width 1 -height $io_depth
make_fake_io_site -name pad_corner_site -width $io_depth -height $io_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $io_offset

# Rows run west to east and south to north, so the west and east lists go in reverse
place_pads -row IO_NORTH [lmap pad $pads_north { string cat u_pad_ $pad }]
place_pads -row IO_SOUTH [lmap pad $pads_south { string cat u_pad_ $pad }]
place_pads -row IO_WEST [lmap pad [lreverse $pads_west] { string cat u_pad_ $pad }]
place_pads -row IO_EAST [lmap pad [lreverse $pads_east] { string cat u_pad_ $pad }]
place_corners sg13g2_Corner

# Fillers close every gap, so no two supply pads abut
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] u_pad_*
remove_io_rows

# Each signal port stands on its bond pad's Metal5 rather than its TopMetal2, so that no signal shape lies above
# the top signal layer; the bond pad's own stack joins the two
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    if {[llength $boxes] != 1 || [lindex $boxes 0 0] ne "TopMetal2"} {
      error "port [$bterm getName] is not one TopMetal2 shape on its bond pad: $boxes"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 {*}[lrange [lindex $boxes 0] 1 end]
    $bpin setPlacementStatus $status
  }
}


source flow/macros.tcl

check_macros
save_stage 2_floorplan
