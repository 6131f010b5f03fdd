include = "signoff/awaji_chip.limits.toml"
design = "design.json"

[files]
synth = "build/synth/awaji_chip.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The pad cells' own views, beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_GRADE = "118" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_GRADE = "118" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_GRADE = "118" }

# Scan shift: every port against scan_clk, with the board's load
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

# The memory test mode keeps the functional port budgets
[[timing.port]]
name = "rmii_*"
modes = ["mbist"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
load_ff = 10000

[[timing.port]]
name = "tdm_*"
modes = ["mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10000

[[timing.port]]
name = "jtag_*"
modes = ["mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
load_ff = 10000

# Status, PPS and the media reference have no budget of their own: registered
# outputs into the board's load
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.0]
load_ff = 10000

# Status, PPS and the media reference leave from flops beside their pads on an early branch of core_clk,
# about 1 ns ahead of the tree, since their pads take 4.5 ns of the cycle into the board's load
[[timing.offset]]
name = ["u_core.u_status_pins.status[*]$_DFF_PN0_", "u_core.u_ptp.pps$_DFF_PN0_", "u_core.u_media_nco.mclk_ref$_DFF_PN0_"]
reason = "registered outputs with no budget of their own, clocked from an early branch beside their pads for pin timing"

# The output pads state limits of about 2 pF and 1.2 ns, below any board
# load, although their tables reach 15 pF; each outside pin is held to the
# tables' range instead
[[timing.macro_pin]]
name = ["u_pad_rmii_a_txd_0/pad", "u_pad_rmii_a_txd_1/pad", "u_pad_rmii_a_tx_en/pad", "u_pad_rmii_b_txd_0/pad", "u_pad_rmii_b_txd_1/pad", "u_pad_rmii_b_tx_en/pad", "u_pad_jtag_tdo/pad", "u_pad_tdm_dout_0/pad", "u_pad_tdm_dout_1/pad", "u_pad_tdm_dout_2/pad", "u_pad_tdm_dout_3/pad", "u_pad_mclk_ref/pad", "u_pad_ptp_pps/pad", "u_pad_status_0/pad", "u_pad_status_1/pad", "u_pad_status_2/pad", "u_pad_status_3/pad"]
reason = "a 10 pF board load on the 16 mA output pad, within its tables' range"

# Scan flops and the scan enable tree are added by the layout
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

# The kit's extra DRC rules run on one core for over an hour on this die, and a release of over 10,000 cells
# leaves them out as well
[decks]
extra_rules = false

# The pad ring's corner, filler and bond pad cells. The kit has no Liberty view or model of the bond pad,
# so the project gives it a pin without arcs
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "jtag_trst_n"]
reason = "board and JTAG resets: asserted at once, released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.g_port[*].port_hold"]
reason = "a port's soft reset joined with the datapath reset after a memory test, one core flop into the port's RMII reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ptp.stamp_gray", "u_core.g_port[*].u_mac.tx_complete_gray", "u_core.g_port[*].u_mac.u_rx_fifo.write_gray", "u_core.g_port[*].u_mac.u_rx_fifo.read_gray", "u_core.g_port[*].u_mac.u_tx_fifo.write_gray", "u_core.g_port[*].u_mac.u_tx_fifo.read_gray"]
reason = "Gray-coded counts and FIFO pointers, one synchronizer a bit; their skew is bounded by a maximum delay in the constraints"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_mac.enable_core", "u_core.g_port[*].u_mac.tx_sent_toggle", "u_core.g_port[*].u_mac.tx_stamp_toggle", "u_core.u_mbist.busy", "u_core.u_mbist.done"]
reason = "single-bit levels and toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_ring.u_config_core.acknowledge", "u_core.u_cfg_ring.u_config_tck.request", "u_core.u_cfg_ring.u_mbist_core.acknowledge", "u_core.u_cfg_ring.u_mbist_tck.request", "u_core.u_cfg_ring.u_status_core.acknowledge", "u_core.u_cfg_ring.u_status_tck.request", "u_core.u_cfg_ring.u_template_core.acknowledge", "u_core.u_cfg_ring.u_template_tck.request"]
reason = "four-phase request and acknowledge between the TAP and the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_jitter_bank[*].u_ram.u_collar.bist_fail", "u_core.g_tx_bank[*].u_ram.u_collar.bist_fail", "u_core.g_port[*].u_fifo_ram.u_collar.bist_fail", "u_core.u_template_ram.u_collar.bist_fail"]
reason = "memory test fail flags, sticky until the next test, read through the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_ring.u_global_segment.stage", "u_core.u_cfg_ring.g_rx_segment[*].u_segment.stage", "u_core.u_cfg_ring.g_tx_segment[*].u_segment.stage", "u_core.u_cfg_ring.mbist_group_stage", "u_core.u_cfg_ring.template_command", "u_core.u_cfg_ring.template_fields"]
reason = "configuration shifted in on TCK and held while the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_ring.status_hold", "u_core.u_cfg_ring.template_data"]
reason = "status and template words held in the core while the TAP takes them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_mac.tx_stamp_captured"]
reason = "egress timestamp held on the RMII side until the core takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_mac.u_rx_fifo.g_entry[*].entry", "u_core.g_port[*].u_mac.u_tx_fifo.g_entry[*].entry"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"
