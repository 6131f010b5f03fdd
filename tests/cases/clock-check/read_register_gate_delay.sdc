# The clock gate of port 1's FIFO read registers 2.5 ns slow, which must print "u_core.g_port[1].u_fifo_ram.g_512x32.u_macro: lead over the maximum at the slow corner"
foreach scene {slow fast} {
  set_assigned_delay -cell -scene $scene -from [get_pins {u_core.g_port\[1\].u_fifo_ram.u_dout_gate.u_cell/CLK}] \
    -to [get_pins {u_core.g_port\[1\].u_fifo_ram.u_dout_gate.u_cell/GCLK}] 2.5
}
