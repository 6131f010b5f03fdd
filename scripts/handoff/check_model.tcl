# One corner's Liberty model read back and timed as the only cell of a design, with the func constraints

source scripts/handoff/port_figures.tcl
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

read_liberty $out/awaji_chip_$corner.lib

# A top module around the die, with the final netlist's ports
set handle [open $out/awaji_chip.v]
set text [read $handle]
close $handle
set declarations {}
set names {}
foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  lappend declarations "  $direction $range$name;"
  lappend names $name
}
if {![llength $names]} {
  error "no ports in $out/awaji_chip.v"
}
set handle [open $out/work/model_top_$corner.v w]
puts $handle "module model_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  awaji_chip die ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $handle endmodule
close $handle
read_verilog $out/work/model_top_$corner.v
link_design model_top

# The constraints name the die as current design, which the top module is not
set handle [open $out/work/func_$corner.sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $out/work/func_model_top_$corner.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*current_design\s}] \n]
close $handle
with_output_to_variable log {
  read_sdc $out/work/func_model_top_$corner.sdc
}
puts -nonewline $log
if {[regexp -line {^.*(not found|WARNING|ERROR).*$} $log line]} {
  error "the func constraints do not apply to the model: $line"
}

write_port_figures $out/checks/${corner}_model.txt
report_checks -path_delay min_max -to [get_ports {rmii_a_txd[0]}] -digits 3
