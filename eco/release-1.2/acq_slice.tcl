# ------------------------------------------------------------------------------
# acq_slice.tcl : slice edits, start of the drift fraction from beat 5
# ------------------------------------------------------------------------------

# Beat 5 bits 63:32 are caught by new scan flops on beat 5's gated clock, in
# the chain of the other beat 5 flops, and each
# bit of the drift fraction takes its flop's value where the window start
# loaded 0. The old next-state of the fraction is 0 in exactly that case, so
# an AND-OR cell on each D input adds the new value:
#   D = (start & !stop & beat5_q[32 + i]) | D_before

proc pin_net {inst_name pin} {
  set net [[[eco_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_fail "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc flop_name {register bit suffix} {
  return "$register\\\[$bit\\\]\$$suffix"
}

# ------------------------------------------------------------------------------
# Start condition
# ------------------------------------------------------------------------------
set win_start [pin_net {u_win_if.win_start$_DFF_PN0_} Q]
set win_stop  [pin_net {u_win_if.win_stop$_DFF_PN0_} Q]

# Four copies of eight loads each, for the fanout limit of 8
set load_nets {}
foreach copy {0 1 2 3} {
  set bit [expr {$copy * 8 + 4}]
  lassign [eco_location [eco_inst [flop_name u_slot_seq.fraction_q $bit _DFFE_PN0P_]]] x y
  set net [eco_new_net eco_fraction_load_net_$copy]
  eco_cell sg13g2_nor2b_1 eco_fraction_load_$copy $x $y [list A $win_stop B_N $win_start Y $net]
  lappend load_nets $net
}

# ------------------------------------------------------------------------------
# New flops on beat 5's clock
# ------------------------------------------------------------------------------
# Beat 5's leaves are full, so four new leaf buffers of the same master hang
# on the root net of beat 5's tree, eight new flops each, grouped by place.
set old_leaf [pin_net [flop_name u_win_if.beat5_q 0 _DFF_P_] CLK]
set leaf_driver ""
foreach iterm [$old_leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_driver [$iterm getInst]
  }
}
if {$leaf_driver eq ""} {
  flow_fail "ECO: beat 5's leaf has no driver"
}
set leaf_master [[$leaf_driver getMaster] getName]
set root [[$leaf_driver findITerm A] getNet]

set sources {}
for {set bit 32} {$bit <= 63} {incr bit} {
  set source_flop [eco_inst [flop_name win_data_q $bit _DFF_P_]]
  lassign [eco_location $source_flop] x y
  lappend sources [list $bit $x $y [pin_net [flop_name win_data_q $bit _DFF_P_] Q]]
}
set sources [lsort -real -index 2 [lsort -real -index 1 $sources]]

# Scan enable nets with room, each by the place of its driver, for the new
# flops, which are scan flops like every other one
set enable_room {}
set enable_nets {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$sce getNet] eq "NULL"} {
    continue
  }
  set net [$sce getNet]
  if {[dict exists $enable_nets [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  dict set enable_nets [$net getName] [list $net {*}[eco_location $driver]]
  dict set enable_room [$net getName] [expr {$fanout_limit - [llength [$net getITerms]] + 1}]
}

proc nearest_enable {x y} {
  set best ""
  set best_distance 1e9
  dict for {name entry} $::enable_nets {
    if {[dict get $::enable_room $name] <= 0} {
      continue
    }
    lassign $entry net dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "ECO: no scan enable net has room"
  }
  dict incr ::enable_room $best -1
  return [lindex [dict get $::enable_nets $best] 0]
}

# Tie cells for the new flops' resets, which the RTL does not have
set order {}
foreach group {0 1 2 3} {
  set members [lrange $sources [expr {$group * 8}] [expr {$group * 8 + 7}]]
  set cx 0.0
  set cy 0.0
  foreach member $members {
    set cx [expr {$cx + [lindex $member 1] / 8.0}]
    set cy [expr {$cy + [lindex $member 2] / 8.0}]
  }
  set leaf [eco_new_net eco_beat5_clock_net_$group]
  eco_cell $leaf_master eco_beat5_clock_$group $cx $cy [list A $root X $leaf]
  set tie [eco_new_net eco_beat5_tie_net_$group]
  eco_cell sg13g2_tiehi eco_beat5_tie_$group $cx $cy [list L_HI $tie]
  foreach member $members {
    lassign $member bit x y source
    set beat_net [eco_new_net "u_win_if.beat5_q\\\[$bit\\\]"]
    set flop [eco_cell sg13g2_sdfrbpq_1 [flop_name u_win_if.beat5_q $bit _DFF_P_] $x $y \
      [list D $source CLK $leaf RESET_B $tie SCE [nearest_enable $x $y] Q $beat_net]]
    dict set beat_nets $bit $beat_net
    lappend order $flop
  }
}

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------
# The new flops join the chain that holds beat5_q[31], right after it, in
# the order of their places.
set chain_file $::env(FLOW_START_CHAINS)
set handle [open $chain_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set anchor_name [flop_name u_win_if.beat5_q 31 _DFF_P_]
set at [lsearch -exact [lmap line $lines {string trim $line}] $anchor_name]
if {$at < 0} {
  flow_fail "ECO: $anchor_name is in no chain of $chain_file"
}
set next_name [string trim [lindex $lines [expr {$at + 1}]]]
if {$next_name eq "" || [string match "chain *" $next_name]} {
  flow_fail "ECO: $anchor_name ends its chain; the new flops need a flop after it"
}
set anchor_net [pin_net $anchor_name Q]
set next_flop [eco_inst $next_name]
if {[[$next_flop findITerm SCD] getNet] ne $anchor_net} {
  flow_fail "ECO: $next_name's scan input is not $anchor_name's output, so the chain file is stale"
}
set previous $anchor_net
foreach flop $order {
  [$flop findITerm SCD] connect $previous
  set previous [[$flop findITerm Q] getNet]
}
eco_reconnect $next_flop SCD $previous

# The chain file of the changed level, with the chain's new length
set header_at $at
while {![string match "chain *" [lindex $lines $header_at]]} {
  incr header_at -1
}
set header [lindex $lines $header_at]
regexp {(\d+)\s*$} $header -> length
regsub {\d+\s*$} $header [expr {$length + [llength $order]}] header
lset lines $header_at $header
set indent [string range [lindex $lines $at] 0 [expr {[string first $anchor_name [lindex $lines $at]] - 1}]]
set lines [linsert $lines [expr {$at + 1}] {*}[lmap flop $order {string cat $indent [$flop getName]}]]
file mkdir $flow_result
set handle [open $flow_result/scan_chains.txt w]
puts $handle [join $lines "\n"]
close $handle
puts "eco: [llength $order] flops join \"$header\" after $anchor_name"

# ------------------------------------------------------------------------------
# AND-OR cells on the fraction's D inputs
# ------------------------------------------------------------------------------
for {set bit 0} {$bit <= 31} {incr bit} {
  set flop [eco_inst [flop_name u_slot_seq.fraction_q $bit _DFFE_PN0P_]]
  set before [[$flop findITerm D] getNet]
  set after [eco_new_net eco_fraction_next_$bit]
  lassign [eco_location $flop] fx fy
  eco_cell sg13g2_a21o_1 eco_fraction_start_$bit $fx $fy \
    [list A1 [lindex $load_nets [expr {$bit / 8}]] A2 [dict get $beat_nets [expr {$bit + 32}]] B1 $before X $after]
  eco_reconnect $flop D $after
}
