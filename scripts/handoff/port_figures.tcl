# Late and early arrival and slack at the ports that the timing model is checked on, one line each

# Each port is judged in its own clock's path group. A path that crosses into another clock under
# set_max_delay -ignore_clock_latency can't be held in a model, whose check arcs count that clock's latency.
set figure_ports {rmii_a_rxd[0] rmii_clk rmii_a_txd[0] rmii_clk tdm_din[0] core_clk tdm_dout[0] core_clk}

proc write_port_figures {file} {
  set handle [open $file w]
  foreach {name group} $::figure_ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set path [lindex [find_timing_paths $side $port -path_delay $delay -path_group $group] 0]
      if {$path eq ""} {
        error "no $delay path $side $name in group $group"
      }
      puts $handle [format "%s %s %s %.4f %.4f" $name $direction $delay [get_property $path arrival] \
        [get_property $path slack]]
    }
  }
  close $handle
}
