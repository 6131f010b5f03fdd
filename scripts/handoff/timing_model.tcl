# Liberty model of the die at one corner, from the final database, sign-off's SPEF of that corner and the
# func mode

source flow/settings.tcl
source scripts/handoff/port_figures.tcl
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Only this corner's views are read, since a model written with several corners loaded can take the slow
# corner's clock-to-output at the fast one and so hide hold misses at the top
set typical_names {_slow_1p08V_3p0V_125C _typ_1p2V_3p3V_25C _slow_1p08V_125C _typ_1p20V_25C}
switch $corner {
  slow_1p08V_125C { set libs $slow_libs }
  fast_1p32V_m40C { set libs $fast_libs }
  typ_1p20V_25C { set libs [lmap lib $slow_libs { string map $typical_names $lib }] }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  if {![file exists $lib]} {
    error "no Liberty view $lib"
  }
  read_liberty $lib
}
read_liberty views/bondpad_70x70.lib
read_db $::env(HANDOFF_DB)

# The handed-off func constraints, without set_driving_cell, which would add the driver's delay to every arc
set handle [open $out/awaji_chip_func.sdc]
set lines [split [read $handle] \n]
close $handle
file mkdir $out/work
set handle [open $out/work/func_$corner.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
read_sdc $out/work/func_$corner.sdc

# A warning here means that the parasitics name a net or pin that this database lacks
set spef $out/awaji_chip_[lindex [split $corner _] 0].spef
with_output_to_variable log {
  read_spef $spef
}
puts -nonewline $log
if {[regexp -line {^.*(not found|WARNING|ERROR).*$} $log line]} {
  error "$spef does not read cleanly on the final database: $line"
}

file mkdir $out/checks
write_port_figures $out/checks/${corner}_full.txt
write_input_endpoints $out/checks/${corner}_endpoints.txt
write_timing_model -library_name awaji_chip_$corner $out/awaji_chip_$corner.lib
