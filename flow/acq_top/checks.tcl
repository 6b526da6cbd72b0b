# ------------------------------------------------------------------------------
# checks.tcl : supply taps and bar check of the top's grid
# ------------------------------------------------------------------------------

# Heights of the west taps of each net, from the limits file's lines of the
# form ["TopMetal2", x, y] under sources.VDD and sources.VSS. Every tap must
# lie at the die's east or west edge.
proc read_supply_taps {} {
  set die_w [to_um [[[ord::get_db_block] getDieArea] xMax]]
  set ::pdn_taps_vdd {}
  set ::pdn_taps_vss {}
  set net_name {}
  set handle [open $::pdn_taps_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*sources\.(VDD|VSS)\s*=} $line -> net_name]} {
      continue
    }
    # Any other key or table header ends the list.
    if {[regexp {^\s*(\[\s*[A-Za-z]|[A-Za-z_][\w.\"]*\s*=)} $line]} {
      set net_name {}
      continue
    }
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line] {
      if {$net_name eq "" || $layer ne "TopMetal2"} {
        flow_fail "$::pdn_taps_file: tap $x $y on $layer outside a TopMetal2 sources list"
      }
      if {($x <= 0 || $x >= $::pdn_tap_length) && ($x <= $die_w - $::pdn_tap_length || $x >= $die_w)} {
        flow_fail "$::pdn_taps_file: $net_name tap at x $x um lies in no tap at the die's edges (die $die_w um wide)"
      }
      if {$x < $die_w / 2} {
        lappend ::pdn_taps_[string tolower $net_name] $y
      }
    }
  }
  close $handle
  foreach net {vdd vss} {
    if {[llength [set ::pdn_taps_$net]] != 3} {
      flow_fail "$::pdn_taps_file: [llength [set ::pdn_taps_$net]] west taps of [string toupper $net], not 3"
    }
  }
}

# Supply bars of the top: each margin beyond the slices holds exactly one
# TopMetal1 bar of each net, of the set width, joined by a via to every
# TopMetal2 strap of its net and to each of its net's taps on that edge. The
# straps are the grid's long ones, not the short pieces that join straps in
# a channel. No supply shape lies outside the die.
proc check_edge_bars {report_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [um $::slice_edge_margin]
  set width [um $::pdn_bar_width]
  set report [open $report_file w]
  set errors 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bars {west {} east {}}
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![box_inside $rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]} {
          puts $report "$net_name: shape outside the die at [rect_um $rect]"
          incr errors
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
            lappend vias $rect
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal2" && [$box getDX] > [$die dx] / 2} {
          lappend straps $rect
        } elseif {$layer eq "TopMetal1" && [$box getDX] == $width} {
          if {[$box xMax] <= [$die xMin] + $margin} {
            dict lappend bars west $rect
          } elseif {[$box xMin] >= [$die xMax] - $margin} {
            dict lappend bars east $rect
          }
        }
      }
    }
    set taps {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    read_supply_taps
    set tap_count [llength [set ::pdn_taps_[string tolower $net_name]]]
    if {[llength $straps] == 0} {
      puts $report "$net_name: no TopMetal2 straps"
      incr errors
    }

    foreach side {west east} {
      set found [dict get $bars $side]
      if {[llength $found] != 1} {
        puts $report "$net_name $side: [llength $found] bars of [to_um $width] um in the margin"
        incr errors
        continue
      }
      set bar [lindex $found 0]
      set joined 0
      set crossing 0
      foreach strap $straps {
        if {[lindex $strap 0] > [lindex $bar 0] || [lindex $strap 2] < [lindex $bar 2]} {
          continue
        }
        incr crossing
        if {[crossing_joined $bar $strap $vias]} {
          incr joined
        } else {
          puts $report "$net_name $side: strap at [rect_um $strap] not joined to the bar"
          incr errors
        }
      }
      set tapped 0
      foreach tap $taps {
        if {[lindex $tap 2] > [lindex $bar 0] && [lindex $tap 0] < [lindex $bar 2] \
            && [crossing_joined $bar $tap $vias]} {
          incr tapped
        }
      }
      if {$tapped != $tap_count} {
        puts $report "$net_name $side: $tapped of $tap_count taps joined to the bar"
        incr errors
      }
      puts $report "$net_name $side: bar at [rect_um $bar], $joined of $crossing straps across it and $tapped taps joined"
    }
  }
  puts $report "$errors errors"
  close $report
  puts "checks: supply bars, $errors errors"
  return $errors
}

proc box_inside {inner outer} {
  lassign $inner x1 y1 x2 y2
  lassign $outer left bottom right top
  return [expr {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top}]
}

# A via lies in the crossing of two rectangles when its centre does.
proc crossing_joined {first second vias} {
  set x1 [expr {max([lindex $first 0], [lindex $second 0])}]
  set y1 [expr {max([lindex $first 1], [lindex $second 1])}]
  set x2 [expr {min([lindex $first 2], [lindex $second 2])}]
  set y2 [expr {min([lindex $first 3], [lindex $second 3])}]
  foreach via $vias {
    lassign $via via_x1 via_y1 via_x2 via_y2
    set x [expr {($via_x1 + $via_x2) / 2}]
    set y [expr {($via_y1 + $via_y2) / 2}]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc rect_um {rect} {
  lassign $rect x1 y1 x2 y2
  return [format "(%.2f %.2f) (%.2f %.2f) um" [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]]
}
