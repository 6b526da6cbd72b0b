# ------------------------------------------------------------------------------
# eco.mk : metal-only ECO of release 1.3's routed levels
# ------------------------------------------------------------------------------
# Release 1.3's levels are built by flow.mk as they were. The ECO patches a
# copy of the sources, synthesizes the patched RTL as the reference, and
# rewires spare cells on each changed routed database by script.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Levels that the ECO changes, each with its edits in eco/LEVEL.tcl
ECO_LEVELS := acq_slice acq_top

ECO_RTL = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" 2> /dev/null)

# Results of each level after the ECO: the changed level's own, or release
# 1.3's where the ECO leaves the level as it was.
eco_from = $(if $(filter $(1),$(ECO_LEVELS)),$(ECO_DIR)/$(1),build/$(1))
ECO_SLICE_VIEWS := $(call eco_from,acq_slice)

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
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES) > $(ECO_DIR)/source.log 2>&1 \
	  || { cat $(ECO_DIR)/source.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/source.log

# ------------------------------------------------------------------------------
# Reference synthesis of the patched RTL
# ------------------------------------------------------------------------------
$(ECO_FLOW)/%/1_synth.sha: $(ECO_SRC)/design.json $(ECO_SRC).sha $$(eco_$$*_EXTRA_LIBS) tools/synth.tcl \
  $$(wildcard constraints/$$*.*.sdc) FORCE
	$(stamp)
$(ECO_FLOW)/%/1_synth.v: $(ECO_FLOW)/%/1_synth.sha
	@echo "eco: synthesis $*"
	@mkdir -p $(@D)/logs $(@D)/reports $(ECO_DIR)/$*
	@FLOW_BLOCK=$* FLOW_BUILD=$(@D) FLOW_SDC=$($*_SDC) FLOW_RTL="$(ECO_RTL)" FLOW_MACROS="$($*_MACROS)" \
	  FLOW_EXTRA_LIBS="$(eco_$*_EXTRA_LIBS)" FLOW_BLACKBOX="$($*_BLACKBOX)" $(SYNTHESIS) > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(@D)/logs/1_synth.log; exit 1; }
	@cp $@ $(ECO_DIR)/$*/synth.v

# ------------------------------------------------------------------------------
# Metal-only round on the released routed database
# ------------------------------------------------------------------------------
$(ECO_FLOW)/%/10_metal.sha: $(FLOW_BUILD)/%/9_eco.odb build/%/scan_chains.txt eco/stage.tcl eco/$$*.tcl \
  $$(eco_$$*_EXTRA_LIBS) $$(eco_$$*_EXTRA_LEFS) $(STAGE_COMMON) FORCE
	$(stamp)
$(ECO_FLOW)/%/10_metal.odb: $(ECO_FLOW)/%/10_metal.sha
	@echo "eco: metal round $*"
	@mkdir -p $(@D)/logs $(ECO_DIR)/$*
	@$(eco_$*_VIEWS) FLOW_BLOCK=$* FLOW_BUILD=$(@D) FLOW_RESULT=$(ECO_DIR)/$* FLOW_SDC=$($*_SDC) \
	  FLOW_START=$(FLOW_BUILD)/$*/9_eco.odb FLOW_START_CHAINS=build/$*/scan_chains.txt \
	  $(PLACE_ROUTE) eco/stage.tcl > $(@D)/logs/10_metal.log 2>&1 \
	  || { tail -n 40 $(@D)/logs/10_metal.log; exit 1; }
	@grep -h '^eco: ' $(@D)/logs/10_metal.log | grep -v ' from .* to ' | head -n 40

# ------------------------------------------------------------------------------
# Equivalence of each edited routed level with the patched RTL
# ------------------------------------------------------------------------------
# The top is proved with the slice boxed on both sides and its three clocks.
eco_acq_top_EQ   := EQ_BLACKBOX=acq_slice EQ_CLOCKS="clk_core clk_smp clk_apb"
eco_acq_slice_EQ := EQ_CLOCKS=clk_core

