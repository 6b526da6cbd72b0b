# ------------------------------------------------------------------------------
# flow.mk : physical implementation of the slice and the top
# ------------------------------------------------------------------------------
include tools/tools.mk

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

FLOW_LIB   := flow/lib
FLOW_BUILD := build/flow
LIB_TCL    := $(addprefix $(FLOW_LIB)/,common.tcl macros.tcl scan.tcl checks.tcl tracks.tcl)

# ------------------------------------------------------------------------------
# Inputs by block
# ------------------------------------------------------------------------------
# The package goes first, ahead of the modules that import it.
RTL_SOURCES := $(wildcard rtl/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
TECH_LEF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
MODES       := func scan_shift mbist
SIGNOFF     ?= signoff

acq_slice_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
acq_slice_RTL    := $(RTL_SOURCES)
acq_slice_SDC    := constraints/acq_slice.func.sdc

# The top takes the slice as a hardened block, by its abstract and timing views.
acq_top_MACROS     := RM_IHPSG13_1P_256x64_c2_bm_bist
acq_top_RTL        := $(RTL_SOURCES)
acq_top_SDC        := constraints/acq_top.func.sdc
acq_top_EXTRA_LIBS := build/acq_slice/acq_slice_slow.lib
acq_top_EXTRA_LEFS := build/acq_slice/acq_slice.lef
acq_top_EXTRA_GDS  := build/acq_slice/final.gds
acq_top_BLACKBOX   := acq_slice

# The top's grid script reads its supply taps from the top's limits.
acq_top_PDN_INPUTS := signoff/acq_top.limits.toml

# The README shows the top's picture and the specification the slice's,
# generated files kept with the documents.
acq_top_DOC_IMAGE   := doc/images/acq_top_layout.png
acq_slice_DOC_IMAGE := doc/images/acq_slice_layout.png

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so stages rerun on content and never on file dates alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSION)"; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs one stage script with its block's paths, keeping the log.
define run_stage
@echo "flow: $(1) $*"
@mkdir -p $(FLOW_BUILD)/$*/logs
@FLOW_BLOCK=$* FLOW_BUILD=$(FLOW_BUILD)/$* FLOW_RESULT=build/$* FLOW_SDC=$($*_SDC) \
  $(PLACE_ROUTE) $(FLOW_LIB)/$(1).tcl > $(FLOW_BUILD)/$*/logs/$(2).log 2>&1 \
  || { tail -n 40 $(FLOW_BUILD)/$*/logs/$(2).log; exit 1; }
endef

.PHONY: FORCE
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# A block's own checks, where it has them, count with its settings.
STAGE_COMMON = flow/$$*/setup.tcl $$(wildcard flow/$$*/checks.tcl) $(LIB_TCL) $$(wildcard constraints/$$*.*.sdc) \
  $$($$*_EXTRA_LIBS) $$($$*_EXTRA_LEFS)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/%/1_synth.sha: $$($$*_RTL) $$(wildcard constraints/$$*.*.sdc) $$($$*_EXTRA_LIBS) tools/synth.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/%/1_synth.v: $(FLOW_BUILD)/%/1_synth.sha
	@echo "flow: synthesis $*"
	@mkdir -p $(@D)/logs $(@D)/reports
	@FLOW_BLOCK=$* FLOW_BUILD=$(@D) FLOW_SDC=$($*_SDC) FLOW_RTL="$($*_RTL)" FLOW_MACROS="$($*_MACROS)" \
	  FLOW_EXTRA_LIBS="$($*_EXTRA_LIBS)" FLOW_BLACKBOX="$($*_BLACKBOX)" $(SYNTHESIS) > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(@D)/logs/1_synth.log; exit 1; }
	@mkdir -p build/$* && cp $@ build/$*/synth.v

$(FLOW_BUILD)/%/2_floorplan.sha: $(FLOW_BUILD)/%/1_synth.v flow/$$*/floorplan.tcl flow/$$*/pins.tcl flow/$$*/pins_kept.tcl $(FLOW_LIB)/floorplan.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/2_floorplan.sha
	$(call run_stage,floorplan,2_floorplan)

