# ------------------------------------------------------------------------------
# stage.tcl : metal-only ECO round on a released routed level
# ------------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/lib/common.tcl
source $flow_lib/macros.tcl
source $flow_lib/checks.tcl

# The top reads the slice views that its ECO names.
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
  set slice_views $::env(FLOW_SLICE_VIEWS)
  set extra_lefs  [list $slice_views/acq_slice.lef]
  set extra_libs  [list slow $slice_views/acq_slice_slow.lib typ $slice_views/acq_slice_typ.lib \
                     fast $slice_views/acq_slice_fast.lib]
}

# Masks that the round may change, and the routing layers of the rerouted
# nets. Metal5 and the layers above carry the power grid and stay as
# released.
set eco_layers       {Metal1 Via1 Metal2 Via2 Metal3}
set eco_route_layers Metal2-Metal3

# ------------------------------------------------------------------------------
# Edit procedures
# ------------------------------------------------------------------------------

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "ECO: no cell $name in the released database"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_fail "ECO: no net $name in the released database"
  }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "ECO: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    flow_fail "ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# A spare cell is taken only while every input is on its group's tie-low
# nets and its output is open.
proc eco_spare {name} {
  set inst [eco_inst $name]
  if {![string match spare_* $name]} {
    flow_fail "ECO: $name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
        flow_fail "ECO: spare $name is in use already ([[$iterm getMTerm] getName])"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      flow_fail "ECO: spare $name drives [$net getName] already"
    }
  }
  $inst setDoNotTouch 0
  lappend ::eco_spares_used $name
  return $inst
}

# Moves one pin to a net. The spare stage marks its tie nets and the revision
# ties dont-touch, which refuses any change of their pins, so the mark is
# lifted for the move alone.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set marks {}
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend marks $item
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_touched $old
  }
  $iterm connect $net
  lappend ::eco_touched $net
  foreach item $marks {
    $item setDoNotTouch 1
  }
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  puts "eco: [$inst getName]/$pin from $from to [$net getName]"
}

# Metal revision bit from its pair's tie-low cell to its tie-high cell
proc eco_revision_bit {bit} {
  set prefix "u_reg_file.g_metal\[$bit\].u_metal_bit"
  set low [eco_inst $prefix.u_tie_low]
  set high [eco_inst $prefix.u_tie_high]
  set low_net [[$low findITerm L_LO] getNet]
  set high_net [[$high findITerm L_HI] getNet]
  if {$low_net eq "NULL" || [llength [$low_net getITerms]] < 2 || [llength [$low_net getBTerms]] > 0} {
    flow_fail "revision bit $bit is not read from its tie-low cell alone"
  }
  if {$high_net eq "NULL" || [llength [$high_net getITerms]] != 1 || [llength [$high_net getBTerms]] > 0} {
    flow_fail "tie-high cell of revision bit $bit is not free"
  }
  foreach iterm [$low_net getITerms] {
    if {[$iterm getInst] ne $low} {
      eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $high_net
    }
  }
}

# ------------------------------------------------------------------------------
# Report procedures
# ------------------------------------------------------------------------------

# Master, place, orientation and status of every cell, by name
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Segments and vias of a net's routed wire, each as layer or via and box
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set name [$via getName]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $shapes]
}

proc signal_wiring {} {
  set wiring {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set wiring [$net getName] [net_shapes $net]
    }
  }
  return $wiring
}

proc shapes_missing {shapes others} {
  set index {}
  foreach shape $others {
    dict set index $shape 1
  }
  set missing {}
  foreach shape $shapes {
    if {![dict exists $index $shape]} {
      lappend missing $shape
    }
  }
  return $missing
}

# Layers of a via's shapes: lower metal, cut and upper metal
proc via_layers {name} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    return {}
  }
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

# ------------------------------------------------------------------------------
# Released database
# ------------------------------------------------------------------------------
read_kit
read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set places_before [cell_places]
set wiring_before [signal_wiring]
file mkdir $flow_result
file copy -force $::env(FLOW_START_CHAINS) $flow_result/scan_chains.txt

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Global routing gets no capacity on Metal5, so that the new guides stay
# below the power grid's layers. The signal range itself is kept, because
# lowering it on a routed database reroutes every net that has wire there.
set_global_routing_layer_adjustment Metal5 1.0
global_route -start_incremental

