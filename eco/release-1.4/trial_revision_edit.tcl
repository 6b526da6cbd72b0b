# ------------------------------------------------------------------------------
# trial_revision_edit.tcl : metal-only edit of the top's revision bits
# ------------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/lib/common.tcl

# Bits of METAL_REVISION that go from 0 to 1
set revision_bits {0}

# The base release's routed database is read with the slice views that it
# was built with, from ECO_BASE, because the build folder may hold newer ones.
set base_dir     $::env(ECO_BASE)
set extra_lefs   [list $base_dir/acq_slice.lef]
set extra_libs   [list slow $base_dir/acq_slice_slow.lib typ $base_dir/acq_slice_typ.lib \
                    fast $base_dir/acq_slice_fast.lib]

# ------------------------------------------------------------------------------
# Procedures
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

# Wire shapes of every signal net, by name
proc signal_wiring {} {
  set wiring {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set wiring [$net getName] [net_shapes $net]
    }
  }
  return $wiring
}

# Moves every load of one bit's tie-low output to the free tie-high output
# of its pair and returns both nets. The spare stage marks both nets
# dont-touch, which refuses any change of their pins, so the mark is lifted
# for the move alone.
proc set_revision_bit {bit} {
  set block [ord::get_db_block]
  set prefix "u_reg_file.g_metal\[$bit\].u_metal_bit"
  set low [$block findInst $prefix.u_tie_low]
  set high [$block findInst $prefix.u_tie_high]
  if {$low eq "NULL" || $high eq "NULL"} {
    flow_fail "no tie pair $prefix"
  }
  set low_net [[$low findITerm L_LO] getNet]
  set high_net [[$high findITerm L_HI] getNet]
  if {$low_net eq "NULL" || [llength [$low_net getITerms]] < 2 || [llength [$low_net getBTerms]] > 0} {
    flow_fail "revision bit $bit is not read from its tie-low cell alone"
  }
  if {$high_net eq "NULL" || [llength [$high_net getITerms]] != 1 || [llength [$high_net getBTerms]] > 0} {
    flow_fail "tie-high cell of revision bit $bit is not free"
  }

  $low_net setDoNotTouch 0
  $high_net setDoNotTouch 0
  foreach iterm [$low_net getITerms] {
    if {[$iterm getInst] eq $low} {
      continue
    }
    $iterm disconnect
    $iterm connect $high_net
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$low_net getName] to [$high_net getName]"
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  return [list $low_net $high_net]
}

# Shapes of the first list that the second lacks
proc shapes_missing {shapes others} {
  set missing {}
  foreach shape $shapes {
    if {$shape ni $others} {
      lappend missing $shape
    }
  }
  return $missing
}

# Layers that a via's shapes lie on, from the lower metal through the cut to
# the upper metal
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
# Base layout
# ------------------------------------------------------------------------------
read_kit
read_db $base_dir/final.odb
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set places_before [cell_places]
set wiring_before [signal_wiring]

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
global_route -start_incremental

set touched {}
foreach bit $revision_bits {
  lappend touched {*}[set_revision_bit $bit]
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter 64 -output_drc $flow_build/reports/revision_edit_drc.rpt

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
puts "eco: [dict size $places_after] cells, none added, moved or resized"

set violations [count_drc $flow_build/reports/revision_edit_drc.rpt]
puts "eco: $violations router violations"
if {$violations > 0} {
  flow_fail "router violations, see reports/revision_edit_drc.rpt"
}

set antennas [check_antennas -report_file $flow_build/reports/revision_edit_antennas.rpt]
if {![string is integer -strict $antennas] || $antennas > 0} {
  flow_fail "antenna check gave '$antennas'"
}

# Every net whose wire changed, then the shapes that the layout lost or
# gained whatever their net. A via that only changed its net, such as the one
# on the moved load pin, is no change of a mask. The router can move
# neighbours' wires too, so every signal net is compared.
set wiring_after [signal_wiring]
set report [open $flow_build/reports/revision_edit_wires.rpt w]
set shapes_before {}
set shapes_after {}
foreach name [lsort [dict keys $wiring_after]] {
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
  set after [dict get $wiring_after $name]
  if {$before eq $after} {
    continue
  }
  lappend shapes_before {*}$before
  lappend shapes_after {*}$after
  puts "eco: net $name rerouted, [llength $before] shapes before and [llength $after] after"
  puts $report "net $name"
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
puts "eco: [llength $changed_shapes] shapes removed or added"
puts "eco: wires changed on [join [lsort [dict keys $wire_layers]] {, }]"
puts "eco: vias changed [join [lsort [dict keys $via_types]] {, }]"
puts "eco: layers under the changed shapes, via enclosures included: [join [lsort [dict keys $mask_layers]] {, }]"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db $flow_result/revision_edit.odb
write_def $flow_result/revision_edit.def
write_verilog $flow_result/revision_edit.v