$(FLOW_BUILD)/%/3_pdn.sha: $(FLOW_BUILD)/%/2_floorplan.odb flow/$$*/pdn.tcl $(FLOW_LIB)/pdn.tcl $$($$*_PDN_INPUTS) $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/3_pdn.odb: $(FLOW_BUILD)/%/3_pdn.sha
	$(call run_stage,pdn,3_pdn)

$(FLOW_BUILD)/%/4_1_gplace.sha: $(FLOW_BUILD)/%/3_pdn.odb flow/$$*/pins.tcl flow/$$*/pins_kept.tcl $(FLOW_LIB)/gplace.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/4_1_gplace.odb: $(FLOW_BUILD)/%/4_1_gplace.sha
	$(call run_stage,gplace,4_1_gplace)

$(FLOW_BUILD)/%/4_2_spares.sha: $(FLOW_BUILD)/%/4_1_gplace.odb $(FLOW_LIB)/spares.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/4_2_spares.odb: $(FLOW_BUILD)/%/4_2_spares.sha
	$(call run_stage,spares,4_2_spares)

$(FLOW_BUILD)/%/4_place.sha: $(FLOW_BUILD)/%/4_2_spares.odb $(FLOW_LIB)/place.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/4_place.odb: $(FLOW_BUILD)/%/4_place.sha
	$(call run_stage,place,4_place)

$(FLOW_BUILD)/%/5_cts.sha: $(FLOW_BUILD)/%/4_place.odb flow/$$*/clock.tcl $(FLOW_LIB)/cts.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/5_cts.odb: $(FLOW_BUILD)/%/5_cts.sha
	$(call run_stage,cts,5_cts)

$(FLOW_BUILD)/%/6_groute.sha: $(FLOW_BUILD)/%/5_cts.odb $(FLOW_LIB)/groute.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/6_groute.odb: $(FLOW_BUILD)/%/6_groute.sha
	$(call run_stage,groute,6_groute)

$(FLOW_BUILD)/%/7_droute.sha: $(FLOW_BUILD)/%/6_groute.odb $(FLOW_LIB)/droute.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/7_droute.odb: $(FLOW_BUILD)/%/7_droute.sha
	$(call run_stage,droute,7_droute)

$(FLOW_BUILD)/%/8_final.sha: $(FLOW_BUILD)/%/7_droute.odb $(FLOW_LIB)/finish.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/8_final.odb: $(FLOW_BUILD)/%/8_final.sha
	$(call run_stage,finish,8_final)

$(FLOW_BUILD)/%/9_eco.sha: $(FLOW_BUILD)/%/8_final.odb flow/$$*/eco.tcl $(FLOW_LIB)/eco.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(FLOW_BUILD)/%/9_eco.odb: $(FLOW_BUILD)/%/9_eco.sha
	$(call run_stage,eco,9_eco)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Views are written from the database after the ECO round.
# Timing views are written one corner a session, without the ports' drivers.
# Constraints are written for each mode and corner on that corner's
# parasitics, extracted as sign-off extracts them, because the APB budgets
# hold the corner's mean clock arrival as a number.
build/%/views.sha: $(FLOW_BUILD)/%/9_eco.odb $(FLOW_LIB)/views.tcl $(FLOW_LIB)/sdc.tcl $(FLOW_LIB)/spef.tcl \
  $(STAGE_COMMON) FORCE
	$(stamp)