$(ECO_FLOW)/%/eq/inputs.sha: $(ECO_FLOW)/%/10_metal.odb $(ECO_FLOW)/%/1_synth.v $(EQUIVALENCE) FORCE
	$(stamp)
$(ECO_FLOW)/%/eq/pass: $(ECO_FLOW)/%/eq/inputs.sha
	@echo "eco: equivalence $*"
	@rm -f $@
	@$(eco_$*_EQ) FLOW_MACROS="$($*_MACROS)" $(EQUIVALENCE) $* $(ECO_DIR)/$*/final.v $(ECO_FLOW)/$*/stages \
	  $(ECO_FLOW)/$*/eq $(ECO_RTL) > $(ECO_FLOW)/$*/logs/equivalence.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/$*/logs/equivalence.log; exit 1; }
	@tail -n 1 $(ECO_FLOW)/$*/logs/equivalence.log
	@touch $@

# ------------------------------------------------------------------------------
# Views of the changed levels
# ------------------------------------------------------------------------------
$(ECO_DIR)/%/final.gds: $(ECO_FLOW)/%/10_metal.odb $(FLOW_LIB)/gds_merge.py $$(eco_$$*_EXTRA_GDS)
	@echo "eco: GDS merge $*"
	@$(GDS_MERGE) $(FLOW_LIB)/gds_merge.py -rd def=$(ECO_DIR)/$*/final.def -rd out=$@ \
	  -rd macros="$($*_MACROS)" -rd extra_lefs="$(eco_$*_EXTRA_LEFS)" -rd extra_gds="$(eco_$*_EXTRA_GDS)" \
	  > $(ECO_FLOW)/$*/logs/gds.log 2>&1 || { tail -n 40 $(ECO_FLOW)/$*/logs/gds.log; exit 1; }

# Timing views one corner a session, parasitics one RC corner a session, and
# constraints for each mode and corner on that corner's parasitics, as the
# released levels have them.
$(ECO_DIR)/%/timing.done: $(ECO_FLOW)/%/10_metal.odb eco/views.tcl eco/sdc.tcl eco/spef.tcl
	@for corner in slow typ fast; do \
	  echo "eco: timing view $* $$corner"; \
	  $(eco_$*_VIEWS) FLOW_BLOCK=$* FLOW_BUILD=$(ECO_FLOW)/$* FLOW_RESULT=$(ECO_DIR)/$* FLOW_SDC=$($*_SDC) \
	    FLOW_CORNER=$$corner $(PLACE_ROUTE) eco/views.tcl > $(ECO_FLOW)/$*/logs/views_$$corner.log 2>&1 \
	    || { tail -n 40 $(ECO_FLOW)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	@mkdir -p $(ECO_FLOW)/$*/parasitics
	@for corner in slow typ fast; do \
	  echo "eco: parasitics $* $$corner"; \
	  FLOW_BLOCK=$* FLOW_BUILD=$(ECO_FLOW)/$* FLOW_RESULT=$(ECO_DIR)/$* FLOW_SDC=$($*_SDC) \
	    $(eco_$*_VIEWS) FLOW_SPEF_DIR=$(ECO_FLOW)/$*/parasitics FLOW_CORNER=$$corner $(EXTRACTION) eco/spef.tcl \
	    > $(ECO_FLOW)/$*/logs/spef_$$corner.log 2>&1 || { tail -n 40 $(ECO_FLOW)/$*/logs/spef_$$corner.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	  for corner in slow typ fast; do \
	    echo "eco: constraints $* $$mode $$corner"; \
	    $(eco_$*_VIEWS) FLOW_BLOCK=$* FLOW_BUILD=$(ECO_FLOW)/$* FLOW_RESULT=$(ECO_DIR)/$* \
	      FLOW_SDC=constraints/$*.$$mode.sdc FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	      FLOW_SPEF=$(ECO_FLOW)/$*/parasitics/$*.$$corner.spef \
	      $(PLACE_ROUTE) eco/sdc.tcl > $(ECO_FLOW)/$*/logs/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 40 $(ECO_FLOW)/$*/logs/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@touch $@

$(ECO_DIR)/%/layout.png: $(ECO_DIR)/%/final.gds $(FLOW_LIB)/image.tcl
	@echo "eco: picture $*"
	@FLOW_BLOCK=$* FLOW_DEF=$(ECO_DIR)/$*/final.def FLOW_IMAGE=$@ FLOW_MACROS="$($*_MACROS)" \
	  FLOW_EXTRA_LEFS="$(eco_$*_EXTRA_LEFS)" FLOW_DOC_IMAGE="$($*_DOC_IMAGE)" \
	  $(LAYOUT_VIEW) $(FLOW_LIB)/image.tcl > $(ECO_FLOW)/$*/logs/image.log 2>&1 \
	  || { tail -n 40 $(ECO_FLOW)/$*/logs/image.log; exit 1; }

# A changed slice comes first, since the top reads its views.
ifneq ($(filter acq_slice,$(ECO_LEVELS)),)
$(ECO_FLOW)/acq_top/1_synth.sha $(ECO_FLOW)/acq_top/10_metal.sha: $(ECO_DIR)/acq_slice/timing.done $(ECO_DIR)/acq_slice/final.gds
$(eco_acq_top_EXTRA_LIBS) $(eco_acq_top_EXTRA_LEFS): $(ECO_DIR)/acq_slice/timing.done
endif

.PHONY: eco eco-source eco-views
eco-source: $(ECO_SRC)/design.json
eco: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/final.gds $(ECO_DIR)/$(level)/timing.done \
       $(ECO_FLOW)/$(level)/eq/pass)
eco-views: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/layout.png)

