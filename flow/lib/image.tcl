# ------------------------------------------------------------------------------
# image.tcl : picture of a layout from its DEF
# ------------------------------------------------------------------------------
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $::env(FLOW_MACROS) {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach lef [expr {[info exists ::env(FLOW_EXTRA_LEFS)] ? $::env(FLOW_EXTRA_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
save_image -width 800 $::env(FLOW_IMAGE)

# Each level's picture is also written to doc/images/, where the README and
# the specification show it; make names the file.
if {[info exists ::env(FLOW_DOC_IMAGE)] && $::env(FLOW_DOC_IMAGE) ne ""} {
  file mkdir [file dirname $::env(FLOW_DOC_IMAGE)]
  file copy -force $::env(FLOW_IMAGE) $::env(FLOW_DOC_IMAGE)
}
