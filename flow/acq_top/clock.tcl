# ------------------------------------------------------------------------------
# clock.tcl : clock trees of the top
# ------------------------------------------------------------------------------

# The slices' clock pins are sinks whose insertion delay their timing views
# give, so the top's registers are balanced to the slices' own latency.
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels]
flow_hook clock_args
clock_tree_synthesis {*}$cts_args

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
# The trunks from the southwest pins through the south channel and up the
# spine are routed at double width and spacing, against crosstalk and
# resistance over 2 to 3 mm.
create_ndr -name clock_trunk \
  -width   [list Metal3:Metal5 *$cts_trunk_width] \
  -spacing [list Metal3:Metal5 *$cts_trunk_width]

set block [ord::get_db_block]
set trunk_nets [lmap port $cts_trunk_ports { [$block findBTerm $port] getNet }]
foreach level {1 2} {
  set next {}
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm X] eq "NULL"} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend next $output
      }
    }
  }
  set trunk_nets [concat $trunk_nets $next]
}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength [lsort -unique $trunk_nets]] trunk nets on the double rule"
