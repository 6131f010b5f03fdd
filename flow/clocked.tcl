# Stages behind the clock tree: both corners, propagated clocks and the timing summary

# Hold is repaired at the fast corner as well, since sign-off checks it there, and setup is reported
# at the slow one
proc read_corners {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc open_clocked_stage {name} {
  read_corners
  read_db $::build/$name.odb
  time_with_tree
}

# The resistance of each cut layer in the kit's technology LEF, in ohms a cut. The platform's RC settings,
# which the estimates before routing read, set the database's vias to a tenth of these figures (2 ohms for
# Via1 to Via4), and extraction takes a via's resistance from the database.
proc lef_cut_resistances {} {
  set cuts {}
  set layer ""
  set cut 0
  set handle [open $::tech_lef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] eq "CUT" && ![dict exists $cuts [$tech_layer getName]]} {
      error "$::tech_lef gives no resistance for the cut layer [$tech_layer getName]"
    }
  }
  return $cuts
}

# Parasitics of a routed stage at each corner: the kit's nominal extraction, with every cut at the LEF's
# resistance as sign-off extracts and its capacitance scaled as sign-off scales it for maximum and minimum
# RC. The database keeps the platform's via figures for the estimates.
proc extract_corners {name} {
  set tech [ord::get_db_tech]
  set estimated {}
  dict for {layer ohms} [lef_cut_resistances] {
    set cut [$tech findLayer $layer]
    dict set estimated $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  dict for {layer ohms} $estimated {
    [$tech findLayer $layer] setResistance $ohms
  }
  write_spef $::build/$name.spef
  read_corner_parasitics $name
}

proc read_corner_parasitics {name} {
  set arguments {}
  foreach corner {slow fast} {
    lappend arguments [dict get $::extraction_scale $corner] $::build/${name}_$corner.spef
  }
  puts [exec python3 flow/scale_spef.py $::build/$name.spef {*}$arguments]
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}

# The constraints are read again once the tree stands, so that port budgets follow it
proc time_with_tree {} {
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
}

proc sum_slacks {log} {
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $log \n] {
    if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  list $worst $total $count
}

# Worst and total negative slack of each path group, setup at the slow corner and hold at both
proc timing_summary {} {
  set text [format "%-14s %-6s %-5s %9s %10s %8s\n" group check corner worst total failing]
  foreach group {core_clk rmii_clk tck asynchronous {path delay}} {
    foreach {delay check corners} {max setup slow min hold {slow fast}} {
      foreach corner $corners {
        with_output_to_variable worst_log {
          report_checks -path_delay $delay -group_path_count 1 -format end -path_group [list $group] \
            -corner $corner -digits 3
        }
        with_output_to_variable failing_log {
          report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -format end \
            -path_group [list $group] -corner $corner -slack_max 0 -digits 3
        }
        set worst [lindex [sum_slacks $worst_log] 0]
        lassign [sum_slacks $failing_log] -> total count
        if {$worst eq ""} {
          set worst -
        }
        append text [format "%-14s %-6s %-5s %9s %10.3f %8d\n" [string map {{ } _} $group] $check $corner \
          $worst $total $count]
      }
    }
  }
  return $text
}

# Skew and insertion delay of each clock at the slow corner
proc clock_summary {} {
  set text ""
  foreach clock {core_clk rmii_clk tck} {
    with_output_to_variable skew { report_clock_skew -clocks $clock -corner slow -digits 3 }
    with_output_to_variable latency { report_clock_latency -clocks $clock -corner slow -digits 3 }
    append text $skew $latency
  }
  return $text
}
