# ------------------------------------------------------------------------------
# pins.tcl : west-edge pins of the slice beside the code memory's row
# ------------------------------------------------------------------------------
set block [ord::get_db_block]

# The pins span the height of the north macro row, whose west part is band
# A's logic.
set pin_row_box  [[macro_of [lindex [dict keys [dict filter $macro_row value $pin_row]] 0]] getBBox]
set pin_low      [to_um [$pin_row_box yMin]]
set pin_high     [expr {min([to_um [$pin_row_box yMax]], [to_um [[$block getDieArea] yMax]] - $pin_corner_gap)}]
set pin_middle   [expr {($pin_low + $pin_high) / 2}]

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne $clock_port} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region "left:$pin_low-$pin_high"
set_io_pin_constraint -pin_names $clock_port \
  -region "left:[expr {$pin_middle - 2}]-[expr {$pin_middle + 2}]"
# From release 1.3 every signal pin stays where releases 1.1 and 1.2 had it.
if {[file exists $flow_dir/pins_kept.tcl]} {
  source $flow_dir/pins_kept.tcl
} else {
  place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
    -min_distance $pin_min_distance -corner_avoidance 0
}
pin_keepout left $pin_low $pin_high $pin_keepout_depth
