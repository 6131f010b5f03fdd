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

# Parasitics of a routed stage at each corner: the kit's nominal extraction, with its capacitance scaled as
# sign-off scales it for maximum and minimum RC
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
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
