# Flow settings for awaji_chip, by stage

set design awaji_chip
set build build/flow
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Kit views, the same ones that sign-off reads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  set folder [expr {[file exists $platform/lef/$macro.lef] ? $platform : "$kit/sg13g2_sram"}]
  lappend cell_lefs $folder/lef/$macro.lef
  lappend slow_libs $folder/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $folder/lib/${macro}_fast_1p32V_m55C.lib
}

# Constraints timed during layout, and those of scan shift, where hold is repaired as well from the
# clock tree on
set sdc_file constraints/func.sdc
set shift_sdc_file constraints/shift.sdc

# Cells the layout steps never add
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* \
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Floorplan: the outline fixed at RTL freeze, a core 1.3 times as wide as high at 53% standard-cell
# plus macro area of the frozen netlist. The floorplan stage prints the utilization that the netlist
# it reads gives in this core, and the floorplan check holds it to 53% within 1.5 points.
set core_width 2575.20
set core_height 1980.72
set core_utilization 0.53
set site_width 0.48
set row_height 3.78

# Pad ring: seal ring and bond pads 140 um, pad cells 180 um, then 60 um to the core for the supply rings
set io_offset 140
set io_depth 180
set core_margin 60
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pad order on each side: west and east from north to south, north and south from west to east
set pads_west {
  rmii_a_txd_1 rmii_a_txd_0 rmii_a_tx_en rmii_a_rxd_1 rmii_a_rxd_0 rmii_a_crs_dv rmii_a_rx_er
  west_iovdd_0 west_vdd_0 west_vss_0 west_iovss_0
  rmii_b_txd_1 rmii_b_txd_0 rmii_b_tx_en rmii_b_rxd_1 rmii_b_rxd_0 rmii_b_crs_dv rmii_b_rx_er
}
set pads_north {
  rmii_ref_clk north_iovdd_0 north_vdd_0 north_vss_0 north_iovss_0 north_iovdd_1 north_vdd_1
  core_clk
  north_vss_1 north_iovss_1 jtag_tms jtag_tdi jtag_tdo jtag_tck jtag_trst_n
}
set pads_east {
  tdm_bclk tdm_fsync tdm_din_0 tdm_din_1 tdm_din_2 tdm_din_3
  east_iovdd_0 east_vdd_0 east_vss_0 east_iovss_0
  tdm_dout_0 tdm_dout_1 tdm_dout_2 tdm_dout_3
}
set pads_south {
  rst_n test_mode scan_en south_iovdd_0 south_vdd_0 south_vss_0 south_iovss_0
  mclk_ref ptp_pps south_iovdd_1 south_vdd_1 south_vss_1 south_iovss_1
  status_3 status_2 status_1 status_0
}

# Macros: pins on the bottom edge, 40 um between macros, no rows within 5 um of one
set macro_spacing 40
set macro_halo 5
# Free rows between the north band and the core's top edge, and from the core's sides
set north_band_margin 15
set macro_side_margin 60

# Layers: signals route on Metal1 to Metal5; the grid uses TopMetal1 and TopMetal2, Metal5 over the
# SRAMs and the Metal1 rails
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# Power grid
set ring_width 10
set ring_spacing 6
set ring_core_offset 6
set strap_width 4.8
set strap_pitch 90
set strap_margin 15
set rail_width 0.44
set sram_strap_width 2
# Supply pads of the north and south sides reach the ring over TopMetal1 straps as wide as two ring lines,
# kept 6 um from the other net's TopMetal1, over the 5 um that wide lines need beside a long run
set pad_stub_width 20
set pad_stub_clearance 6
set sram_strap_pitch 12

# SRAM read registers farther than this from their A_DOUT pin after global placement are moved below it
set read_register_reach 40

# Placement. At 0.62 the cells packed the middle channel between the bank columns and left the south
# empty, and the channel overflowed in global routing.
set place_density 0.55

