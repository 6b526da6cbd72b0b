# ------------------------------------------------------------------------------
# spares.tcl : spare cell groups and metal revision ties
# ------------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source $flow_lib/checks.tcl

load_stage 4_1_gplace
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Placed registers of one module, found by the flat name prefix that synthesis
# gives them.
proc module_registers {module} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$module." [$inst getName]] != 0} {
      continue
    }
    if {[[$inst getMaster] isSequential] && [$inst isPlaced]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of the module's registers by k-means on Manhattan distance, each
# centre the median of its cluster. The start splits the registers into equal
# parts along the axis of their larger spread, so that runs repeat exactly.
proc group_centres {module groups} {
  set points {}
  foreach inst [module_registers $module] {
    lappend points [inst_centre $inst]
  }
  if {[llength $points] < $groups} {
    flow_fail "spares: $module has [llength $points] placed registers for $groups groups"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend centres [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $groups)}]]
  }

  for {set round 0} {$round < 100} {incr round} {
    set members [lrepeat $groups {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    foreach centre $centres part $members {
      if {[llength $part] == 0} {
        lappend moved $centre
        continue
      }
      set middle [expr {[llength $part] / 2}]
      lappend moved [list [lindex [lsort -integer [lmap point $part {lindex $point 0}]] $middle] \
        [lindex [lsort -integer [lmap point $part {lindex $point 1}]] $middle]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# One spare group at a point: the cells of the mix in a row, every input tied
# low by tie cells of at most spare_tie_loads pins each, outputs open.
proc spare_group {name centre} {
  global spare_mix spare_tie_low spare_tie_loads db block
  set cells {}
  set index 0
  foreach master_name $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      flow_fail "spares: no master $master_name"
    }
    lappend cells [odb::dbInst_create $block $master ${name}_cell$index]
    incr index
  }

  set tie_master [$db findMaster $spare_tie_low]
  set ties 0
  set nets {}
  set loads $spare_tie_loads
  foreach inst $cells {
    foreach pin [signal_inputs [$inst getMaster]] {
      if {$loads == $spare_tie_loads} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie$ties]
        set net [odb::dbNet_create $block ${name}_low$ties]
        [$tie findITerm L_LO] connect $net
        lappend nets $net
        lappend cells $tie
        incr ties
        set loads 0
      }
      [$inst findITerm $pin] connect $net
      incr loads
    }
  }

  foreach net $nets {
    $net setDoNotTouch 1
  }

  # In a row from the centre; legalization finds their sites.
  set x [lindex $centre 0]
  set y [lindex $centre 1]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    # Flops stay free of the flag, which stops the tree builder.
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $cells]
}

# The pair goes on legal sites in the row nearest the cell in use, abutted,
# the free cell to the east, and both locked, so that no later placement
# separates them or puts another tie cell between them.
proc place_tie_pair {used free} {
  set block [ord::get_db_block]
  lassign [$used getLocation] x y
  set width [expr {[[$used getMaster] getWidth] + [[$free getMaster] getWidth]}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set distance [expr {abs($row_y - $y)}]
    if {[llength $best] && $distance >= [lindex $best 0]} {
      continue
    }
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
      set left [expr {$start + $step * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      if {![site_span_blocked $left $row_y [expr {$left + $width}] [$box yMax]]} {
        set best [list $distance $left $row_y [$row getOrient]]
        break
      }
    }
  }
  if {![llength $best]} {
    flow_fail "spares: no free sites for the tie pair of [$used getName]"
  }
  lassign $best distance left row_y orient
  $used setOrient $orient
  $used setLocation $left $row_y
  $free setOrient $orient
  $free setLocation [expr {$left + [[$used getMaster] getWidth]}] $row_y
  $used setPlacementStatus LOCKED
  $free setPlacementStatus LOCKED
  global fixed_boxes
  lappend fixed_boxes [list $left $row_y [expr {$left + $width}] [expr {$row_y + [[$used getMaster] getHeight]}]]
}

# Fixed cells and placement blockages over a span of sites
proc site_span_blocked {x1 y1 x2 y2} {
  global fixed_boxes
  if {![info exists fixed_boxes]} {
    set block [ord::get_db_block]
    set fixed_boxes {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $fixed_boxes {
    lassign $box xmin ymin xmax ymax
    if {$xmin < $x2 && $x1 < $xmax && $ymin < $y2 && $y1 < $ymax} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Metal revision ties
# ------------------------------------------------------------------------------
# Each pair keeps both cells, and the tie cell that drives nothing goes beside
# the one that drives the register's read path.
set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $metal_bit_pattern $name]} {
    dict lappend pairs [string range $name 0 [string last . $name]] $inst
  }
}
dict for {prefix cells} $pairs {
  if {[llength $cells] != 2} {
    flow_fail "spares: revision bit $prefix has [llength $cells] tie cells"
  }
  set used {}
  set free {}
  foreach inst $cells {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend used $inst
    } else {
      lappend free $inst
    }
    $inst setDoNotTouch 1
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  if {[llength $used] != 1} {
    flow_fail "spares: revision bit $prefix has [llength $used] tie cells with loads"
  }
  place_tie_pair [lindex $used 0] [lindex $free 0]
}
puts "spares: [dict size $pairs] metal revision bits"
if {[dict size $pairs] != $metal_bits} {
  flow_fail "spares: [dict size $pairs] metal revision bits, $metal_bits expected"
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
set spare_count 0
foreach {module groups} $spare_groups {
  set group 0
  foreach centre [group_centres $module $groups] {
    set name spare_[string map {u_ ""} $module]_$group
    incr spare_count [spare_group $name $centre]
    puts [format "spares: %s at (%.1f, %.1f) um" $name \
      [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
    incr group
  }
}
puts "spares: $spare_count cells in [expr {[llength $spare_groups] / 2}] modules"
global_connect

save_stage 4_2_spares
