# SPEF of the final database at each RC corner, as the flow timed it: the finishing stage's extraction with
# the metal fill as grounded metal, nominal for the typical corner and scaled for the slow and fast corners.
# The pad nets are left out at every corner, as sign-off's extraction leaves them.

source flow/settings.tcl
set out $::env(HANDOFF_DIR)
set flow_dir [file dirname $::env(HANDOFF_DB)]

foreach corner {slow fast} {
  set spef $flow_dir/11_finish_$corner.spef
  if {![file exists $spef]} {
    error "no SPEF of the finished database at the $corner corner: $spef"
  }
  file copy -force $spef $out/awaji_chip_$corner.spef
}
puts [exec python3 flow/scale_spef.py $flow_dir/11_finish.spef 1.0 $out/awaji_chip_typ.spef]
