# ------------------------------------------------------------------------------
# spef.tcl : parasitics of a changed level at one RC corner
# ------------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/lib/common.tcl

# The top reads the slice abstract that its ECO names.
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
  set extra_lefs [list $::env(FLOW_SLICE_VIEWS)/acq_slice.lef]
}

# Layout from the kit's LEFs and the routed DEF, as sign-off reads it. The
# flow's database has a newer schema than the extraction tool reads.
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {[info exists extra_lefs]} {
  foreach lef $extra_lefs {
    read_lef $lef
  }
}
read_def $flow_result/final.def

# The kit's rules hold one nominal model. Maximum and minimum RC are its
# capacitance scaled by 1.12 and 0.88, which is how sign-off derives them.
# Each corner is extracted in a session of its own, because adjust_rc scales
# by the ratio to its previous factor, also after a new extraction.
set corner $::env(FLOW_CORNER)
set scale  [dict get {typ 1.0 slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
if {$scale != 1.0} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(FLOW_SPEF_DIR)/$design_name.$corner.spef