# Both levels as release 1.4 has them, each a link to its changed or released
# results, for the checks and hand-off that read one folder
ECO_RELEASE := $(ECO_DIR)/release

.PHONY: eco-release
eco-release: eco
	@mkdir -p $(ECO_RELEASE)
	@for level in acq_slice acq_top; do \
	  from=$(call eco_from,acq_slice); [ $$level = acq_top ] && from=$(call eco_from,acq_top); \
	  ln -sfn $$(realpath --relative-to=$(ECO_RELEASE) $$from) $(ECO_RELEASE)/$$level; \
	done
	@ls -l $(ECO_RELEASE) | tail -n 2

# The hand-off delivers release 1.4: the changed levels' views, with the drop
# and current tables of their ECO sign-off runs.
HANDOFF_VARS := HANDOFF_FROM=$(ECO_RELEASE) HANDOFF_RUN_acq_top=build/signoff/acq_top_eco \
  HANDOFF_RUN_acq_slice=$(if $(filter acq_slice,$(ECO_LEVELS)),build/signoff/acq_slice_eco,build/signoff/acq_slice)
handoff: eco-release

# ------------------------------------------------------------------------------
# Sign-off and own checks of the changed design
# ------------------------------------------------------------------------------
ECO_RUN_acq_top   := build/signoff/acq_top_eco
ECO_RUN_acq_slice := $(if $(filter acq_slice,$(ECO_LEVELS)),build/signoff/acq_slice_eco,build/signoff/acq_slice)
ECO_MASKS_acq_top   ?= Metal1,Via1,Metal2,Via2,Metal3
ECO_MASKS_acq_slice ?= Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4

.PHONY: signoff-eco eco-own-checks eco-flat-timing eco-scan-sim eco-reset-sim eco-reset-domains eco-em \
        eco-antenna-strict eco-handoff-apb-check eco-spare-reach eco-metal-ties eco-unclocked-check \
        eco-kept-pins eco-layout-utilization eco-mask-diff eco-floorplan
signoff-eco: eco-release
	@for level in $(filter acq_slice,$(ECO_LEVELS)) $(filter acq_top,$(ECO_LEVELS)); do \
	  $(SIGNOFF) run signoff/$${level}_eco.toml -j $(JOBS) $(SIGNOFF_ARGS) || exit 1; \
	done

eco-own-checks: eco-flat-timing eco-scan-sim eco-reset-sim eco-reset-domains eco-em eco-antenna-strict \
  eco-handoff-apb-check eco-spare-reach eco-metal-ties eco-unclocked-check eco-kept-pins eco-layout-utilization \
  eco-mask-diff eco-floorplan

