# One mode's handed-off constraints read on the final Verilog netlist, where a warning fails

source flow/settings.tcl
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty views/bondpad_70x70.lib
read_verilog $out/awaji_chip.v
link_design awaji_chip

with_output_to_variable log {
  read_sdc $out/awaji_chip_$mode.sdc
}
puts -nonewline $log
if {[regexp -line {^.*(not found|WARNING|ERROR).*$} $log line]} {
  error "$out/awaji_chip_$mode.sdc does not read cleanly on the netlist: $line"
}
report_clock_properties
