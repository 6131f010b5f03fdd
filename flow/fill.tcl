# Metal fill into the finished database, then timing on extracted wires with the fill

source flow/load.tcl
source flow/clocked.tcl

open_clocked_stage 11_unfilled
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Timing before fill, on the finishing stage's extraction
read_corner_parasitics 11_unfilled
set unfilled_timing [timing_summary]

# Fill shapes become the block's own fill, which the DEF carries in its FILLS section
set shapes_file $build/fill/shapes.txt
set file [open $shapes_file]
gets $file units
if {$units ne "units [$block getDbUnitsPerMicron]"} {
  error "$shapes_file is not in the database's units"
}
set layers {}
set counts {}
while {[gets $file line] >= 0} {
  lassign $line name x0 y0 x1 y1
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "$shapes_file names $name, which is no layer of the technology"
    }
    dict set layers $name $layer
  }
  odb::dbFill_create $block 0 0 [dict get $layers $name] $x0 $y0 $x1 $y1
  dict incr counts $name
}
close $file
set fill_count [llength [$block getFills]]
if {$fill_count == 0} {
  error "no fill shapes in $shapes_file"
}

save_stage 11_finish

# Extraction counts the database's fill at a little over half the capacitance that it gives the same shapes
# as grounded metal, and sign-off's extraction ignores the fill. The flow times the fill on the conservative
# side, as a grounded special net that is made after the database is written and never saved.
set fill_net [odb::dbNet_create $block metal_fill]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  odb::dbSBox_create $fill_wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
}
extract_corners 11_finish

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -corner slow -digits 3
  report_checks -path_delay min -group_path_count 5 -corner fast -digits 3
}
set summary "metal fill shapes $fill_count: [join [lmap {name count} $counts { list $name $count }] {, }]\n"
append summary "Finished design before metal fill, extracted wires\n$unfilled_timing\n"
append summary "Finished design with metal fill as grounded metal, extracted wires\n[timing_summary]\n[clock_summary]"
write_report fill_summary.rpt $summary
write_report fill_timing.rpt $paths
puts $summary
