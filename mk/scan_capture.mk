# ------------------------------------------------------------------------------
# scan_capture.mk : scan capture simulation of the routed netlists
# ------------------------------------------------------------------------------
# The script takes its netlists, chain files and references from
# SLICE_NETLIST, TOP_NETLIST and its other variables, so a copy of a netlist
# with a fault runs without edits.
SCAN_CAPTURE_THREADS ?= 4
SCAN_CAPTURE_LEVELS  ?= acq_slice acq_top

.PHONY: scan-capture scan-capture-list

scan-capture:
	SIM_THREADS=$(SCAN_CAPTURE_THREADS) scripts/scan_capture_sim.sh $(SCAN_CAPTURE_LEVELS)

# Rewrites the list of excluded flops from the netlists' structure, for review
scan-capture-list:
	CLASSIFY=1 scripts/scan_capture_sim.sh $(SCAN_CAPTURE_LEVELS)
