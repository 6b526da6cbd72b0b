# ------------------------------------------------------------------------------
# synth.tcl : gatesyn script for one block of the flow
# ------------------------------------------------------------------------------
set top      $::env(FLOW_BLOCK)
set out_dir  $::env(FLOW_BUILD)
set rtl      $::env(FLOW_RTL)
set sdc      $::env(FLOW_SDC)
set cells    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The cell library goes first because it sets the time unit.
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::env(FLOW_MACROS) {
  read_liberty $srams/lib/${master}_slow_1p08V_125C.lib
}
foreach lib [split [string trim [expr {[info exists ::env(FLOW_EXTRA_LIBS)] ? $::env(FLOW_EXTRA_LIBS) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}
read_lef -tech $cells/lef/sg13g2_tech.lef

# Scan flops come in after the floorplan, the rest are barred from logic.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* sg13g2_decap* sg13g2_fill*}

# ------------------------------------------------------------------------------
# Registers as written
# ------------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# A hardened partition is read as a black box, with its timing view above.
if {[info exists ::env(FLOW_BLACKBOX)]} {
  foreach module $::env(FLOW_BLACKBOX) {
    read_rtl -blackbox $module
  }
}
# Defines from the caller, as NAME=VALUE words (the sizing runs set the width)
set defines {}
if {[info exists ::env(FLOW_DEFINES)]} {
  foreach define $::env(FLOW_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check of the placed netlist.
synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/1_synth.v
report_results > $out_dir/reports/1_synth.rpt
report_checks -path_count 5 >> $out_dir/reports/1_synth.rpt
report_cell_usage >> $out_dir/reports/1_synth.rpt
