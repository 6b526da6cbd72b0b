# ------------------------------------------------------------------------------
# sdc.tcl : hand-off constraints of a changed level, as read
# ------------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/lib/common.tcl

# The top reads the changed slice's views.
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
  set slice_views $::env(FLOW_SLICE_VIEWS)
  set extra_lefs  [list $slice_views/acq_slice.lef]
  set extra_libs  [list slow $slice_views/acq_slice_slow.lib typ $slice_views/acq_slice_typ.lib \
                     fast $slice_views/acq_slice_fast.lib]
}

# The APB budgets add the registers' mean clock arrival as a number, so the
# level's parasitics are read first: without them the arrival is the
# placement estimate (0.65 ns at the slow corner against 1.25 ns extracted).
read_kit {slow}
read_db $flow_result/final.odb
read_spef $flow_result/$design_name.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
write_sdc $flow_result/$design_name.$::env(FLOW_MODE).sdc
