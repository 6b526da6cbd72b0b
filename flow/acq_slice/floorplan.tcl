# ------------------------------------------------------------------------------
# floorplan.tcl : die, macro rows, pins and scan cells of the slice
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Size from the netlist
# ------------------------------------------------------------------------------
# Flops count at the area of their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width  [expr {[to_um [$master getWidth]] + 2 * $macro_halo_other}]
    set height [expr {[to_um [$master getHeight]] + $macro_halo_pin_edge + $macro_halo_other}]
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set core_area   [expr {$cell_area / $core_utilization + $macro_area}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros and halos %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]
if {[info exists core_rows]} {
  set core_height [expr {$core_rows * $row_height}]
  puts [format "floorplan: core kept at %d rows, %.2f um, starting utilization %.3f" \
    $core_rows $core_height [expr {$cell_area / ($core_width * $core_height - $macro_area)}]]
}

# The die is one row taller than the core at the south and the north edge.
# Rails on the die's edge would put half their width, and the via stacks and
# straps that reach them, outside the outline, where the abstract must hold
# no shape.
set core_y0    $row_height
set die_height [expr {$core_height + 2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $core_y0 $core_width [expr {$core_y0 + $core_height}]] -site $site_name
source $flow_lib/tracks.tcl

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------
set macros {}
foreach {wrapper row} $macro_row {
  dict set macros $wrapper [macro_of $wrapper]
}

proc macro_height {wrapper} {
  return [to_um [[[dict get $::macros $wrapper] getMaster] getHeight]]
}

proc row_height_of {row} {
  set height 0.0
  foreach {wrapper macro_row_name} $::macro_row {
    if {$macro_row_name eq $row} {
      set height [expr {max($height, [macro_height $wrapper])}]
    }
  }
  return $height
}

# Band B lies between the south row and the middle row, band A between the
# middle row and the north row. Every row faces its band with the pin halo.
set north_height  [row_height_of north]
set middle_height [row_height_of middle]
set south_height  [row_height_of south]
set free_height [expr {$core_height - $north_height - $middle_height - $south_height \
  - 3 * $macro_halo_pin_edge - $macro_halo_other}]
if {$free_height < 20 * $row_height} {
  flow_fail "core height $core_height leaves [format %.1f $free_height] um for the logic bands"
}
set band_a [expr {$free_height * $band_a_share}]
set band_b [expr {$free_height - $band_a}]
set middle_y [expr {$core_y0 + $south_height + $macro_halo_pin_edge + $band_b + $macro_halo_pin_edge}]
set middle_y [expr {round($middle_y / $row_height) * $row_height}]
puts [format "floorplan: band A %.1f um, band B %.1f um, middle row at y %.2f um" $band_a $band_b $middle_y]

foreach {wrapper row} $macro_row {
  set inst   [dict get $macros $wrapper]
  set master [$inst getMaster]
  set width  [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  switch $row {
    north  { set y [expr {$core_y0 + $core_height - $height}] }
    middle { set y $middle_y }
    south  { set y $core_y0 }
  }
  switch [dict get $macro_align $wrapper] {
    west { set x 0.0 }
    east { set x [expr {$core_width - $width}] }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $macro_orient $wrapper]
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Halos and rows
# ------------------------------------------------------------------------------
dict for {wrapper inst} $macros {
  macro_halo $inst $macro_halo_pin_edge $macro_halo_other
}
# Rows stop at the wider pin halo on every side, so no rail is left without a
# via up between a macro edge and its first strap.
cut_rows -halo_width_x $macro_halo_other -halo_width_y $macro_halo_pin_edge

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
dict for {wrapper inst} $macros {
  place_macro_readers $inst {*_DOUT*} $macro_halo_pin_edge
}
