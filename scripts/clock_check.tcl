# Clock trees of the finished design in one mode: insertion delay and skew at the registers, the slew at
# every pin of each tree, the loads of the clock gates and the SRAM clock lead, at the slow and fast corners

source flow/load.tcl
source flow/clocked.tcl

# The finished layout's folder, build/flow unless make names another
if {[info exists ::env(CHECK_FLOW_DIR)]} {
  set build $::env(CHECK_FLOW_DIR)
}

set mode $::env(CHECK_MODE)
set sdc_files $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)
set corners {slow fast}

# The finished database on its extraction, or with CHECK_STAGE a stage before routing on placement
# estimates
set stage final
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}

read_corners
read_db $build/$stage.odb

# A self-test case may edit the database in memory before it is timed
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_corner_parasitics 11_finish
  set parasitics "$build/11_finish.spef scaled for each corner"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Slew limits on clock paths, read from the constraints themselves and from the files they source
proc sdc_lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+.*\[info script\]\]\s+(\S+)\]} $line -> name]} {
      lappend lines {*}[sdc_lines [file join [file dirname $file] $name]]
    } else {
      lappend lines $line
    }
  }
  return $lines
}

set limits {}
foreach file $sdc_files {
  foreach line [sdc_lines $file] {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} continue
    if {[string match "*-data_path*" $arguments] && ![string match "*-clock_path*" $arguments]} continue
    if {![regexp {(?:^|\s)([0-9.]+)\s+(.*)$} [regsub -all {\-(clock_path|rise|fall)} $arguments ""] -> value objects]} {
      error "cannot read the slew limit in: $line"
    }
    set clock_names {}
    if {[regexp {get_clocks\s+\{?([^\]\}]+)\}?\]} $objects -> names]} {
      foreach clock [get_clocks $names] {
        lappend clock_names [get_full_name $clock]
      }
    } else {
      set clock_names *
    }
    lappend limits [list $value $clock_names [string trim $line]]
  }
}

proc limit_for {clock_names} {
  set limit ""
  foreach entry $::limits {
    lassign $entry value names
    foreach clock $clock_names {
      if {($names eq "*" || $clock in $names) && ($limit eq "" || $value < $limit)} {
        set limit $value
      }
    }
    if {$names eq "*" && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  return $limit
}

# Pins of each clock tree, from the clock ports through pads, buffers, inverters, clock gates and clock
# muxes down to the clock pins that end it
set block [ord::get_db_block]
set tree_pins [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      error "clock [get_full_name $clock] has no port [get_full_name $source]"
    }
    lappend queue [$bterm getNet]
  }
}
set seen_nets [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    switch -glob -- $master {
      sg13g2_IOPadIn { if {$pin eq "pad"} { set output p2c } }
      sg13g2_buf_* - sg13g2_dlygate* { set output X }
      sg13g2_inv_* { set output Y }
      sg13g2_slgcp_* { if {$pin eq "CLK"} { set output GCLK } }
      sg13g2_mux2_* { if {$pin in {A0 A1}} { set output X } }
    }
    if {$output eq "" && [$iterm isOutputSignal]} continue
    # Pins on the port's own net carry the board's transition, not the tree's
    if {![llength [$net getBTerms]]} {
      dict set tree_pins "[$inst getName]/$pin" 1
    }
    if {$output ne ""} {
      set out_iterm [$inst findITerm $output]
      dict set tree_pins "[$inst getName]/$output" 1
      lappend queue [$out_iterm getNet]
    }
  }
}

proc pin_clocks {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]
}

# Arrival of the clock's rising transition at an edge-triggered register, from either source edge
proc register_arrival {pin clock scene half_period} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) (\^|v)\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> name edge early late] && $name eq $clock} {
      set shift [expr {$edge eq "v" ? $half_period : 0.0}]
      return [list [expr {$early - $shift}] [expr {$late - $shift}]]
    }
  }
  return ""
}

set text "Clock trees in mode $mode ([join $sdc_files {, }]) on $build/$stage.odb with $parasitics\n\n"
append text "Insertion delay is the late arrival of the active edge at each register's clock pin, with the\n"
append text "constraints' derates; skew is the spread of those arrivals (latest less earliest).\n\n"
append text "The output flops that the flow clocks from an early branch ahead of the tree form a group of their\n"
append text "own (early), so that the tree's skew is the tree's alone.\n\n"
append text [format "%-9s %-6s %-5s %7s %9s %9s %9s %9s  %s\n" clock group corner sinks min mean max skew "latest register"]

