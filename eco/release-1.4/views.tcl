# ------------------------------------------------------------------------------
# views.tcl : timing view of a changed level at one corner
# ------------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/lib/common.tcl

# The top reads the slice views that its ECO names.
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
  set slice_views $::env(FLOW_SLICE_VIEWS)
  set extra_lefs  [list $slice_views/acq_slice.lef]
  set extra_libs  [list slow $slice_views/acq_slice_slow.lib typ $slice_views/acq_slice_typ.lib \
                     fast $slice_views/acq_slice_fast.lib]
}

# One corner a session, as for the released levels
set corner $::env(FLOW_CORNER)
read_kit [list $corner]
read_db $flow_result/final.odb
set ::clock_tree_built 1
set ::skip_drivers 1
read_constraints 0
read_spef $flow_result/$design_name.spef
write_timing_model -corner $corner -library_name ${design_name}_$corner \
  $flow_result/${design_name}_$corner.lib
