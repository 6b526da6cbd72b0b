# ------------------------------------------------------------------------------
# macros.tcl : macro lookup, halos and read-data register placement
# ------------------------------------------------------------------------------

# The one memory macro of a master. Where a master has several instances,
# the wrapper instance above the macro picks one.
proc find_macro {master_name {wrapper ""}} {
  set found {}
  foreach inst [memory_macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1 && $wrapper ne ""} {
    set shared $found
    set found {}
    foreach inst $shared {
      if {[string first "$wrapper." [$inst getName]] == 0 || [string first "$wrapper/" [$inst getName]] == 0} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one $master_name [expr {$wrapper eq "" ? "" : "under $wrapper "}]found [llength $found]"
  }
  return [lindex $found 0]
}

# The macro that plays a role named in the settings' macro_master.
proc macro_of {role} {
  return [find_macro [dict get $::macro_master $role] $role]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Edge of a placed macro that carries its signal pins, found from the pins.
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    flow_fail "[$inst getName] has no signal pins"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set edge south
  set nearest 1e18
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  return $edge
}

# Hard placement blockage around a macro, wider on its pin edge, clipped to the die.
proc macro_halo {inst pin_halo other_halo} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$inst getBBox]
  set pin_edge [macro_pin_edge $inst]
  set south [expr {$pin_edge eq "south" ? $pin_halo : $other_halo}]
  set north [expr {$pin_edge eq "north" ? $pin_halo : $other_halo}]
  set west  [expr {$pin_edge eq "west" ? $pin_halo : $other_halo}]
  set east  [expr {$pin_edge eq "east" ? $pin_halo : $other_halo}]
  set x1 [expr {max([$die xMin], [$box xMin] - [um $west])}]
  set x2 [expr {min([$die xMax], [$box xMax] + [um $east])}]
  set y1 [expr {max([$die yMin], [$box yMin] - [um $south])}]
  set y2 [expr {min([$die yMax], [$box yMax] + [um $north])}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  return [list $x1 $y1 $x2 $y2]
}

proc is_register {inst} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Registers whose D pin a macro output drives, straight or through up to two
# gates (the enable mux of a load-enable register) that feed only that pin.
proc macro_readers {inst pin_pattern} {
  set readers {}
  foreach iterm [$inst getITerms] {
    if {![string match $pin_pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach sink [$net getITerms] {
      set reader [register_behind $sink $inst]
      if {$reader ne ""} {
        lappend readers [list $reader $pin_x $pin_y]
      }
    }
  }
  return $readers
}

proc register_behind {sink macro} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set cell [$sink getInst]
    if {$cell eq $macro || ![$sink isInputSignal]} {
      return ""
    }
    if {[is_register $cell]} {
      return [expr {[[$sink getMTerm] getName] eq "D" ? $cell : ""}]
    }
    set outputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    if {[llength $outputs] != 1} {
      return ""
    }
    set loads {}
    foreach iterm [[lindex $outputs 0] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set sink [lindex $loads 0]
  }
  return ""
}

proc row_segments {y} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      lappend segments [list $row [$box xMin] [$box xMax] [$box xMin]]
    }
  }
  return $segments
}

# Places the read-data registers of a macro in the rows just beyond its pin
# halo, each as close to its pin as the row allows, and fixes them for global
# placement. They are freed again before detailed placement.
proc place_macro_readers {inst pin_pattern pin_halo} {
  set site [um $::site_width]
  set row_h [um $::row_height]
  set box [$inst getBBox]
  set edge [macro_pin_edge $inst]
  set readers [lsort -integer -index 1 [macro_readers $inst $pin_pattern]]
  if {[llength $readers] == 0} {
    puts "macros: [$inst getName] has no read-data registers"
    return 0
  }
  if {$edge in {east west}} {
    return [place_side_readers $inst $readers $edge $pin_halo]
  }
  if {$edge eq "south"} {
    set first_y [expr {(([$box yMin] - [um $pin_halo]) / $row_h - 1) * $row_h}]
    set step [expr {-$row_h}]
  } else {
    set first_y [expr {(([$box yMax] + [um $pin_halo] + $row_h - 1) / $row_h) * $row_h}]
    set step $row_h
  }
  set segments {}
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach segment [row_segments [expr {$first_y + $depth * $step}]] {
      lappend segments [linsert $segment end $depth]
    }
  }
  set placed 0
  set moved 0
  foreach item $readers {
    lassign $item reader pin_x
    set width [[$reader getMaster] getWidth]
    set target [expr {(($pin_x - $width / 2) / $site) * $site}]
    set best -1
    for {set index 0} {$index < [llength $segments]} {incr index} {
      lassign [lindex $segments $index] row x_min x_max next_free depth
      set x [expr {max($target, $next_free)}]
      set x [expr {$x_min + (($x - $x_min + $site - 1) / $site) * $site}]
      if {$x + $width > $x_max} {
        continue
      }
      set cost [expr {abs($x - $target) + $depth * $row_h}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
        set best_x $x
      }
    }
    if {$best < 0} {
      flow_fail "no room for [$reader getName] beside [$inst getName]"
    }
    set row [lindex $segments $best 0]
    $reader setOrient [$row getOrient]
    $reader setLocation $best_x [[$row getBBox] yMin]
    $reader setPlacementStatus FIRM
    lset segments $best 3 [expr {$best_x + $width}]
    incr placed
    set moved [expr {$moved + abs($best_x - $target)}]
  }
  puts [format "macros: %d read-data registers beside %s, mean offset %.1f um" \
    $placed [$inst getName] [to_um [expr {$moved / $placed}]]]
  return $placed
}

