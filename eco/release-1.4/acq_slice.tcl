# ------------------------------------------------------------------------------
# acq_slice.tcl : slice edits of release 1.4
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Chunks done one cycle later
# ------------------------------------------------------------------------------
# chunks_done took chunk_q with the last slot of a chunk, a cycle before that
# slot reads the sample ring, so a sample of chunk c + 4 written in between
# passed the overrun check and overwrote the slot's sample. It now loads
# with cool_q, the same condition a cycle later.
#
# In release 1.3 the load select of chunks_done is E = slot_issue & chunk_end
# & !win_start & !win_stop, on _13227_ and, inverted, on _13222_. cool_q
# registers E itself and keeps it. Every other reader of E moves to
#   E' = cool_q & !win_start & !win_stop
# made by a spare NAND2 from cool_q and the start and stop gate _00721_.
set ne [eco_new_net eco_chunks_done_load_n]
set gate [eco_spare spare_slot_seq_1_cell0]
eco_connect $gate A [eco_net {u_slot_seq.cool_q}]
eco_connect $gate B [eco_net _00721_]
eco_connect $gate Y $ne

# !E readers: the hold select, bit 14's select and the inverter that drives
# E to bits 0 to 6 and 15, which then carries E'
foreach {inst pin} {_28430_ B _28466_ A2 rebuffer1770 A} {
  if {[[[eco_inst $inst] findITerm $pin] getNet] ne [eco_net _13222_]} {
    flow_fail "ECO: $inst/$pin is not on _13222_"
  }
  eco_connect [eco_inst $inst] $pin $ne
}

# E readers but cool_q: bits 7 to 13 take E' from that inverter's output
foreach {inst pin} {_28450_ A _28459_ B2 _28461_ B2 _28463_ A1} {
  if {[[[eco_inst $inst] findITerm $pin] getNet] ne [eco_net _13227_]} {
    flow_fail "ECO: $inst/$pin is not on _13227_"
  }
  eco_connect [eco_inst $inst] $pin [eco_net net1766]
}
if {[llength [[eco_net _13227_] getITerms]] != 2} {
  flow_fail "ECO: _13227_ keeps readers besides cool_q"
}

# _13222_ keeps only cool_q's inverter and loses its Metal4 span, so Via3
# and Metal4 change where that wire is removed. New wires stay on Metal2 and
# Metal3.
set eco_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