eco-flat-timing:
	FLAT_TOP_NETLIST=$(ECO_RELEASE)/acq_top/final.v FLAT_SLICE_NETLIST=$(ECO_RELEASE)/acq_slice/final.v \
	  FLAT_TOP_RUN=$(ECO_RUN_acq_top) FLAT_SLICE_RUN=$(ECO_RUN_acq_slice) sta -no_splash -exit scripts/flat_timing.tcl

eco-scan-sim:
	SCAN_SHIFT_DIR=build/checks/eco_scan_shift \
	  SLICE_NETLIST=$(ECO_RELEASE)/acq_slice/final.v SLICE_CHAINS=$(ECO_RELEASE)/acq_slice/scan_chains.txt \
	  TOP_NETLIST=$(ECO_RELEASE)/acq_top/final.v TOP_CHAINS=$(ECO_RELEASE)/acq_top/scan_chains.txt \
	  scripts/scan_shift_sim.sh

eco-reset-sim: $(ECO_SRC)/design.json
	RESET_X_DIR=build/checks/eco_reset_x RESET_X_SOURCES=$(ECO_SRC) scripts/check_reset_x.sh

eco-reset-domains: $(foreach level,$(ECO_LEVELS),$(ECO_FLOW)/$(level)/1_synth.v)
	RESET_TOP_NETLIST=$(call eco_from,acq_top)/synth.v RESET_SLICE_NETLIST=$(call eco_from,acq_slice)/synth.v \
	  sta -no_splash -exit scripts/check_reset_domains.tcl

eco-em:
	$(PYTHON) scripts/check_em.py acq_slice --run $(ECO_RUN_acq_slice)
	$(PYTHON) scripts/check_em.py acq_top --run $(ECO_RUN_acq_top)

eco-antenna-strict:
	scripts/check_antenna_strict.sh acq_top $(ECO_RELEASE)/acq_top/final.gds

eco-handoff-apb-check:
	@APB_CHECK_FROM=$(ECO_RELEASE) APB_CHECK_RUN=$(ECO_RUN_acq_top) APB_CHECK_OUT=build/checks/eco_handoff_apb \
	  sta -no_splash -exit scripts/check_handoff_apb.tcl

eco-spare-reach:
	@$(MAKE) --no-print-directory spare-reach SPARE_FROM=$(ECO_RELEASE)

# Revision ties against the patched RTL's METAL_REVISION
eco-metal-ties: $(ECO_SRC)/design.json
	$(PYTHON) scripts/check_spares.py ties acq_top --def $(ECO_RELEASE)/acq_top/final.def \
	  --setup flow/acq_top/setup.tcl --rtl $(ECO_SRC)/rtl

eco-unclocked-check:
	@$(MAKE) --no-print-directory unclocked-check SPARE_FROM=$(ECO_RELEASE) SPARE_OUT=build/checks/eco_spares

eco-kept-pins:
	@$(MAKE) --no-print-directory kept-pins SPARE_FROM=$(ECO_RELEASE)

eco-layout-utilization:
	@$(MAKE) --no-print-directory layout-utilization SPARE_FROM=$(ECO_RELEASE)

# Masks that the ECO changed, against release 1.3's GDS of each changed level
eco-mask-diff:
	$(foreach level,$(ECO_LEVELS),$${PYTHON_EXE:-python3} scripts/mask_diff.py build/$(level)/final.gds \
	  $(ECO_DIR)/$(level)/final.gds --allowed $(ECO_MASKS_$(level)) &&) true

eco-floorplan:
	$(PYTHON) scripts/check_floorplan.py acq_slice --def $(ECO_RELEASE)/acq_slice/final.def
	$(PYTHON) scripts/check_floorplan.py acq_top --def $(ECO_RELEASE)/acq_top/final.def

# ------------------------------------------------------------------------------
# Testbench of the patched sources
# ------------------------------------------------------------------------------
# The patched testbench on the patched RTL, with the overrun edge run and
# the new REVISION value.
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/acq_top_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco_bench
