# ------------------------------------------------------------------------------
# tools.mk : tool commands of the physical flow
# ------------------------------------------------------------------------------
FLOW_THREADS ?= 8

SYNTHESIS    = gatesyn tools/synth.tcl
PLACE_ROUTE  = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit
LAYOUT_VIEW  = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
GDS_MERGE    = klayout -zz -r
EQUIVALENCE  = tools/equivalence.sh
TOOL_VERSION = gatesyn 0.19.0, laypnr 0.25.0, eqcheck 0.14.0

export FLOW_THREADS
export FLOW_HOOKS = tools/hooks

# Four-state simulation for the reset check
SIM_FOUR_STATE = poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED)

# Reference model driver on the test cases
SIM_MODEL      = poppy sim -f $(MODEL_FILES) --top acq_model_cases --seed 1 --threads 1

# Four-state gate-level simulation for the scan shift check
SIM_THREADS    ?= 2
SIM_GATE_LEVEL  = $(SIM_FOUR_STATE) --threads $(SIM_THREADS)

# Memory BIST unit test
SIM_UNIT = $(SIM_FOUR_STATE) --threads 1

# Hand-off parasitics, extracted as sign-off extracts them
EXTRACTION = openroad -no_init -no_splash -threads 1 -exit