# Scan: six chains from the TDM inputs to the TDM and status outputs
set scan_chain_inputs {tdm_din[0] tdm_din[1] tdm_din[2] tdm_din[3] tdm_bclk tdm_fsync}
set scan_chain_outputs {tdm_dout[0] tdm_dout[1] tdm_dout[2] tdm_dout[3] status[1] status[0]}
set lockup_cell sg13g2_dllrq_1
set scan_flop_cell sg13g2_sdfrbp_1

# Clock trees. IHP's Liberty holds every net to a fanout of 8, the tree's leaves included. The root gets
# no limit on the distance between its buffers: at 150, 200 and 300 um the trees came out 2 to 4.5 times
# as deep, with their latest registers 0.6 to 2.1 ns later.
set cts_cluster_size 8
# Buffer between a clock gate and the clock pins that the tree builder leaves on the gate's own net, the
# cell that the tree itself takes most often for a leaf buffer of three or four registers
set gate_buffer sg13g2_buf_2
# Outputs whose flops stand beside their pads, clocked from an early branch of core_clk that runs from the
# clock pad to them through a buffer about every 700 um. At 300 um each buffer added 0.155 ns, most of it
# the cell's own delay, so fewer and further apart come out earlier.
set pad_flop_ports {status[0] status[1] status[2] status[3] mclk_ref ptp_pps}
set early_branch_buffer sg13g2_buf_8
set early_branch_spacing 700
# SRAM clock lead: each macro's A_CLK takes core_clk at least this much ahead of its read registers at
# the slow corner, and never more than the upper figure at either corner. A_DOUT changes 1.76 ns after
# A_CLK at the fast corner with the 5% derate, so 1.2 ns leaves the read registers over 0.4 ns of hold.
set sram_clock_lead_min 0.3
set sram_clock_lead_max 1.2
# The tree is built for a lead this large, which leaves room for routing and fill
set sram_clock_lead_target 0.5
# Repair margins behind the tree. Setup is repaired to 0.4 ns, the margin that core_clk keeps at
# sign-off, because without it the reset nets and long wires came out of the repairs anywhere from
# 0.1 to 0.8 ns above zero from one netlist to the next. Hold at the SRAM inputs needs about 0.1 ns.
set setup_margin 0.4
set hold_margin 0.1
# Scan shift gets a smaller hold margin, since every buffer there also slows an operating path
set shift_hold_margin 0.05

# Global route. Capacity is cut most on the crowded lower layers, which keeps the detailed router's
# work down. Metal2 keeps half its tracks, not a third, because every vertical track of the middle
# channel is needed.
set route_adjustments {Metal1 0.65 Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Detailed route starts only from global routes within this setup slack
set detail_route_slack_floor -0.1

# Routed stages time each corner on the kit's nominal extraction with its capacitance scaled, 1.12 times
# at the slow corner and 0.88 times at the fast one, as sign-off does for maximum and minimum RC
set extraction_scale {slow 1.12 fast 0.88}

# The ECO on the routed design repairs every endpoint within these margins. Setup keeps 0.3 ns,
# the least that core_clk keeps on the filled database.
set eco_setup_margin 0.3
set eco_hold_margin 0.03
# and first trims the hold delay of the TDM inputs to their need: delay cells go from each input's worst
# hold path, longest first, while its hold slack keeps the tree's margin plus a guard for the rerouted
# net at both corners
set hold_trim_ports {tdm_din[0] tdm_din[1] tdm_din[2] tdm_din[3] tdm_bclk tdm_fsync}
set hold_trim_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_trim_guard 0.02

# Spare groups, decap and fill, after detailed routing. A grid of 220 um leaves 150 um from a site to
# the nearest point, and the rest of the 200 um covers the groups moved off the macros.
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_sdfrbp_1}
set spare_tie_cell sg13g2_tielo
set spare_pitch 220
set spare_macro_clearance 10
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
