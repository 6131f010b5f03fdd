# Worst setup and hold slack at every output port in one mode, for the comparison with sign-off

source flow/load.tcl
source flow/clocked.tcl
set_thread_count 2

set mode $::env(PORTS_MODE)
set sdc_files $::env(PORTS_SDC)
set layout $::env(PORTS_LAYOUT)
set nominal_spef $::env(PORTS_SPEF)
set work $::env(PORTS_WORK)
set report_file $::env(PORTS_REPORT)
file delete -force $report_file
file mkdir $work

# A DEF needs the kit's LEFs; a database holds them
read_corners
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# The mode as sign-off times it: its constraints alone, clocks propagated, then the parasitics
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set arguments {}
foreach corner {slow fast} {
  lappend arguments [dict get $extraction_scale $corner] $work/${mode}_$corner.spef
}
puts [exec python3 flow/scale_spef.py $nominal_spef {*}$arguments]
foreach corner {slow fast} {
  read_spef -corner $corner $work/${mode}_$corner.spef
}

# One line for each port, corner and check: the clock that captures it, its period and the worst slack in ns
set lines {}
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -corner $corner -to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 1] {
      set port [get_full_name [$end pin]]
      set clock [$end target_clk]
      if {$clock eq "NULL"} {
        error "$port has a $check check with no clock in $mode"
      }
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 2]} {
        dict set worst $port [list [get_full_name $clock] [expr {[$clock period] * 1e9}] $slack]
      }
    }
    dict for {port figures} $worst {
      lassign $figures clock period slack
      lappend lines [join [list $mode $corner $check $port $clock [format %.4f $period] [format %.4f $slack]] \t]
    }
  }
}
if {![llength $lines]} {
  error "no output port is timed in $mode"
}
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts "wrote [llength $lines] port slacks of $mode to $report_file"