build/%/timing.done: build/%/views.sha
	@for corner in slow typ fast; do \
	  echo "flow: timing view $* $$corner"; \
	  FLOW_BLOCK=$* FLOW_BUILD=$(FLOW_BUILD)/$* FLOW_RESULT=build/$* FLOW_SDC=$($*_SDC) \
	    FLOW_CORNER=$$corner $(PLACE_ROUTE) $(FLOW_LIB)/views.tcl > $(FLOW_BUILD)/$*/logs/views_$$corner.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	@mkdir -p $(FLOW_BUILD)/$*/parasitics
	@for corner in slow typ fast; do \
	  echo "flow: parasitics $* $$corner"; \
	  FLOW_BLOCK=$* FLOW_BUILD=$(FLOW_BUILD)/$* FLOW_RESULT=build/$* FLOW_SDC=$($*_SDC) \
	    FLOW_SPEF_DIR=$(FLOW_BUILD)/$*/parasitics FLOW_CORNER=$$corner $(EXTRACTION) $(FLOW_LIB)/spef.tcl \
	    > $(FLOW_BUILD)/$*/logs/spef_$$corner.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/$*/logs/spef_$$corner.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	  for corner in slow typ fast; do \
	    echo "flow: constraints $* $$mode $$corner"; \
	    FLOW_BLOCK=$* FLOW_BUILD=$(FLOW_BUILD)/$* FLOW_RESULT=build/$* FLOW_SDC=constraints/$*.$$mode.sdc \
	      FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_SPEF=$(FLOW_BUILD)/$*/parasitics/$*.$$corner.spef \
	      $(PLACE_ROUTE) $(FLOW_LIB)/sdc.tcl > $(FLOW_BUILD)/$*/logs/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 40 $(FLOW_BUILD)/$*/logs/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@touch $@

# The top's synthesis and floorplan read the slice's abstract and slow view,
# which the slice's view stage writes.
$(acq_top_EXTRA_LIBS) $(acq_top_EXTRA_LEFS): build/acq_slice/timing.done

build/%/gds.sha: $(FLOW_BUILD)/%/9_eco.odb $(FLOW_LIB)/gds_merge.py FORCE
	$(stamp)
build/%/final.gds: build/%/gds.sha
	@echo "flow: GDS merge $*"
	@$(GDS_MERGE) $(FLOW_LIB)/gds_merge.py -rd def=build/$*/final.def -rd out=$@ \
	  -rd macros="$($*_MACROS)" -rd extra_lefs="$($*_EXTRA_LEFS)" -rd extra_gds="$($*_EXTRA_GDS)" \
	  > $(FLOW_BUILD)/$*/logs/gds.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/$*/logs/gds.log; exit 1; }

build/%/layout.png: build/%/final.gds $(FLOW_LIB)/image.tcl
	@echo "flow: picture $*"
	@FLOW_BLOCK=$* FLOW_DEF=build/$*/final.def FLOW_IMAGE=$@ FLOW_MACROS="$($*_MACROS)" \
	  FLOW_EXTRA_LEFS="$($*_EXTRA_LEFS)" FLOW_DOC_IMAGE="$($*_DOC_IMAGE)" \
	  $(LAYOUT_VIEW) $(FLOW_LIB)/image.tcl > $(FLOW_BUILD)/$*/logs/image.log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/$*/logs/image.log; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence of the placed slice
# ------------------------------------------------------------------------------
# The netlist after scan stitching and global placement against the RTL.
$(FLOW_BUILD)/%/eq/inputs.sha: $(FLOW_BUILD)/%/4_1_gplace.odb $(FLOW_BUILD)/%/1_synth.v $$($$*_RTL) $(EQUIVALENCE) FORCE
	$(stamp)
$(FLOW_BUILD)/%/eq/pass: $(FLOW_BUILD)/%/eq/inputs.sha
	@echo "flow: equivalence $*"
	@rm -f $@
	@FLOW_MACROS="$($*_MACROS)" $(EQUIVALENCE) $* $(FLOW_BUILD)/$*/4_1_gplace.v $(FLOW_BUILD)/$*/stages \
	  $(FLOW_BUILD)/$*/eq $($*_RTL) > $(FLOW_BUILD)/$*/logs/equivalence.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$*/logs/equivalence.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/$*/logs/equivalence.log
	@touch $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
HANDOFF         := build/handoff
HANDOFF_LEVELS  := acq_top acq_slice
HANDOFF_CORNERS := slow typ fast