# A register on an early branch takes its clock from one of the branch's buffers
proc clock_group {pin} {
  set iterm [[ord::get_db_block] findITerm [string map {\\ {}} [get_full_name $pin]]]
  if {$iterm eq "NULL"} {
    error "no pin [get_full_name $pin] in the database"
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match early_branch_* [[$other getInst] getName]]} {
      return early
    }
  }
  return tree
}

set registers [all_registers -edge_triggered -clock_pins]
set group_pins [dict create]
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  foreach pin $registers {
    if {$clock in [pin_clocks $pin]} {
      dict lappend group_pins [list $clock [clock_group $pin]] $pin
    }
  }
}
foreach clock [all_clocks] {
  if {![llength [lsearch -all -index 0 [dict keys $group_pins] [get_full_name $clock]]]} {
    error "clock [get_full_name $clock] reaches no register in mode $mode"
  }
}
foreach key [lsort [dict keys $group_pins]] {
  lassign $key clock group
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set sinks [dict get $group_pins $key]
  foreach scene $corners {
    set arrivals {}
    foreach pin $sinks {
      set arrival [register_arrival $pin $clock $scene $half_period]
      if {$arrival eq ""} {
        error "no arrival of $clock at [get_full_name $pin] in scene $scene"
      }
      lappend arrivals [list [get_full_name $pin] {*}$arrival]
    }
    if {![llength $arrivals]} {
      error "clock $clock reaches no register in mode $mode"
    }
    set sorted [lsort -real -index 2 $arrivals]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + [lindex $arrival 2]}]
    }
    append text [format "%-9s %-6s %-5s %7d %9.3f %9.3f %9.3f %9.3f  %s\n" $clock $group $scene [llength $arrivals] \
      [lindex $earliest 2] [expr {$total / [llength $arrivals]}] [lindex $latest 2] \
      [expr {[lindex $latest 2] - [lindex $earliest 2]}] [lindex $latest 0]]
  }
}

# Slew at every tree pin and corner
append text "\n"
if {[llength $limits]} {
  foreach entry $limits {
    append text "slew limit on clock paths: [lindex $entry 2]\n"
  }
} else {
  append text "No constraint of this mode limits the slew on clock paths (no set_max_transition); the worst\n"
  append text "clock-pin slews are reported without a limit.\n"
}
append text [format "\n%-9s %-5s %7s %9s %7s %6s  %s\n" clock corner pins worst limit over "worst pin"]

set faults {}
set pin_names [lsort [dict keys $tree_pins]]
foreach scene $corners {
  set worst [dict create]
  set over [dict create]
  foreach name $pin_names {
    set pin [get_pins $name]
    set clocks [pin_clocks $pin]
    if {![llength $clocks]} {
      set clocks (none)
    }
    with_output_to_variable line { report_slews -scene $scene -digits 4 $pin }
    if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      error "no slew read at $name in scene $scene: $line"
    }
    set slews [lsearch -all -inline -regexp [list $rise_late $fall_late] {^-?[0-9.]+$}]
    if {![llength $slews]} {
      error "no slew read at $name in scene $scene: $line"
    }
    set slew [tcl::mathfunc::max {*}$slews]
    set limit [limit_for $clocks]
    foreach clock $clocks {
      dict incr count_$scene $clock
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew $name $limit]
      }
      if {$limit ne "" && $slew > $limit} {
        dict incr over $clock
      }
    }
    if {$limit ne "" && $slew > $limit} {
      lappend faults [format "%s slew %.3f ns over %.3f ns at the %s corner" $name $slew $limit $scene]
    }
  }
  foreach clock [lsort [dict keys $worst]] {
    lassign [dict get $worst $clock] slew name limit
    set count [dict get [set count_$scene] $clock]
    set over_count [expr {[dict exists $over $clock] ? [dict get $over $clock] : 0}]
    append text [format "%-9s %-5s %7d %9.3f %7s %6d  %s\n" $clock $scene $count $slew \
      [expr {$limit eq "" ? "-" : $limit}] $over_count $name]
  }
}

if {[llength $faults]} {
  append text "\n[llength $faults] clock pins over their slew limit:\n[join [lrange $faults 0 49] \n]\n"
}

# Clock gates and their loads
proc plain_name {name} {
  string map {\\ {}} $name
}

