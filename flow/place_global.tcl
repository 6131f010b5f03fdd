# Global placement around the fixed macros and the pad ring

source flow/load.tcl
source flow/checks.tcl

open_stage 4_pdn
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# The shared scan tie is replaced by the chains, so it gets no buffers
set_dont_touch [get_nets scan_tie_lo]

# SRAM read data goes from each A_DOUT pin straight into its read register. The access takes most of the
# cycle, and a buffer there costs over 0.1 ns, so no layout step may add one.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# The TDO flop moves beside its pad with the clock tree, so placement may not buffer its pad net; a buffer
# put there now would stand between the flop and the pad after the move. The net is free again for the scan
# chains.
set tdo_net [[[ord::get_db_block] findInst u_pad_jtag_tdo] findITerm c2p]
set tdo_net [$tdo_net getNet]
$tdo_net setDoNotTouch 1

global_placement -timing_driven -density $place_density

$tdo_net setDoNotTouch 0

save_stage 5_gplace
