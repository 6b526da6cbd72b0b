# ------------------------------------------------------------------------------
# pdn.tcl : power grid of the top and its supply taps
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set die_w [to_um [[$block getDieArea] xMax]]
set die_h [to_um [[$block getDieArea] yMax]]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Spine grid
# ------------------------------------------------------------------------------
# TopMetal2 straps run across the die and TopMetal1 straps along the spine and
# the channels. The TopMetal1 pairs keep between the slices' outer ends, so
# that the margins hold the edge bars alone. Offsets are strap centres,
# counted from the core. One pair stands in the middle of the strip between
# the assistance table's pin-edge halo and the east slices, the spine's
# narrowest part, and the others follow at the pair pitch.
set core        [$block getCoreArea]
set strip_west  [expr {[to_um [[[macro_of u_assist] getBBox] xMax]] + $macro_halo_pin_edge}]
set strip_east  [to_um [[[$block findInst u_slice2] getBBox] xMin]]
set pair_west   [expr {($strip_west + $strip_east - $pdn_tm1_pair) / 2}]
set tm1_first   [expr {$pair_west - floor(($pair_west - $slice_edge_margin) / $pdn_tm1_pitch) * $pdn_tm1_pitch}]
set tm1_last    [expr {$die_w - $slice_edge_margin - $pdn_tm1_width}]
set tm1_pairs   [expr {int(floor(($tm1_last - $tm1_first - $pdn_tm1_pitch / 2) / $pdn_tm1_pitch)) + 1}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch \
  -spacing [expr {$pdn_tm1_pair - $pdn_tm1_width}] -offset $tm1_first -number_of_straps $tm1_pairs
add_pdn_stripe -grid top -layer TopMetal2 -width $pdn_tm2_width -pitch $pdn_tm2_pitch \
  -offset [expr {$pdn_tm2_offset - [to_um [$core yMin]]}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# The die's TopMetal2 straps run on over the slices, and each slice is joined
# from them to its TopMetal1 pins by vias alone.
set slice_names [dict keys $slice_column]
define_pdn_grid -name slices -voltage_domains CORE -macro -instances $slice_names
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Assistance table
# ------------------------------------------------------------------------------
# Turned by R90, its Metal4 supply bars lie across, so TopMetal1 straps cross
# them through via stacks.
set assist [macro_of u_assist]
define_pdn_grid -name assist -voltage_domains CORE -macro -instances [$assist getName] \
  -halo [list $macro_halo_other $macro_halo_other $macro_halo_other $macro_halo_other]
add_pdn_stripe -grid assist -layer TopMetal1 -width $pdn_tm1_width -pitch 25.0 -offset 5.0
add_pdn_connect -grid assist -layers {Metal4 TopMetal1}
add_pdn_connect -grid assist -layers {TopMetal1 TopMetal2}

pdngen

# ------------------------------------------------------------------------------
# Edge bars
# ------------------------------------------------------------------------------
# Each margin carries a TopMetal1 bar per net, drawn here at its own place and
# joined to every TopMetal2 strap of its net by a via array. The grid
# generator trims or drops a 10 um strap this close to a slice, so the bars
# are not left to it. They cannot be on TopMetal2, where the other net's
# straps cross.
proc full_width_straps {net_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  return [straps_across $net_name [$die xMin] [$die xMax]]
}

# TopMetal2 straps of a net that span the given x range, by centre. Beside the
# full-width straps, the grid generator leaves a short strap in the south
# row that reaches one edge, and a bar must join that one too.
proc straps_across {net_name x1 x2} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
        dict set straps [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

# Cut array of the kit's generate rule that fills a crossing of the given size
# in database units, centred, with the same enclosure on both metals.
proc crossing_via {rule_name width height} {
  set block [ord::get_db_block]
  set name ${rule_name}_${width}_${height}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set rule [[ord::get_db_tech] findViaGenerateRule $rule_name]
  set metals {}
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    set layer [$layer_rule getLayer]
    if {[$layer getType] eq "CUT"} {
      set cut_layer $layer
      set cut [[$layer_rule getRect] dx]
      set pitch [lindex [$layer_rule getSpacing] 0]
    } else {
      lappend metals $layer
      set enclosure [lindex [$layer_rule getEnclosure] 0]
    }
  }
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set cols  [expr {($width - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows  [expr {($height - 2 * $enclosure - $cut) / $pitch + 1}]
  set x_enc [expr {($width - $cols * $cut - ($cols - 1) * ($pitch - $cut)) / 2 / $grid * $grid}]
  set y_enc [expr {($height - $rows * $cut - ($rows - 1) * ($pitch - $cut)) / 2 / $grid * $grid}]

  set params [odb::dbViaParams]
  $params setBottomLayer [lindex $metals 0]
  $params setCutLayer $cut_layer
  $params setTopLayer [lindex $metals 1]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  $params setXBottomEnclosure $x_enc
  $params setYBottomEnclosure $y_enc
  $params setXTopEnclosure $x_enc
  $params setYTopEnclosure $y_enc
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

set bar_layer [[ord::get_db_tech] findLayer TopMetal1]
dict for {net_name inset} $pdn_bar_inset {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach centre [list $inset [expr {$die_w - $inset}]] {
    set x1 [um [expr {$centre - $pdn_bar_width / 2}]]
    set x2 [um [expr {$centre + $pdn_bar_width / 2}]]
    set straps [straps_across $net_name $x1 $x2]
    odb::dbSBox_create $swire $bar_layer $x1 [$core yMin] $x2 [$core yMax] STRIPE
    dict for {strap_centre span} $straps {
      lassign $span y1 y2
      set via [crossing_via viaTop2Array [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] $strap_centre STRIPE
    }
  }
  puts "pdn: $net_name bars at [format %.1f $inset] um from each edge, [dict size $straps] straps joined"
}

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------
# Three taps of each net on each of the east and west edges, each on the
# full-width TopMetal2 strap of its net whose centre lies at the height given
# in the settings. The grid generator's own pins at every strap end are taken
# off first: the taps are the only supply pins.
set die_box   [$block getDieArea]
set tap_depth [um $pdn_tap_length]
set top_metal [[ord::get_db_tech] findLayer TopMetal2]

source $flow_dir/checks.tcl
read_supply_taps

foreach {net_name heights} [list VDD $::pdn_taps_vdd VSS $::pdn_taps_vss] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial

  set straps [full_width_straps $net_name]
  foreach height $heights {
    set centre [um $height]
    if {![dict exists $straps $centre]} {
      flow_fail "no full-width TopMetal2 strap of $net_name at y $height um"
    }
    lassign [dict get $straps $centre] y1 y2
    foreach {x1 x2} [list [$die_box xMin] [expr {[$die_box xMin] + $tap_depth}] \
                          [expr {[$die_box xMax] - $tap_depth}] [$die_box xMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
    }
  }
  puts "pdn: [expr {2 * [llength $heights]}] taps on $net_name at y $heights um, east and west"
}

# ------------------------------------------------------------------------------
# Bar check
# ------------------------------------------------------------------------------
if {[check_edge_bars $flow_build/reports/3_pdn_bars.rpt] > 0} {
  flow_fail "supply bars incomplete, see reports/3_pdn_bars.rpt"
}
