# ------------------------------------------------------------------------------
# common.tcl : shared set-up of every flow stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Paths and settings
# ------------------------------------------------------------------------------
set flow_block  $::env(FLOW_BLOCK)
set flow_build  $::env(FLOW_BUILD)
set flow_result $::env(FLOW_RESULT)
set flow_sdc    $::env(FLOW_SDC)
set flow_lib    [file dirname [file normalize [info script]]]
set flow_dir    [file dirname $flow_lib]/$flow_block

set kit_dir     $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir    $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir    $kit_dir/libs.ref/sg13g2_sram
set tech_lef    $cell_dir/lef/sg13g2_tech.lef
set cell_lef    $cell_dir/lef/sg13g2_stdcell.lef
set rcx_rules   $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

source $flow_dir/setup.tcl

file mkdir $flow_build/reports $flow_result

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Sources a tool hook of this name when the make include names a hook folder.
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc corner_libs {corner} {
  global cell_dir sram_dir lib_corners macro_masters extra_libs
  set files [list $cell_dir/lib/sg13g2_stdcell_[dict get $lib_corners $corner cells].lib]
  foreach master $macro_masters {
    lappend files $sram_dir/lib/${master}_[dict get $lib_corners $corner macros].lib
  }
  if {[info exists extra_libs] && [dict exists $extra_libs $corner]} {
    lappend files {*}[dict get $extra_libs $corner]
  }
  return $files
}

proc read_kit {{corners {slow fast}}} {
  global tech_lef cell_lef sram_dir macro_masters extra_lefs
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
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The test pins stay free in the flow, so that the scan enable gets a buffer
# tree and the shift paths get hold repair. Lines that name nothing are
# counted for the placement checks.
proc read_constraints {{implementation 1}} {
  global flow_sdc
  set ::free_test_pins 1
  with_output_to_variable messages { read_sdc $flow_sdc }
  puts -nonewline $messages
  set ::sdc_unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
      lappend ::sdc_unmatched $line
    }
  }
  if {$implementation} {
    # Test mode is held low in every mode that runs at the core clock.
    set_case_analysis 0 [get_ports $::test_mode_port]

    # The scan enable switches only on the 40 ns shift clocks, where the scan
    # shift constraints time it with a 10 ns budget. Its setup to the
    # functional clock is left out here, and its hold and the shift paths stay
    # timed.
    set_false_path -setup -from [get_ports $::scan_enable_port]
  }
  set_layer_and_wire_rc
  flow_hook read_constraints
}

proc set_layer_and_wire_rc {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# From the clock tree on, the SDC propagates the clocks and counts the port
# delays from the mean clock arrival.
proc load_stage {stage} {
  global flow_build
  read_kit
  read_db $flow_build/$stage.odb
  if {[scan $stage %d] >= 5} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_dont_use $::dont_use_cells
}

proc save_stage {stage {def 0}} {
  global flow_build
  write_db $flow_build/$stage.odb
  if {$def} {
    write_def $flow_build/$stage.def
  }
}

proc report_stage {stage} {
  global flow_build
  set report $flow_build/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_design_area >> $report
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set figures [format "stage %s wns %.3f tns %.3f hold %.3f" $stage $wns $tns $hold]
  puts $figures
  set out [open $flow_build/reports/$stage.figures w]
  puts $out $figures
  close $out
}

# Router markers in a DRC report, one "violation type" line each.
proc count_drc {report_file} {
  if {![file exists $report_file]} {
    flow_fail "no DRC report $report_file"
  }
  set count 0
  set file [open $report_file]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Database, DEF, netlist, abstract and parasitics of a routed stage go to the
# block's result folder, followed by the stage's timing and clock reports.
# Database and DEF go out before extraction, which drops the router's patches.
proc write_results {stage} {
  global flow_build flow_result design_name rcx_rules clock_port
  file copy -force $flow_build/$stage.odb $flow_result/final.odb
  file copy -force $flow_build/$stage.def $flow_result/final.def
  write_verilog $flow_result/final.v
  write_abstract_lef -bloat_occupied_layers $flow_result/$design_name.lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $flow_result/$design_name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_result/$design_name.spef
  }
  report_stage $stage
  report_clock_skew > $flow_build/reports/${stage}_skew.rpt
  report_clock_spread $clock_port $flow_build/reports/${stage}_clock.rpt
  check_macro_clocks $flow_build/reports/${stage}_macro_clocks.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $flow_build/reports/${stage}_electrical.rpt
}

# Decap cells in the free rows, nearest the worst drop of a quick drop run
# first, up to the level's target. It runs ahead of the filler cells, since
# filler and decap cells share a class and removing fillers removes both.
proc insert_decaps {} {
  global decap_target decap_cells
  set_pdnsim_net_voltage -net VDD -voltage 1.2
  analyze_power_grid -net VDD -source_type STRAPS
  insert_decap -target_cap $decap_target -cells $decap_cells
  set count 0
  set capacitance 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_cells $master]} {
      incr count
      set capacitance [expr {$capacitance + [dict get $decap_cells $master]}]
    }
  }
  puts [format "decap: %d cells, %.1f pF" $count $capacitance]
}

# Memory macros, found by the names of their masters in the settings.
proc memory_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters} {
      lappend found $inst
    }
  }
  return $found
}

# Every hard block, memory macros and hardened partitions alike.
proc hard_blocks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Latest rising clock arrival at a pin, in ns.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
