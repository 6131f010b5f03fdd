# Functional mode

# Clocks
# The core clock's period and uncertainty are the grade's
source [file join [file dirname [info script]] core_clock.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name rmii_clk -period 20.0 [get_ports rmii_ref_clk]
set_clock_uncertainty -setup 0.6 [get_clocks rmii_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rmii_clk]

create_clock -name tck -period 100.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test straps
# Held low in operation: the clock muxes pass the functional clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Held low in operation: every scan flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] board.sdc]

# RMII, both ports on the shared REF_CLK
set rmii_inputs [get_ports {rmii_a_rxd[*] rmii_a_crs_dv rmii_a_rx_er rmii_b_rxd[*] rmii_b_crs_dv rmii_b_rx_er}]
set rmii_outputs [get_ports {rmii_a_txd[*] rmii_a_tx_en rmii_b_txd[*] rmii_b_tx_en}]
set_input_delay -clock rmii_clk -max 10.0 $rmii_inputs
set_input_delay -clock rmii_clk -min 2.0 $rmii_inputs
set_output_delay -clock rmii_clk -max 8.0 $rmii_outputs
set_output_delay -clock rmii_clk -min 0.0 $rmii_outputs

# TDM lanes, oversampled by the core clock
set tdm_inputs [get_ports {tdm_din[*] tdm_bclk tdm_fsync}]
set tdm_outputs [get_ports {tdm_dout[*]}]
set_input_delay -clock core_clk -max 4.0 $tdm_inputs
set_input_delay -clock core_clk -min 0.0 $tdm_inputs
set_output_delay -clock core_clk -max 4.0 $tdm_outputs
set_output_delay -clock core_clk -min 0.0 $tdm_outputs

# Each lane's output flop changes only in the cycle after a detected BCLK sampling edge, at least nine core
# cycles before the next one (a testbench assertion checks that spacing), so the pad path has two cycles.
set_multicycle_path 2 -setup -to $tdm_outputs
# Hold of the two-cycle pad path stays at its launch edge.
set_multicycle_path 1 -hold -to $tdm_outputs

# Reference clock, pulse per second and status, registered in the core domain
set core_outputs [get_ports {mclk_ref ptp_pps status[*]}]
set_output_delay -clock core_clk -max 0.0 $core_outputs
set_output_delay -clock core_clk -min 0.0 $core_outputs

# JTAG, TDO from a falling-edge flop
set jtag_inputs [get_ports {jtag_tdi jtag_tms}]
set_input_delay -clock tck -max 40.0 $jtag_inputs
set_input_delay -clock tck -min 0.0 $jtag_inputs
set_output_delay -clock tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]

# Resets
set resets [get_ports {rst_n jtag_trst_n}]
# Both resets assert asynchronously and are released through a two-flop synchronizer in each domain. The
# bound makes the assertion reach every synchronizer within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from $resets
# The synchronizers release the reset, so the pads have no removal check.
set_false_path -hold -from $resets

# Clock domain crossings
# The clocks are asynchronous, and every crossing passes a synchronizer, a Gray-coded pointer or a word held
# by a handshake. Each is bounded to one core period, so no more than one Gray bit moves between samples.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rmii_clk]
# Crossing into the RMII domain through synchronizers: no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rmii_clk]
# Crossing into the core domain from the RMII side, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rmii_clk] -to [get_clocks core_clk]
# Crossing into the core domain through synchronizers: no hold relation between the clocks.
set_false_path -hold -from [get_clocks rmii_clk] -to [get_clocks core_clk]
# Configuration handshake from the core side into the TAP domain, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Crossing into the TAP domain through synchronizers: no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
# Configuration ring stages into the core domain, held by the handshake and bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Crossing into the core domain from the TAP: no hold relation between the clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