# Drop and current tables come from each level's sign-off run: the whole run,
# or a run of power,ir alone with its own --out.
HANDOFF_FROM          ?= build
HANDOFF_RUN_acq_top   ?= build/signoff/acq_top
HANDOFF_RUN_acq_slice ?= build/signoff/acq_slice

# The hand-off constraints must read without the sign-off installation, so
# none may name its folder, its run folders or its clock arrival commands.
SIGNOFF_TRACES := /opt/signoff|build/signoff|sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_arrival::

define handoff_block
	@mkdir -p $(HANDOFF)
	@cp $(HANDOFF_FROM)/$(1)/final.gds $(HANDOFF)/$(1).gds
	@cp $(HANDOFF_FROM)/$(1)/$(1).lef $(HANDOFF)/
	@cp $(HANDOFF_FROM)/$(1)/final.v $(HANDOFF)/$(1).v
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_FROM)/$(1)/$(1)_$$corner.lib $(HANDOFF)/ || exit 1; done
	@rm -f $(HANDOFF)/$(1).*.sdc
	@for mode in $(MODES); do \
	  for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_FROM)/$(1)/$(1).$$mode.$$corner.sdc $(HANDOFF)/ || exit 1; done; \
	done
endef

define handoff_sdc_check
	@count=$$(ls $(HANDOFF)/*.sdc 2> /dev/null | wc -l); \
	if [ $$count -ne $$(( $(words $(HANDOFF_LEVELS)) * $(words $(MODES)) * $(words $(HANDOFF_CORNERS)) )) ]; then \
	  echo "handoff: $$count constraint files in $(HANDOFF)"; exit 1; \
	fi
	@if grep -nE '$(SIGNOFF_TRACES)' $(HANDOFF)/*.sdc; then \
	  echo "handoff: the constraints above refer to the sign-off installation"; exit 1; \
	fi
	@echo "handoff: constraints free of the sign-off installation"
endef

# Parasitics at each RC corner, extracted from the routed DEF with sign-off's
# rules and scaling, one corner a session. The corners must differ, with the
# most capacitance at slow and the least at fast, over the same nets.
$(HANDOFF)/%.spef.sha: $(HANDOFF_FROM)/%/final.def $(FLOW_LIB)/spef.tcl $(FLOW_LIB)/common.tcl flow/$$*/setup.tcl FORCE
	$(stamp)

$(HANDOFF)/%.spef.done: $(HANDOFF)/%.spef.sha
	@rm -f $@
	@mkdir -p $(HANDOFF)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "flow: parasitics $* $$corner"; \
	  FLOW_BLOCK=$* FLOW_BUILD=$(FLOW_BUILD)/$* FLOW_RESULT=$(HANDOFF_FROM)/$* FLOW_SDC=$($*_SDC) FLOW_SPEF_DIR=$(HANDOFF) \
	    FLOW_CORNER=$$corner $(EXTRACTION) $(FLOW_LIB)/spef.tcl > $(HANDOFF)/logs/spef_$*_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/spef_$*_$$corner.log; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  awk '/^\*D_NET/ { total += $$3; nets++ } END { printf "%s %d %.6f\n", FILENAME, nets, total }' \
	    $(HANDOFF)/$*.$$corner.spef; \
	done | awk '{ print "handoff: " $$1 ", " $$2 " nets, " $$3 " pF"; nets[NR] = $$2; total[NR] = $$3 } \
	  END { exit !(NR == 3 && nets[1] > 0 && nets[1] == nets[2] && nets[2] == nets[3] \
	               && total[1] > total[2] && total[2] > total[3]) }' \
	  || { echo "handoff: $* parasitics do not differ by corner as slow > typ > fast"; exit 1; }
	@touch $@

# Drop, tap currents and electromigration of each level at the workload's power
$(HANDOFF)/%.power.txt: FORCE
	@mkdir -p $(HANDOFF)/logs
	@$(PYTHON) scripts/ir_report.py $* --run $(HANDOFF_RUN_$*) --out $@ > $(HANDOFF)/logs/power_$*.log 2>&1 \
	  || { cat $(HANDOFF)/logs/power_$*.log; exit 1; }
	@tail -n 1 $(HANDOFF)/logs/power_$*.log

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: slice slice-place slice-eco top top-place top-eco ci-flow early handoff handoff-views handoff-sdc-check \
  handoff-apb-check
slice: build/acq_slice/final.gds build/acq_slice/timing.done build/acq_slice/layout.png
slice-place: $(FLOW_BUILD)/acq_slice/4_1_gplace.odb
slice-eco: $(FLOW_BUILD)/acq_slice/9_eco.odb
top: build/acq_top/final.gds build/acq_top/timing.done build/acq_top/layout.png
top-place: $(FLOW_BUILD)/acq_top/4_1_gplace.odb
top-eco: $(FLOW_BUILD)/acq_top/9_eco.odb

build/acq_slice/placed.def: $(FLOW_BUILD)/acq_slice/4_1_gplace.odb

# The main partition through global placement, whose stage fails on the
# placement checks, then the equivalence of its netlist.
ci-flow: $(FLOW_BUILD)/acq_slice/eq/pass

# Constraints and taps of both levels before routing.
early: build/acq_slice/placed.def build/acq_top/synth.v
	@status=0; \
	$(SIGNOFF) run signoff/acq_slice.toml -j $(FLOW_THREADS) --early build/acq_slice/placed.def \
	  --out build/signoff/early_acq_slice || status=1; \
	$(SIGNOFF) run signoff/acq_top.toml -j $(FLOW_THREADS) --early build/acq_top/synth.v \
	  --out build/signoff/early_acq_top || status=1; \
	exit $$status

build/acq_top/synth.v: $(FLOW_BUILD)/acq_top/1_synth.v

# The views are collected in a second make, after both levels are built.
# HANDOFF_VARS can point that make at other results.
HANDOFF_VARS ?=
handoff: slice top
	@$(MAKE) --no-print-directory handoff-views $(HANDOFF_VARS)

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).spef.done $(HANDOFF)/$(level).power.txt)
	$(call handoff_block,acq_top)
	$(call handoff_block,acq_slice)
	$(handoff_sdc_check)
	@ls $(HANDOFF)

