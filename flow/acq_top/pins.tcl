# ------------------------------------------------------------------------------
# pins.tcl : pin groups of the top at the southwest corner and over the spine
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [to_um [$die xMax]]
set die_h [to_um [$die yMax]]
set spine_west [to_um [[[$block findInst u_slice0] getBBox] xMax]]
set spine_east [to_um [[[$block findInst u_slice2] getBBox] xMin]]

proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Samples and clocks enter at the southwest corner, beside the south channel.
set_io_pin_constraint -pin_names [pins_matching $pins_southwest] -region "bottom:0-120"
pin_keepout bottom 0 120 $pin_keepout_depth

# APB and results lie on the north edge's west half over the spine's west
# half, and test pins over its east half. No channel runs along the north
# edge, so every pin there must lie over the spine, clear of the slices' halos.
# The two groups keep 5 um clear of the die's middle on either side.
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set north_west [pins_matching $pins_north_west]
set west_low   [expr {$spine_west + $macro_halo_pin_edge}]
set west_high  [expr {$spine_middle - 5.0}]
set_io_pin_constraint -pin_names $north_west -region "top:$west_low-$west_high"
pin_keepout top $west_low $west_high $pin_keepout_depth

set north_east [pins_matching $pins_north_east]
set east_low   [expr {$spine_middle + 5.0}]
set east_high  [expr {$spine_east - $macro_halo_pin_edge}]
set_io_pin_constraint -pin_names $north_east -region "top:$east_low-$east_high"
pin_keepout top $east_low $east_high $pin_keepout_depth

# From release 1.3 every signal pin stays where releases 1.1 and 1.2 had it.
if {[file exists $flow_dir/pins_kept.tcl]} {
  source $flow_dir/pins_kept.tcl
} else {
  place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
    -min_distance $pin_min_distance -corner_avoidance 0
}
