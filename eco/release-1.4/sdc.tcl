# ------------------------------------------------------------------------------
# sdc.tcl : hand-off constraints of a changed level, one mode and corner
# ------------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/lib/common.tcl

# The top reads the slice views that its ECO names.
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
  set slice_views $::env(FLOW_SLICE_VIEWS)
  set extra_lefs  [list $slice_views/acq_slice.lef]
  set extra_libs  [list slow $slice_views/acq_slice_slow.lib typ $slice_views/acq_slice_typ.lib \
                     fast $slice_views/acq_slice_fast.lib]
}

# On that corner's parasitics, as for the released levels
set corner $::env(FLOW_CORNER)
read_kit [list $corner]
read_db $flow_result/final.odb
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $flow_sdc
write_sdc $flow_result/$design_name.$::env(FLOW_MODE).$corner.sdc