# The same check alone, on the constraints already in $(HANDOFF)
handoff-sdc-check:
	$(handoff_sdc_check)

# APB port slacks of the top's hand-off constraints, read with the hand-off
# netlist and slice views on the sign-off run's parasitics, against that run's
# own at slow and fast.
# HANDOFF_APB_SDC may hold %s for the corner.
HANDOFF_APB_SDC ?= $(HANDOFF_FROM)/acq_top/acq_top.func.%s.sdc
HANDOFF_APB_OUT ?= build/handoff-apb-check

handoff-apb-check:
	@APB_CHECK_FROM=$(HANDOFF_FROM) APB_CHECK_RUN=$(HANDOFF_RUN_acq_top) APB_CHECK_SDC=$(HANDOFF_APB_SDC) \
	  APB_CHECK_OUT=$(HANDOFF_APB_OUT) sta -no_splash -exit scripts/check_handoff_apb.tcl

# Drop estimate on the placed and clocked database, outside the main chain.
.PHONY: slice-ir
slice-ir: $(FLOW_BUILD)/acq_slice/5_cts.odb
	@FLOW_BLOCK=acq_slice FLOW_BUILD=$(FLOW_BUILD)/acq_slice FLOW_RESULT=build/acq_slice \
	  FLOW_SDC=$(acq_slice_SDC) FLOW_STAGE=5_cts $(PLACE_ROUTE) $(FLOW_LIB)/ir.tcl \
	  > $(FLOW_BUILD)/acq_slice/logs/ir.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/acq_slice/logs/ir.log; exit 1; }
	@grep -E 'Worst|Average|Total power|drop' $(FLOW_BUILD)/acq_slice/logs/ir.log
