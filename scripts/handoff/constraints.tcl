# Constraints of one mode as they apply to the final netlist, with every clock propagated through its tree

source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty views/bondpad_70x70.lib
read_db $::env(HANDOFF_DB)

# The mode's file sources the board's loads and derates itself
with_output_to_variable log {
  read_sdc constraints/$mode.sdc
}
puts -nonewline $log
if {[regexp -line {^.*(not found|WARNING|ERROR).*$} $log line]} {
  error "constraints/$mode.sdc does not apply cleanly to the final database: $line"
}
set_propagated_clock [all_clocks]

set file $out/awaji_chip_$mode.sdc
write_sdc -digits 6 $file

# The written file leaves its units to the libraries. They are stated after current_design, so that a reader
# with other libraries is warned instead of taking the 10 pF board load as 10 fF.
set handle [open $file]
set text [read $handle]
close $handle
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ns -capacitance pF" text]} {
  error "no current_design line in $file"
}
set handle [open $file w]
puts -nonewline $handle $text
close $handle
