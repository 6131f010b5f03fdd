# Power of one stage at the workload's activity, at the typical corner in the functional mode. The
# activity is the bench's workload run on the RTL with the placed netlist's logic evaluated from it, one
# entry per net in the netlist's names; the timer carries it through the cells that later stages add.

source flow/settings.tcl
set_thread_count $::env(POWER_THREADS)

if {[info exists ::env(CHECK_FLOW_DIR)]} {
  set build $::env(CHECK_FLOW_DIR)
}
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)
set scope workload_activity_tb/bench/dut
set minimum_annotated 0.95

set database $build/$stage.odb
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend typ_libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
foreach file [list $database $activity constraints/func.sdc {*}$typ_libs] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input: $file"
  }
}

define_corners typ
foreach lib $typ_libs {
  read_liberty -corner typ $lib
}
read_db $database
read_sdc constraints/func.sdc
set clocked [expr {[llength [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_buf_*} clkbuf_*]] > 0}]
if {$clocked} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set wires "$stage.spef"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

proc annotation_counts {} {
  with_output_to_variable text { report_activity_annotation }
  set counts [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
      dict incr counts $origin $count
    }
  }
  return $counts
}

read_saif -scope $scope $activity

# Tie cells added after placement, such as the spare groups' own, would otherwise take the default
# activity of an input
foreach cell [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_tie*}] {
  foreach pin [get_pins -quiet -of_objects $cell -filter {direction == output}] {
    set_power_activity -pins $pin -activity 0 -duty [expr {[get_property $pin lib_pin_name] eq "L_HI" ? 1 : 0}]
  }
}

set counts [annotation_counts]
set pins [tcl::mathop::+ {*}[dict values $counts]]
if {!$pins} {
  error "no pin counted in the annotation report"
}
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]

# Every register output should carry the run's own activity
set outputs 0
set register_annotated 0
foreach pin [all_registers -edge_triggered -output_pins] {
  if {[get_property $pin lib_pin_name] ne "Q"} continue
  incr outputs
  if {[lindex [get_property $pin activity] 2] eq "saif"} {
    incr register_annotated
  }
}
if {!$outputs} {
  error "no register output pin"
}
set share [expr {double($register_annotated) / $outputs}]

with_output_to_variable power_text { report_power -corner typ -digits 4 }
set rows [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_text -> internal switching leakage total]} {
    error "no $group row in the power report"
  }
  dict set rows $group [expr {$total * 1e3}]
}

set text "Power at the workload, stage $stage, typical corner, functional mode, [expr {$clocked ? "propagated clocks" : "ideal clocks"}], $wires\n"
append text "Activity: $activity (scope $scope)\n"
append text [format "Pins annotated from the run: %d of %d; register outputs %d of %d (%.1f%%)\n\n" $annotated $pins \
  $register_annotated $outputs [expr {100.0 * $share}]]
append text [format "%-14s %9s\n" group mW]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  append text [format "%-14s %9.3f\n" $group [dict get $rows $group]]
}
append text "\n$power_text\n"
set status 0
if {$share < $minimum_annotated} {
  append text [format "power-estimate: FAIL (only %.1f%% of register outputs annotated, below %.0f%%)\n" [expr {100.0 * $share}] [expr {100.0 * $minimum_annotated}]]
  set status 1
} else {
  append text [format "power-estimate: %.2f mW at stage %s\n" [dict get $rows Total] $stage]
}
set handle [open $report_file w]
puts -nonewline $handle $text
close $handle
puts $text
exit $status
