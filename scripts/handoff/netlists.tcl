# Netlists of the final database: with supplies for LVS, in Verilog and CDL, and the plain Verilog netlist

source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Every instance with its supply pins, decap, fill and the pad ring included, as sign-off's LVS compares them
write_verilog -include_pwr_gnd $out/awaji_chip_lvs.v

# The kit's CDL of each cell, pad and SRAM in the design. The kit has none of the bond pad, which is metal
# only, so an empty subcircuit stands in for it and is appended to the netlist.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set cdl_files [list $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $kit/sg13g2_io/cdl/sg13g2_io.cdl]
foreach name [lsort [dict keys $masters]] {
  if {[string match RM_IHPSG13_* $name]} {
    lappend cdl_files $kit/sg13g2_sram/cdl/$name.cdl
  }
}
set bondpad_cdl "* Bond pad: metal only\n.SUBCKT bondpad_70x70 pad\n.ENDS\n"
file mkdir $out/work
set handle [open $out/work/bondpad_70x70.cdl w]
puts -nonewline $handle $bondpad_cdl
close $handle
lappend cdl_files $out/work/bondpad_70x70.cdl
foreach file $cdl_files {
  if {![file exists $file]} {
    error "no CDL view $file"
  }
}
write_cdl -include_fillers -masters $cdl_files $out/awaji_chip_lvs.cdl
set handle [open $out/awaji_chip_lvs.cdl a]
puts -nonewline $handle "\n$bondpad_cdl"
close $handle

# Plain netlist without the cells that have no signal pin (decap, fill, pad fillers and corners), as
# sign-off times it
set physical {}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $out/awaji_chip.v
puts "left out of the plain netlist: [lsort $physical]"
