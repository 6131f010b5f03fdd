# Late and early arrival and slack at the ports that the timing model is checked on, one line each

# Every clocked signal port, each judged in its own clock's path group. A path that crosses into another
# clock under set_max_delay -ignore_clock_latency can't be held in a model, whose check arcs count that
# clock's latency.
set figure_ports {
  {rmii_a_rxd[*] rmii_a_crs_dv rmii_a_rx_er rmii_b_rxd[*] rmii_b_crs_dv rmii_b_rx_er} rmii_clk
  {rmii_a_txd[*] rmii_a_tx_en rmii_b_txd[*] rmii_b_tx_en} rmii_clk
  {tdm_din[*] tdm_bclk tdm_fsync tdm_dout[*] mclk_ref ptp_pps status[*]} core_clk
  {jtag_tdi jtag_tms jtag_tdo} tck
}

proc write_port_figures {file} {
  set handle [open $file w]
  foreach {patterns group} $::figure_ports {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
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
  }
  close $handle
}

# The worst slack from each input of figure_ports to every endpoint that it reaches in its clock's group, one
# line each: port, delay, endpoint pin, slack. Sign-off keeps one path per endpoint, its worst, so an input's
# own worst path can be missing there where another path beats it at the same endpoint; these lines let the
# comparison time the endpoint that sign-off does name.
proc write_input_endpoints {file} {
  set handle [open $file w]
  foreach {patterns group} $::figure_ports {
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] ne "input"} {
        continue
      }
      set name [get_full_name $port]
      foreach delay {max min} {
        set paths [find_timing_paths -from $port -path_delay $delay -path_group $group \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $paths] == 0} {
          error "no $delay path -from $name in group $group"
        }
        foreach path $paths {
          puts $handle [format "%s %s %s %.4f" $name $delay [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
        }
      }
    }
  }
  close $handle
}
