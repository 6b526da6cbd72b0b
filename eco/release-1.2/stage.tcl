# ------------------------------------------------------------------------------
# stage.tcl : functional ECO round on a frozen routed database
# ------------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/lib/common.tcl
source $flow_lib/macros.tcl
source $flow_lib/checks.tcl

# The top reads the changed slice's abstract and timing views.
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
  set slice_views $::env(FLOW_SLICE_VIEWS)
  set extra_lefs  [list $slice_views/acq_slice.lef]
  set extra_libs  [list slow $slice_views/acq_slice_slow.lib typ $slice_views/acq_slice_typ.lib \
                     fast $slice_views/acq_slice_fast.lib]
}

# ------------------------------------------------------------------------------
# Edit helpers
# ------------------------------------------------------------------------------

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_fail "ECO: no net $name in the frozen database"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "ECO: no cell $name in the frozen database"
  }
  return $inst
}

# A new cell at a place in um, with its pins joined as the pairs say.
proc eco_cell {master_name name x y pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "ECO: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    flow_fail "ECO: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "ECO: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  incr ::eco_added
  return $inst
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    flow_fail "ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Moves one pin of a standing cell to another net.
proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "ECO: [$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]]]
}

# Master, place and pin nets of every cell, by name.
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $cells
}

# Nets on a new, removed, moved or resized cell, or whose pins changed
proc eco_touched_nets {before after} {
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
      foreach {pin net} [lindex $state 2] {
        dict set touched $net 1
      }
      continue
    }
    set old [lindex [dict get $before $name] 2]
    set new [lindex $state 2]
    foreach {pin net} $new {
      if {![dict exists $old $pin] || [dict get $old $pin] ne $net} {
        dict set touched $net 1
        if {[dict exists $old $pin]} {
          dict set touched [dict get $old $pin] 1
        }
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 2] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

# ------------------------------------------------------------------------------
# Frozen database
# ------------------------------------------------------------------------------
read_kit
read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_dont_use $::dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set standing [eco_snapshot]

# The level's chains as they stand; a level whose edits join a chain writes
# its own.
file mkdir $flow_result
file copy -force $::env(FLOW_START_CHAINS) $flow_result/scan_chains.txt
set ::eco_added 0

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
source [file dirname [file normalize [info script]]]/$flow_block.tcl
global_connect
puts "eco: $::eco_added cells added by the edits"

# No timing repair here: it would resize and move standing cells on paths
# that the change does not touch. The new paths are timed at the end.

# ------------------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------------------
# Every standing cell is locked, whatever its status, so that only the new
# cells move; each gets its status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ni {FIXED LOCKED} && [dict exists $standing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
set touched [eco_touched_nets $standing [eco_snapshot]]
set cleared 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [llength $touched] nets touched, $cleared routed nets cleared"
global_route -end_incremental
repair_antennas -ratio_margin $antenna_margin

filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter 64 -output_drc $flow_build/reports/10_functional_drc.rpt
set violations [count_drc $flow_build/reports/10_functional_drc.rpt]
puts "eco: $violations router violations"
if {$violations > 0} {
  flow_fail "router violations after the ECO, see reports/10_functional_drc.rpt"
}

# The top's own grid checks
if {[file exists $flow_dir/checks.tcl]} {
  source $flow_dir/checks.tcl
  if {[check_edge_bars $flow_build/reports/10_functional_bars.rpt] > 0} {
    flow_fail "supply bars incomplete, see reports/10_functional_bars.rpt"
  }
}
if {[check_port_buffers $flow_build/reports/10_functional_ports.rpt] > 0} {
  flow_fail "ports without exactly one buffer"
}

save_stage 10_functional 1
write_results 10_functional
