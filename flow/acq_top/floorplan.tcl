# ------------------------------------------------------------------------------
# floorplan.tcl : die, slice columns, spine, pins and scan cells of the top
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Size from the netlist
# ------------------------------------------------------------------------------
set slices {}
foreach {name column} $slice_column {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    flow_fail "slice $name is not a hardened block in the netlist"
  }
  dict set slices $name $inst
}
set slice_master [[dict get $slices u_slice0] getMaster]
set slice_width  [to_um [$slice_master getWidth]]
set slice_height [to_um [$slice_master getHeight]]

# The spine holds the top's cells at its utilization and the assistance table
# with its halo. Flops count at the area of their scan twins.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $slices [$inst getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set width  [expr {[to_um [$master getWidth]] + $macro_halo_pin_edge + $macro_halo_other}]
    set height [expr {[to_um [$master getHeight]] + 2 * $macro_halo_other}]
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set die_height  [expr {ceil((2 * $slice_height + $south_channel + $middle_channel + $north_margin) \
  / $row_height) * $row_height}]

# Rows of the spine, between the slices' pin-edge halos and along the whole
# core height, with the south channel's repeater row across the die, together
# hold the top's cells at the starting utilization.
set free_need     [expr {$cell_area / $core_utilization}]
set spine_rows    [expr {$die_height - 2 * $row_height}]
set repeater_area [expr {2 * $slice_width * $row_height}]
set spine [expr {($free_need + $macro_area - $repeater_area) / $spine_rows + 2 * $macro_halo_pin_edge}]
set die_width   [expr {ceil((2 * $slice_width + $spine + 2 * $slice_edge_margin) / $site_width) * $site_width}]
if {[info exists die_width_kept]} {
  puts [format "floorplan: die width %.2f um from the cells, kept at %.2f um" $die_width $die_width_kept]
  set die_width $die_width_kept
}
set spine       [expr {$die_width - 2 * $slice_width - 2 * $slice_edge_margin}]
puts [format "floorplan: top cells %.0f um2, free rows needed %.0f um2, spine %.1f um, die %.2f x %.2f um, aspect %.2f" \
  $cell_area $free_need $spine $die_width $die_height [expr {$die_width / $die_height}]]

# The core stops one row short of the south and north edges. Rails on the
# die's edge would put their via stacks, and the straps that enclose them,
# half outside the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site_name
source $flow_lib/tracks.tcl

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
dict for {name inst} $slices {
  switch [dict get $slice_column $name] {
    west { set x $slice_edge_margin }
    east { set x [expr {$die_width - $slice_width - $slice_edge_margin}] }
  }
  switch [dict get $slice_row $name] {
    south { set y $south_channel }
    north { set y [expr {$south_channel + $slice_height + $middle_channel}] }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $slice_orient $name]
  $inst setPlacementStatus FIRM
  macro_halo $inst $macro_halo_pin_edge $macro_halo_other
}

# ------------------------------------------------------------------------------
# Assistance table
# ------------------------------------------------------------------------------
set assist [macro_of u_assist]
set assist_master [$assist getMaster]
set assist_x [expr {$slice_edge_margin + $slice_width + $assist_offset}]
set assist_y [expr {ceil(($south_channel + $macro_halo_other) / $row_height) * $row_height}]
place_macro -macro_name [$assist getName] -location [list $assist_x $assist_y] \
  -orientation [dict get $macro_orient u_assist]
$assist setPlacementStatus FIRM
macro_halo $assist $macro_halo_pin_edge $macro_halo_other

cut_rows -halo_width_x $macro_halo_other -halo_width_y $macro_halo_pin_edge

# The margins beside the slices carry the supply bars and take no cells, so
# their pieces of row go. Without rails there, the grid generator also leaves
# them free of straps of its own.
set margin [um $slice_edge_margin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $margin || [$box xMin] >= [[$block getDieArea] xMax] - $margin} {
    odb::dbRow_destroy $row
  }
}

# The south channel keeps the rows under the spine and one row across the die
# for the repeaters of the clocks, resets and samples. Logic placed along the
# rest of it would crowd the channel's few horizontal tracks.
set spine_x1 [[[dict get $slices u_slice0] getBBox] xMax]
set spine_x2 [[[dict get $slices u_slice2] getBBox] xMin]
set channel_top [um [expr {$south_channel - $macro_halo_other}]]
set repeater_y  [um [expr {$row_height * (1 + $repeater_row)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $channel_top || [$box yMin] == $repeater_y} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set step   [$row getSpacing]
  set x1     [expr {[$box xMin] + int(ceil(max(0, $spine_x1 - [$box xMin]) / double($step))) * $step}]
  set x2     [expr {min([$box xMax], $spine_x2)}]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  if {$x2 - $x1 >= $step} {
    odb::dbRow_create $block $name $site $x1 $y $orient HORIZONTAL [expr {($x2 - $x1) / $step}] $step
  }
}

# ------------------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------------------
scan_swap $scan_flop_map $scan_enable_port

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $flow_dir/pins.tcl

# ------------------------------------------------------------------------------
# Read-data registers
# ------------------------------------------------------------------------------
place_macro_readers $assist {*_DOUT*} $macro_halo_pin_edge