set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set gate_count 0
set gate_faults {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  incr gate_count
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    lappend gate_faults "clock gate [plain_name [$inst getName]] has no output net"
    continue
  }
  set direct {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set name "[plain_name [[$load getInst] getName]]/[[$load getMTerm] getName]"
    if {[dict exists $register_clocks $name] || [[[$load getInst] getMaster] isBlock]} {
      lappend direct $name
    }
  }
  if {[llength $direct]} {
    lappend gate_faults "clock gate [plain_name [$inst getName]] drives [llength $direct] clock pins with no buffer between: [join $direct {, }]"
  }
}
if {!$gate_count} {
  lappend gate_faults "no clock gate (sg13g2_slgcp_*) in the design"
}
append text "\nClock gates\n"
append text "Every clock gate must drive buffers or inverters alone, never the clock pin of a flop, a latch or a\n"
append text "macro on its own output net.\n\n"
append text "$gate_count clock gates, [llength $gate_faults] of them driving clock pins with no buffer between\n"
if {[llength $gate_faults]} {
  append text "[join $gate_faults \n]\n"
}

# SRAM clock lead
# Each macro's A_CLK takes core_clk ahead of its read registers, the flops whose D pins its A_DOUT pins
# drive with nothing else on the net. Registers behind a buffer are timed as well, though the buffer fails.
set sram_faults {}
foreach setting {sram_clock_lead_min sram_clock_lead_max} {
  if {![info exists $setting] || ![string is double -strict [set $setting]]} {
    error "flow/settings.tcl states no $setting"
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend macros [list [plain_name [$inst getName]] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]

append text "\nSRAM clock lead\n"
if {"core_clk" ni [lmap clock [all_clocks] { get_full_name $clock }]} {
  set macro_clocks {}
  foreach entry $macros {
    foreach clock [pin_clocks [get_pins "[[lindex $entry 1] getName]/A_CLK"]] {
      if {$clock ni $macro_clocks} {
        lappend macro_clocks $clock
      }
    }
  }
  if {![llength $macro_clocks]} {
    set macro_clocks {no clock}
  }
  append text "Left out in mode $mode, whose constraints define no core_clk. The macros' A_CLK takes\n"
  append text "[join $macro_clocks {, }] here, and sign-off's hold check times their read registers in this mode.\n"
} else {
  set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
  set data_pins [dict create]
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  if {![llength $macros]} {
    lappend sram_faults "no SRAM macro (RM_IHPSG13_1P_*) in the design"
  }

  # Read registers of each macro, by connectivity from its A_DOUT nets
  set connections [format "%-46s %-33s %7s %7s %7s %9s\n" macro master outputs direct other registers]
  set read_registers [dict create]
  set load_faults {}
  foreach entry $macros {
    lassign $entry macro inst
    set outputs 0
    set direct 0
    set registers [dict create]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match A_DOUT* $pin] || [$iterm getNet] eq "NULL"} continue
      incr outputs
      set net [$iterm getNet]
      set others {}
      set flops 0
      set queue [list $net]
      while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL"} continue
        foreach bterm [$current getBTerms] {
          lappend others "port [$bterm getName]"
        }
        foreach load [$current getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          set load_master [[$load_inst getMaster] getName]
          set load_pin [[$load getMTerm] getName]
          set load_name [plain_name [$load_inst getName]]
          if {$load_pin eq "D" && ![[$load_inst getMaster] isBlock] && [dict exists $data_pins $load_name/D]} {
            set clock_pin ""
            foreach candidate [get_pins -of_objects [get_cells [$load_inst getName]]] {
              if {[get_property $candidate is_register_clock]} {
                set clock_pin $candidate
              }
            }
            if {$clock_pin eq ""} {
              lappend others "$load_name/D ($load_master, no clock pin)"
              continue
            }
            dict set registers $load_name $clock_pin
            if {$current eq $net} {
              incr flops
            }
            continue
          }
          lappend others "$load_name/$load_pin ($load_master)"
          if {[string match sg13g2_buf_* $load_master] || [string match sg13g2_dlygate* $load_master]} {
            lappend queue [[$load_inst findITerm X] getNet]
          }
        }
      }
      if {[llength $others]} {
        lappend load_faults "net [plain_name [$net getName]] from $macro/$pin drives [join $others {, }]"
      } elseif {$flops} {
        incr direct
      } else {
        lappend load_faults "net [plain_name [$net getName]] from $macro/$pin drives no flip-flop"
      }
    }
    if {![dict size $registers]} {
      lappend sram_faults "$macro has no read register"
    }
    dict set read_registers $macro $registers
    append connections [format "%-46s %-33s %7d %7d %7d %9d\n" $macro [[$inst getMaster] getName] $outputs $direct \
      [expr {$outputs - $direct}] [dict size $registers]]
  }

  append text "Read registers are the flip-flops whose D pins a macro's A_DOUT nets drive. Each connected\n"
  append text "A_DOUT net must drive such D pins and nothing else (direct). A net with any other load fails\n"
  append text "(other), and registers behind a buffer on it are timed as well. Arrivals are the late arrivals of\n"
  append text "core_clk's rising edge, with the constraints' derates. The lead is the earliest read register's\n"
  append text "arrival less the arrival at A_CLK.\n\n"
  append text $connections
  append text [format "\nStated lead: at least %.3f ns at the slow corner (sram_clock_lead_min) and at most %.3f ns\n" \
    $sram_clock_lead_min $sram_clock_lead_max]
  append text "at either corner (sram_clock_lead_max).\n"
  append text [format "\n%-46s %-6s %9s %8s %9s %8s %8s  %s\n" macro corner registers A_CLK earliest latest lead result]

  foreach entry $macros {
    lassign $entry macro inst
    set clock_iterm [$inst findITerm A_CLK]
    set bist_iterm [$inst findITerm A_BIST_CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      lappend sram_faults "$macro has no net on A_CLK"
      continue
    }
    if {$bist_iterm ne "NULL" && [$bist_iterm getNet] ne [$clock_iterm getNet]} {
      lappend sram_faults "$macro takes A_BIST_CLK from another net than A_CLK"
    }
    set registers [dict get $read_registers $macro]
    foreach scene $corners {
      set macro_arrival [register_arrival [get_pins "[$inst getName]/A_CLK"] core_clk $scene $half_period]
      if {$macro_arrival eq ""} {
        lappend sram_faults "no arrival of core_clk at $macro/A_CLK at the $scene corner"
      }
      set arrivals {}
      dict for {register clock_pin} $registers {
        set arrival [register_arrival $clock_pin core_clk $scene $half_period]
        if {$arrival eq ""} {
          lappend sram_faults "no arrival of core_clk at [get_full_name $clock_pin] at the $scene corner"
        } else {
          lappend arrivals [lindex $arrival 1]
        }
      }
      if {$macro_arrival eq "" || ![llength $arrivals] || [llength $arrivals] != [dict size $registers]} {
        append text [format "%-46s %-6s %9d %8s %9s %8s %8s  %s\n" $macro $scene [dict size $registers] \
          [expr {$macro_arrival eq "" ? "-" : [format %.3f [lindex $macro_arrival 1]]}] - - - \
          [expr {[dict size $registers] ? "no arrival" : "no register"}]]
        continue
      }
      set macro_late [lindex $macro_arrival 1]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set lead [expr {$earliest - $macro_late}]
      set result pass
      if {$scene eq "slow" && $lead < $sram_clock_lead_min} {
        set result "under minimum"
        lappend sram_faults [format "%s: lead under the minimum at the slow corner, %.3f ns against %.3f ns" \
          $macro $lead $sram_clock_lead_min]
      }
      if {$lead > $sram_clock_lead_max} {
        set result "over maximum"
        lappend sram_faults [format "%s: lead over the maximum at the %s corner, %.3f ns against %.3f ns" \
          $macro $scene $lead $sram_clock_lead_max]
      }
      append text [format "%-46s %-6s %9d %8.3f %9.3f %8.3f %8.3f  %s\n" $macro $scene [dict size $registers] \
        $macro_late $earliest $latest $lead $result]
    }
  }
  if {[llength $sram_faults]} {
    append text "\n[llength $sram_faults] SRAM clock lead faults:\n[join $sram_faults \n]\n"
  }
  if {[llength $load_faults]} {
    append text "\n[llength $load_faults] A_DOUT nets with a load other than a read register's D pin:\n"
    append text "[join $load_faults \n]\n"
  }
  lappend sram_faults {*}$load_faults

  # The lead belongs to the 125 MHz grade. The 118 MHz layouts of releases 1.0 and 1.1 were built without
  # it, and sign-off times their reads.
  if {$::env(CORE_GRADE) ne "125" && [llength $sram_faults]} {
    append text "\nThe $::env(CORE_GRADE) MHz grade states no SRAM clock lead, so the [llength $sram_faults] faults above are\n"
    append text "reported and do not fail the check.\n"
    set sram_faults {}
  }
}

if {[llength $faults] || [llength $gate_faults] || [llength $sram_faults]} {
  append text "\nclock-check $mode: FAIL\n"
} else {
  append text "\nclock-check $mode: PASS\n"
}
set handle [open $report_file w]
puts -nonewline $handle $text
close $handle
puts $text
set counts {}
if {[llength $faults]} {
  lappend counts "[llength $faults] clock pins over their slew limit"
}
if {[llength $gate_faults]} {
  lappend counts "[llength $gate_faults] clock gates driving clock pins with no buffer between"
}
if {[llength $sram_faults]} {
  lappend counts "[llength $sram_faults] SRAM clock lead faults"
}
if {[llength $counts]} {
  error "[join $counts { and }] in mode $mode"
}
