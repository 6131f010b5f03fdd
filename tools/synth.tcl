# Synthesis of awaji_chip with gatesyn: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Slow corner, as the layout and sign-off read it: standard cells first, since they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {512x64 512x32 256x64} {
  set name RM_IHPSG13_1P_${macro}_c2_bm_bist
  set folder [expr {[file exists $platform/lib/${name}_slow_1p08V_125C.lib] ? "$platform/lib" : "$kit/sg13g2_sram/lib"}]
  read_liberty $folder/${name}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Pads are instantiated only. Scan flops and lockup latches come with the scan steps of the layout, and
# plain flops are kept to sg13g2_dfrbp_1 so that each has its scan twin.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* \
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Ports connect straight to the pad cells
set_port_buffer -none

# Registers keep their names for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Values that the text leaves open (x, reads past an end) are fixed as the design is read, so that the
# word-level reference of -words holds exactly the values of the netlist
read_rtl -undefined fixed -top awaji_chip {*}$sources
link_design awaji_chip
read_sdc constraints/func.sdc

# Every pad stays, read or not, since the ring is fixed by the pinout
set_dont_touch [get_cells u_pad_*]

# The word-level reference and the list of register bits without a flip-flop are for the equivalence check
synthesize -stages $out/stages -words $out/words.v -removed $out/removed.txt
write_hints $out/hints

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist -flat $out/awaji_chip.v
