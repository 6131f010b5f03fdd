# SPEF of the final database at each RC corner: the kit's nominal extraction is the typical corner, and the
# slow and fast corners scale its capacitance as the flow does

source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/awaji_chip_typ.spef

puts [exec python3 flow/scale_spef.py $out/awaji_chip_typ.spef \
  [dict get $extraction_scale slow] $out/awaji_chip_slow.spef \
  [dict get $extraction_scale fast] $out/awaji_chip_fast.spef]
