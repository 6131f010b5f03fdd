# The LEF abstract read back beside the kit's technology LEF, with its outline, pins and obstructions listed
# for the Python check

source flow/settings.tcl
set out $::env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $out/awaji_chip.lef

set master [[ord::get_db] findMaster awaji_chip]
if {$master eq "NULL"} {
  error "no macro awaji_chip in $out/awaji_chip.lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

file mkdir $out/checks
set handle [open $out/checks/abstract.txt w]
puts $handle "size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach mterm [$master getMTerms] {
  set port 0
  foreach mpin [$mterm getMPins] {
    incr port
    foreach box [$mpin getGeometry] {
      puts $handle "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] $port [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $handle "obstruction [[$box getTechLayer] getName] [microns $box]"
}
close $handle
