# ------------------------------------------------------------------------------
# acq_top.tcl : top edits of release 1.4
# ------------------------------------------------------------------------------

# Metal revision 1
eco_revision_bit 0