# Readers of a macro whose pins face east or west go into the row nearest
# their pin, packed outwards from the halo.
proc place_side_readers {inst readers edge pin_halo} {
  set site [um $::site_width]
  set row_h [um $::row_height]
  set box [$inst getBBox]
  set next_free {}
  set placed 0
  foreach item [lsort -integer -index 2 $readers] {
    lassign $item reader pin_x pin_y
    set width [[$reader getMaster] getWidth]
    set y [expr {($pin_y / $row_h) * $row_h}]
    set segments [row_segments $y]
    if {[dict exists $next_free $y]} {
      set offset [dict get $next_free $y]
    } else {
      set offset 0
    }
    if {$edge eq "east"} {
      set x [expr {[$box xMax] + [um $pin_halo] + $offset}]
      set x [expr {(($x + $site - 1) / $site) * $site}]
    } else {
      set x [expr {[$box xMin] - [um $pin_halo] - $offset - $width}]
      set x [expr {($x / $site) * $site}]
    }
    set row "NULL"
    foreach segment $segments {
      lassign $segment candidate x_min x_max
      if {$x >= $x_min && $x + $width <= $x_max} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      flow_fail "no row for [$reader getName] beside [$inst getName]"
    }
    $reader setOrient [$row getOrient]
    $reader setLocation $x $y
    $reader setPlacementStatus FIRM
    dict set next_free $y [expr {$offset + $width}]
    incr placed
  }
  puts "macros: $placed read-data registers beside [$inst getName]"
  return $placed
}

proc release_macro_readers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# A macro clock pin later than its read-data registers would eat into the read
# path, whose clock-to-output already takes most of the period.
proc check_macro_clocks {report_file} {
  set report [open $report_file w]
  set late_pins {}
  foreach inst [memory_macros] {
    set readers [macro_readers $inst {*_DOUT*}]
    foreach pin [get_pins -quiet "[$inst getName]/*_CLK"] {
      set macro_arrival [clock_arrival $pin]
      set latest -1e9
      foreach item $readers {
        set reader [lindex $item 0]
        set latest [expr {max($latest, [clock_arrival [get_pins [$reader getName]/CLK]])}]
      }
      puts $report [format "%-40s %8.3f ns  readers latest %8.3f ns" [get_full_name $pin] $macro_arrival $latest]
      if {$latest > -1e9 && $macro_arrival > $latest} {
        lappend late_pins [get_full_name $pin]
      }
    }
  }
  close $report
  if {[llength $late_pins] > 0} {
    flow_fail "macro clock pins behind their read-data registers: $late_pins"
  }
}

# Earliest and latest clock arrival over the flops of a clock, macros and
# clock gates left out.
proc report_clock_spread {clock report_file} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![get_property $pin is_register_clock]} {
      continue
    }
    lappend arrivals [list [clock_arrival $pin] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first_pin
  lassign [lindex $arrivals end] latest last_pin
  set line [format "clock %s flops %d latency %.3f to %.3f ns spread %.3f ns" \
    $clock [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
  puts $line
  set report [open $report_file w]
  puts $report $line
  puts $report "earliest $first_pin"
  puts $report "latest   $last_pin"
  close $report
}

# The abstract of a hardened block states no antenna figures, so a net that
# crosses its edge can break the rule in the merged GDS while the router sees
# nothing. A diode goes beside each input pin of such a block and beside each
# gate that one of its outputs drives.
proc protect_block_pins {block_masters diode_master} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $diode_master]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend places [inst_center [$sink getInst]]
          }
        }
      }
      foreach place $places {
        set cell [odb::dbInst_create $block $diode "antenna_$count"]
        [$cell findITerm A] connect $net
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        incr count
      }
    }
  }
  puts "macros: $count antenna diodes at the pins of hardened blocks"
  return $count
}

# No cell in the rows under a pin region, where the pins would shut in the
# cells' own pins. The region runs along one die edge, from low to high in um.
proc pin_keepout {side low high depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  switch $side {
    left   { set box [list [$die xMin] [um $low] [expr {[$die xMin] + [um $depth]}] [um $high]] }
    right  { set box [list [expr {[$die xMax] - [um $depth]}] [um $low] [$die xMax] [um $high]] }
    bottom { set box [list [um $low] [$die yMin] [um $high] [expr {[$die yMin] + [um $depth]}]] }
    top    { set box [list [um $low] [expr {[$die yMax] - [um $depth]}] [um $high] [$die yMax]] }
  }
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    if {[list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] eq $box} {
      return
    }
  }
  odb::dbBlockage_create $block {*}$box
}
