# ------------------------------------------------------------------------------
# eco.mk : functional ECO of release 1.1's routed levels
# ------------------------------------------------------------------------------
# The frozen levels are built by flow.mk as they were. The ECO patches a copy
# of the sources, synthesizes the patched RTL as the reference, and edits each
# frozen routed database by script.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVELS  := acq_slice acq_top

ECO_RTL = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" 2> /dev/null)

# The top takes the changed slice's views.
ECO_SLICE_VIEWS := $(ECO_DIR)/acq_slice
eco_acq_slice_EXTRA_LIBS :=
eco_acq_slice_EXTRA_LEFS :=
eco_acq_slice_EXTRA_GDS  :=
eco_acq_top_EXTRA_LIBS   := $(ECO_SLICE_VIEWS)/acq_slice_slow.lib
eco_acq_top_EXTRA_LEFS   := $(ECO_SLICE_VIEWS)/acq_slice.lef
eco_acq_top_EXTRA_GDS    := $(ECO_SLICE_VIEWS)/final.gds
eco_acq_top_VIEWS        := FLOW_SLICE_VIEWS=$(ECO_SLICE_VIEWS)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
$(ECO_SRC).sha: $(ECO_PATCHES) scripts/eco_source.py $(RTL_SOURCES) $(wildcard model/*.sv tb/*.sv tests/cases/*) \
  design.json $(wildcard designs/*.json) FORCE
	$(stamp)
$(ECO_SRC)/design.json: $(ECO_SRC).sha
	@$(PYTHON) scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES) > $(ECO_DIR)/source.log 2>&1 \
	  || { cat $(ECO_DIR)/source.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/source.log

# ------------------------------------------------------------------------------
# Reference synthesis of the patched RTL
# ------------------------------------------------------------------------------
$(ECO_FLOW)/%/1_synth.sha: $(ECO_SRC)/design.json $(ECO_SRC).sha $$(eco_$$*_EXTRA_LIBS) tools/synth.tcl $$(wildcard constraints/$$*.*.sdc) FORCE
	$(stamp)
$(ECO_FLOW)/%/1_synth.v: $(ECO_FLOW)/%/1_synth.sha
	@echo "eco: synthesis $*"
	@mkdir -p $(@D)/logs $(@D)/reports $(ECO_DIR)/$*
	@FLOW_BLOCK=$* FLOW_BUILD=$(@D) FLOW_SDC=$($*_SDC) FLOW_RTL="$(ECO_RTL)" FLOW_MACROS="$($*_MACROS)" \
	  FLOW_EXTRA_LIBS="$(eco_$*_EXTRA_LIBS)" FLOW_BLACKBOX="$($*_BLACKBOX)" $(SYNTHESIS) > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(@D)/logs/1_synth.log; exit 1; }
	@cp $@ $(ECO_DIR)/$*/synth.v

# ------------------------------------------------------------------------------
# ECO round on the frozen routed database
# ------------------------------------------------------------------------------
$(ECO_FLOW)/%/10_functional.sha: $(FLOW_BUILD)/%/9_eco.odb build/%/scan_chains.txt $(ECO_FLOW)/%/1_synth.v eco/stage.tcl eco/$$*.tcl \
  $$(eco_$$*_EXTRA_LIBS) $$(eco_$$*_EXTRA_LEFS) $(STAGE_COMMON) FORCE
	$(stamp)
$(ECO_FLOW)/%/10_functional.odb: $(ECO_FLOW)/%/10_functional.sha
	@echo "eco: functional round $*"
	@mkdir -p $(@D)/logs
	@$(eco_$*_VIEWS) FLOW_BLOCK=$* FLOW_BUILD=$(@D) FLOW_RESULT=$(ECO_DIR)/$* FLOW_SDC=$($*_SDC) \
	  FLOW_START=$(FLOW_BUILD)/$*/9_eco.odb FLOW_START_CHAINS=build/$*/scan_chains.txt \
	  $(PLACE_ROUTE) eco/stage.tcl > $(@D)/logs/10_functional.log 2>&1 \
	  || { tail -n 40 $(@D)/logs/10_functional.log; exit 1; }
	@grep -h '^eco: ' $(@D)/logs/10_functional.log

# ------------------------------------------------------------------------------
# Views of the changed levels
# ------------------------------------------------------------------------------
$(ECO_DIR)/%/final.gds: $(ECO_FLOW)/%/10_functional.odb $(FLOW_LIB)/gds_merge.py $$(eco_$$*_EXTRA_GDS)
	@echo "eco: GDS merge $*"
	@$(GDS_MERGE) $(FLOW_LIB)/gds_merge.py -rd def=$(ECO_DIR)/$*/final.def -rd out=$@ \
	  -rd macros="$($*_MACROS)" -rd extra_lefs="$(eco_$*_EXTRA_LEFS)" -rd extra_gds="$(eco_$*_EXTRA_GDS)" \
	  > $(ECO_FLOW)/$*/logs/gds.log 2>&1 || { tail -n 40 $(ECO_FLOW)/$*/logs/gds.log; exit 1; }

$(ECO_DIR)/%/timing.done: $(ECO_FLOW)/%/10_functional.odb eco/views.tcl eco/sdc.tcl
	@for corner in slow typ fast; do \
	  echo "eco: timing view $* $$corner"; \
	  $(eco_$*_VIEWS) FLOW_BLOCK=$* FLOW_BUILD=$(ECO_FLOW)/$* FLOW_RESULT=$(ECO_DIR)/$* FLOW_SDC=$($*_SDC) \
	    FLOW_CORNER=$$corner $(PLACE_ROUTE) eco/views.tcl > $(ECO_FLOW)/$*/logs/views_$$corner.log 2>&1 \
	    || { tail -n 40 $(ECO_FLOW)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	  echo "eco: constraints $* $$mode"; \
	  $(eco_$*_VIEWS) FLOW_BLOCK=$* FLOW_BUILD=$(ECO_FLOW)/$* FLOW_RESULT=$(ECO_DIR)/$* FLOW_SDC=constraints/$*.$$mode.sdc \
	    FLOW_MODE=$$mode $(PLACE_ROUTE) eco/sdc.tcl > $(ECO_FLOW)/$*/logs/sdc_$$mode.log 2>&1 \
	    || { tail -n 40 $(ECO_FLOW)/$*/logs/sdc_$$mode.log; exit 1; }; \
	done
	@touch $@

# The top's round reads the changed slice's abstract and views.
$(ECO_FLOW)/acq_top/1_synth.sha $(ECO_FLOW)/acq_top/10_functional.sha: $(ECO_DIR)/acq_slice/timing.done $(ECO_DIR)/acq_slice/final.gds
$(eco_acq_top_EXTRA_LIBS) $(eco_acq_top_EXTRA_LEFS): $(ECO_DIR)/acq_slice/timing.done

.PHONY: eco eco-source eco-slice eco-top
eco-source: $(ECO_SRC)/design.json
eco-slice: $(ECO_DIR)/acq_slice/final.gds $(ECO_DIR)/acq_slice/timing.done
eco-top: $(ECO_DIR)/acq_top/final.gds $(ECO_DIR)/acq_top/timing.done
eco: eco-slice eco-top

# ------------------------------------------------------------------------------
# Sign-off and own checks of the changed levels
# ------------------------------------------------------------------------------
ECO_RUN_acq_slice := build/signoff/acq_slice_eco
ECO_RUN_acq_top   := build/signoff/acq_top_eco

.PHONY: signoff-slice-eco signoff-top-eco eco-own-checks eco-flat-timing eco-scan-sim eco-reset-sim \
        eco-reset-domains eco-em eco-antenna-strict
signoff-slice-eco: eco-slice
	$(SIGNOFF) run signoff/acq_slice_eco.toml -j $(JOBS)

signoff-top-eco: eco-top
	$(SIGNOFF) run signoff/acq_top_eco.toml -j $(JOBS)

eco-own-checks: eco-flat-timing eco-scan-sim eco-reset-sim eco-reset-domains eco-em eco-antenna-strict

eco-flat-timing:
	FLAT_TOP_NETLIST=$(ECO_DIR)/acq_top/final.v FLAT_SLICE_NETLIST=$(ECO_DIR)/acq_slice/final.v \
	  FLAT_TOP_RUN=$(ECO_RUN_acq_top) FLAT_SLICE_RUN=$(ECO_RUN_acq_slice) sta -no_splash -exit scripts/flat_timing.tcl

eco-scan-sim:
	SCAN_SHIFT_DIR=build/checks/eco_scan_shift \
	  SLICE_NETLIST=$(ECO_DIR)/acq_slice/final.v SLICE_CHAINS=$(ECO_DIR)/acq_slice/scan_chains.txt \
	  TOP_NETLIST=$(ECO_DIR)/acq_top/final.v TOP_CHAINS=$(ECO_DIR)/acq_top/scan_chains.txt scripts/scan_shift_sim.sh

eco-reset-sim: $(ECO_SRC)/design.json
	RESET_X_DIR=build/checks/eco_reset_x RESET_X_SOURCES=$(ECO_SRC) scripts/check_reset_x.sh

eco-reset-domains: $(ECO_FLOW)/acq_top/1_synth.v
	RESET_TOP_NETLIST=$(ECO_DIR)/acq_top/synth.v RESET_SLICE_NETLIST=$(ECO_DIR)/acq_slice/synth.v \
	  sta -no_splash -exit scripts/check_reset_domains.tcl

eco-em:
	$(PYTHON) scripts/check_em.py acq_slice --run $(ECO_RUN_acq_slice)
	$(PYTHON) scripts/check_em.py acq_top --run $(ECO_RUN_acq_top)

eco-antenna-strict: $(ECO_DIR)/acq_top/final.gds
	scripts/check_antenna_strict.sh acq_top $(ECO_DIR)/acq_top/final.gds

# ------------------------------------------------------------------------------
# Tests of the patched sources
# ------------------------------------------------------------------------------
# The patched reference model against its own expectations, and the patched
# testbench on the patched RTL through sign-off, with the peak column goal.
.PHONY: eco-test eco-model eco-bench
eco-test: eco-model eco-bench

eco-model: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory model MODEL_DIR=$(ECO_DIR)/model MODEL_ROOT=$(ECO_SRC) MODEL_CASE_DIR=$(ECO_SRC)/tests/cases \
	  MODEL_SOURCES="$(addprefix $(ECO_SRC)/,model/acq_model.sv model/acq_case.sv model/acq_model_cases.sv)"

eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/acq_top_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco_bench
