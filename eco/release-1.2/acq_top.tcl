# ------------------------------------------------------------------------------
# acq_top.tcl : top edits, drift fraction into beat 5
# ------------------------------------------------------------------------------

# Bits 63:32 of the window command register take the product's fraction
# bits 31:0 when beat 5 is loaded. Beat 5 held 0 there, so the register's old
# next-state is 0 in exactly that case, and an AND-OR cell on each D input
# adds the new value:
#   D = (beat 5 load & fraction bit) | D_before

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

proc reaches {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Beat 5 load
# ------------------------------------------------------------------------------
# Each command bit's next state is an AND-OR of every beat's value under its
# beat select, and of the bit itself under the hold select, which is high
# while no beat is loaded. The beat 5 select is the partner of data_code_q[0]
# in bit 0's cone, and the hold select the partner of bit 63 in its own cone.
# A beat 5 load is the beat 5 select without the hold.
proc partner_net {source_net target_flop depth} {
  set partners {A1 A2 A2 A1 B1 B2 B2 B1}
  set target [[[eco_inst $target_flop] findITerm D] getNet]
  set found ""
  foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $partners $pin] || [$inst findITerm [dict get $partners $pin]] eq "NULL"} {
      continue
    }
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL" \
          && [reaches [$candidate getNet] $target $depth]} {
        set found [[$inst findITerm [dict get $partners $pin]] getNet]
      }
    }
  }
  if {$found eq ""} {
    flow_fail "ECO: no select beside [$source_net getName] on the way to $target_flop"
  }
  return $found
}

set select [partner_net [pin_net [flop_name u_scheduler.data_code_q 0 _DFFE_PP_] Q] \
              [flop_name u_scheduler.win_data 0 _DFFE_PN0P_] 3]
set hold_flop [flop_name u_scheduler.win_data 63 _DFFE_PN0P_]
set hold [partner_net [pin_net $hold_flop Q] $hold_flop 3]
puts "eco: beat 5 select [$select getName], hold select [$hold getName]"

lassign [eco_location [eco_inst $hold_flop]] x y
set load [eco_new_net eco_beat5_load_net]
eco_cell sg13g2_nor2b_1 eco_beat5_load $x $y [list A $hold B_N $select Y $load]

# Four buffered copies of eight loads each, for the fanout limit of 8
set select_nets {}
foreach copy {0 1 2 3} {
  set bit [expr {32 + $copy * 8 + 4}]
  lassign [eco_location [eco_inst [flop_name u_scheduler.win_data $bit _DFFE_PN0P_]]] x y
  set net [eco_new_net eco_beat5_load_net_$copy]
  eco_cell sg13g2_buf_2 eco_beat5_load_$copy $x $y [list A $load X $net]
  lappend select_nets $net
}

# ------------------------------------------------------------------------------
# AND-OR cells
# ------------------------------------------------------------------------------
# Fraction bits 23:0 of the product are product_lo_q and bits 31:24 are
# product_hi_q[7:0].
for {set bit 0} {$bit <= 31} {incr bit} {
  if {$bit < 24} {
    set source [pin_net [flop_name u_scheduler.product_lo_q $bit _DFFE_PP_] Q]
  } else {
    set source [pin_net [flop_name u_scheduler.product_hi_q [expr {$bit - 24}] _DFFE_PP_] Q]
  }
  set flop [eco_inst [flop_name u_scheduler.win_data [expr {$bit + 32}] _DFFE_PN0P_]]
  set before [[$flop findITerm D] getNet]
  set after [eco_new_net eco_beat5_next_$bit]
  lassign [eco_location $flop] fx fy
  eco_cell sg13g2_a21o_1 eco_beat5_fraction_$bit $fx $fy \
    [list A1 [lindex $select_nets [expr {$bit / 8}]] A2 $source B1 $before X $after]
  eco_reconnect $flop D $after
}