set ::eco_spares_used {}
set ::eco_touched {}
source [file dirname [file normalize [info script]]]/$flow_block.tcl

# The rerouted nets keep to the layers below the grid's, where the router
# takes a layer range by net.
set ::eco_route_nets [lsort -unique [lmap net $::eco_touched {$net getName}]]
set ::eco_net_layers $eco_route_layers
flow_hook eco_net_layers

set cleared 0
foreach net [lsort -unique $::eco_touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [llength [lsort -unique $::eco_touched]] nets touched, $cleared routed nets cleared"
global_route -end_incremental
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter 64 -output_drc $flow_build/reports/10_metal_drc.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set places_after [cell_places]
set cell_faults 0
if {[dict size $places_after] != [dict size $places_before]} {
  puts "eco: [dict size $places_before] cells before, [dict size $places_after] after"
  incr cell_faults
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    puts "eco: cell $name added, moved or resized"
    incr cell_faults
  }
}
if {$cell_faults > 0} {
  flow_fail "the edit changed cells"
}
puts "eco: [dict size $places_after] cells, none added, removed, moved or resized"

set violations [count_drc $flow_build/reports/10_metal_drc.rpt]
puts "eco: $violations router violations"
if {$violations > 0} {
  flow_fail "router violations, see reports/10_metal_drc.rpt"
}

set antennas [check_antennas -report_file $flow_build/reports/10_metal_antennas.rpt]
if {![string is integer -strict $antennas] || $antennas > 0} {
  flow_fail "antenna check gave '$antennas'"
}

# Every net whose wire changed, then the shapes that the layout lost or
# gained whatever their net. The router can move neighbours' wires too, so
# every signal net is compared.
set wiring_after [signal_wiring]
set report [open $flow_build/reports/10_metal_wires.rpt w]
set shapes_before {}
set shapes_after {}
set rerouted 0
foreach name [lsort [dict keys $wiring_after]] {
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
  set after [dict get $wiring_after $name]
  if {$before eq $after} {
    continue
  }
  incr rerouted
  lappend shapes_before {*}$before
  lappend shapes_after {*}$after
  puts $report "net $name, [llength $before] shapes before and [llength $after] after"
  foreach shape $before {
    puts $report "  before $shape"
  }
  foreach shape $after {
    puts $report "  after  $shape"
  }
}

set changed_shapes {}
foreach shape [shapes_missing $shapes_before $shapes_after] {
  lappend changed_shapes [list removed {*}$shape]
}
foreach shape [shapes_missing $shapes_after $shapes_before] {
  lappend changed_shapes [list added {*}$shape]
}
set wire_layers {}
set via_types {}
set mask_layers {}
puts $report "layout change"
foreach change $changed_shapes {
  puts $report "  $change"
  set name [lindex $change 1]
  set layers [via_layers $name]
  if {[llength $layers] > 0} {
    dict set via_types $name 1
  } else {
    dict set wire_layers $name 1
    set layers [list $name]
  }
  foreach layer $layers {
    dict set mask_layers $layer 1
  }
}
close $report
if {[llength $changed_shapes] == 0} {
  flow_fail "the edit changed no wire"
}
puts "eco: $rerouted nets rerouted, [llength $changed_shapes] shapes removed or added"
puts "eco: wires changed on [join [lsort [dict keys $wire_layers]] {, }]"
puts "eco: vias changed [join [lsort [dict keys $via_types]] {, }]"
puts "eco: layers under the changed shapes, via enclosures included: [join [lsort [dict keys $mask_layers]] {, }]"
foreach layer [dict keys $mask_layers] {
  if {$layer ni $eco_layers} {
    flow_fail "the edit changed $layer, outside [join $eco_layers {, }]"
  }
}

# Spare cells used and left in each group that the edit touched
set groups {}
foreach name $::eco_spares_used {
  regexp {^(spare_.*_[0-9]+)_cell[0-9]+$} $name -> group
  dict lappend groups $group $name
}
dict for {group used} $groups {
  set left {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${group}_cell* $name] && $name ni $used} {
      lappend left "$name ([[$inst getMaster] getName])"
    }
  }
  set taken [lmap name $used {format "%s (%s)" $name [[[$block findInst $name] getMaster] getName]}]
  puts "eco: group $group, used [join $taken {, }]"
  puts "eco: group $group, left [join [lsort -dictionary $left] {, }]"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
save_stage 10_metal 1
write_results 10_metal
