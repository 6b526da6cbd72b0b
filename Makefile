# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off of Bingen-ACQ
# ------------------------------------------------------------------------------

SHELL    := /bin/bash
SIGNOFF  ?= signoff
JOBS     ?= 8
PYTHON   ?= python3

include mk/flow.mk
include mk/reset_apb.mk
include mk/review.mk
include mk/regress.mk
include mk/scan_capture.mk

.PHONY: all test ci test-rest function bench widths checks early-all signoff signoff-slice \
        signoff-top own-checks flat-timing scan-sim reset-sim reset-domains em antenna-strict lint clean \
        model model-expected width-study mbist-unit long-cases spare-reach metal-ties unclocked-check \
        layout-utilization kept-pins

all: handoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The README's test command. The testbench with coverage and mutants through
# sign-off, its runs at widths 53 and 64 and with the long model cases, the
# slice's flow through global placement with the equivalence proof of its
# netlist, the early constraint check of both levels, the floorplan and scan
# rules, the four-state reset check, the reset domains of both synthesized
# levels, the reference model's cases, the memory BIST unit test, and the
# directed review and reset-handshake cases. The sign-off function check runs
# beside the others, which run one after another; each takes JOBS threads.
TEST_REST := widths long-cases ci-flow early checks reset-sim reset-domains model mbist-unit review-cases reset-apb

test ci:
	$(MAKE) --no-print-directory -j2 -Oline function test-rest

test-rest:
	$(MAKE) --no-print-directory -j1 $(TEST_REST)

function:
	$(SIGNOFF) run signoff/acq_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function

bench:
	$(SIGNOFF) run signoff/acq_top.toml -j $(JOBS) --only lock,design,bench \
	  --out build/signoff/bench

# The testbench's symbol-parity, smoke and workload runs at an odd width
# (design review R1) and at the planned width of 64, beside the built 48.
OTHER_WIDTHS := 53 64
widths: $(addprefix width,$(OTHER_WIDTHS))

width%:
	mkdir -p build/$@
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -DACQ_CORR_WIDTH=$* -DFUNCTIONAL -DUNIT_DELAY= --top-module acq_tb \
	  -Mdir build/$@/obj -o acq_tb_w$* -MAKEFLAGS "-j $(JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(shell $(PYTHON) -c "import json;d=json.load(open('design.json'));print(' '.join(d['files']+d['bench']['files']))") \
	  $(SRAM_MODELS) $(CELL_MODELS) > build/$@/build.log 2>&1
	for test in symbols smoke workload; do \
	  build/$@/obj/acq_tb_w$* +test=$$test +seed=3 +period_ns=8.695 > build/$@/$$test.log 2>&1 & \
	done; wait
	for test in symbols smoke workload; do \
	  grep -q '^BENCH PASS' build/$@/$$test.log && ! grep -q 'BENCH FAIL' build/$@/$$test.log \
	    && echo "$@: $$test passed" || { echo "$@: $$test FAILED"; tail -n 5 build/$@/$$test.log; exit 1; }; \
	done
	grep -h '^FIGURE realtime_hypotheses' build/$@/workload.log

# Model cases too long for the bench's 40 s, each after the smoke run at the
# built width. Every window of a case must reach its comparison with the
# committed beats.
LONG_CASES     := weak_rounding
LONG_CASES_DIR ?= build/long-cases

long-cases:
	mkdir -p $(LONG_CASES_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module acq_tb \
	  -Mdir $(LONG_CASES_DIR)/obj -o acq_tb -MAKEFLAGS "-j $(JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(shell $(PYTHON) -c "import json;d=json.load(open('design.json'));print(' '.join(d['files']+d['bench']['files']))") \
	  $(SRAM_MODELS) $(CELL_MODELS) > $(LONG_CASES_DIR)/build.log 2>&1
	for name in $(LONG_CASES); do \
	  log=$(LONG_CASES_DIR)/$$name.log; \
	  timeout 300 $(LONG_CASES_DIR)/obj/acq_tb +test=smoke +case=$$name +seed=1 +period_ns=8.695 > $$log 2>&1; \
	  windows=$$(grep -c '^window ' tests/cases/$$name.expected); \
	  grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && [ $$windows -gt 0 ] \
	    && [ $$(grep -c "case $$name window [0-9]*: beats" $$log) -eq $$windows ] \
	    && echo "$@: $$name passed, $$windows window(s)" || { echo "$@: $$name FAILED"; tail -n 5 $$log; exit 1; }; \
	done

checks: build/acq_slice/placed.def
	$(PYTHON) scripts/check_floorplan.py acq_slice

reset-sim:
	scripts/check_reset_x.sh

# Every register of a clock domain is reset from the same ports.
reset-domains: build/acq_top/synth.v
	sta -no_splash -exit scripts/check_reset_domains.tcl

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------
# The slice synthesized at each accepted correlator width, for the choice of
# CORR_WIDTH nearest the planned cell count. Cells are counted in the netlist.
WIDTH_STUDY := 48 52 56 60 64
width-study:
	@for width in $(WIDTH_STUDY); do \
	  dir=build/width-study/w$$width; rm -rf $$dir; mkdir -p $$dir/reports $$dir/stages; \
	  FLOW_BLOCK=acq_slice FLOW_BUILD=$$dir FLOW_SDC=$(acq_slice_SDC) FLOW_RTL="$(acq_slice_RTL)" \
	    FLOW_MACROS="$(acq_slice_MACROS)" FLOW_DEFINES=ACQ_CORR_WIDTH=$$width $(SYNTHESIS) > $$dir/synth.log 2>&1 \
	    || { echo "width-study: W = $$width, synthesis failed"; exit 1; }; \
	  cells=$$(grep -c '^ *sg13g2_' $$dir/1_synth.v); macros=$$(grep -c '^ *RM_IHPSG13_' $$dir/1_synth.v); \
	  [ "$$cells" -gt 0 ] && [ "$$macros" -eq 4 ] || { echo "width-study: W = $$width, netlist unreadable"; exit 1; }; \
	  echo "width-study: W = $$width  $$cells cells  $$macros macros"; \
	done

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------
# The model driver runs every case of tests/cases, and its results must equal
# the committed expectations.
MODEL_DIR      := build/model
MODEL_FILES     = $(abspath $(MODEL_DIR))/files.f
MODEL_SOURCES  ?= model/acq_model.sv model/acq_case.sv model/acq_model_cases.sv
MODEL_CASE_DIR ?= tests/cases
MODEL_CASES    := $(sort $(basename $(notdir $(wildcard $(MODEL_CASE_DIR)/*.case))))
MODEL_EXPECTED ?= $(MODEL_CASE_DIR)
MODEL_ROOT     ?= .

# One case, named by the shell variable name. A run counts only with a clean
# exit, the driver's closing line, its summary, two beats and two grids a window.
model_run = out=$(abspath $(MODEL_DIR))/$$name; rm -rf $$out; mkdir -p $$out; \
  ( cd $(MODEL_ROOT) && $(SIM_MODEL) +case=tests/cases/$$name.case +out=$$out > $$out/sim.log 2>&1 ) \
  && grep -qx 'MODEL DONE' $$out/sim.log && [ -s $$out/$$name.expected ] \
  && windows=$$(grep -c '^window ' $$out/$$name.expected) && [ $$windows -gt 0 ] \
  && [ $$(grep -c . $$out/beats.hex) -eq $$((2 * windows)) ] \
  && [ $$(ls $$out/window*.noncoherent $$out/window*.coherent | wc -l) -eq $$((2 * windows)) ]

$(MODEL_FILES): $(MODEL_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $^) > $@

model: $(MODEL_FILES)
	@[ -n "$(MODEL_CASES)" ] || { echo "model: no case in tests/cases"; exit 1; }
	@failed=0; \
	for name in $(MODEL_CASES); do \
	  expected=$(MODEL_EXPECTED)/$$name.expected; \
	  if ! { $(model_run); }; then \
	    echo "model: $$name FAILED, no complete result ($$(grep -m 1 -i 'fatal\|error' $$out/sim.log))"; failed=1; \
	  elif [ ! -f $$expected ]; then \
	    echo "model: $$name FAILED, $$expected is missing"; failed=1; \
	  elif ! cmp -s $$expected $$out/$$name.expected; then \
	    echo "model: $$name FAILED, differs from $$expected: $$(diff $$expected $$out/$$name.expected | grep '^[<>]' | head -n 2 | tr '\n' ' ')"; \
	    failed=1; \
	  else \
	    echo "model: $$name passed, $$windows window(s)"; \
	  fi; \
	done; \
	exit $$failed

# Rewrites the committed expectations, after a change of a case or the model.
model-expected: $(MODEL_FILES)
	@[ -n "$(MODEL_CASES)" ] || { echo "model-expected: no case in tests/cases"; exit 1; }
	@for name in $(MODEL_CASES); do \
	  if { $(model_run); }; then \
	    cp $$out/$$name.expected tests/cases/$$name.expected; \
	    echo "model-expected: tests/cases/$$name.expected written"; \
	  else \
	    echo "model-expected: $$name FAILED (log $$out/sim.log)"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Memory BIST unit test
# ------------------------------------------------------------------------------
# Both controllers with their memory wrappers, and then the whole top at its
# mbist_done and mbist_fail ports, fault-free and with one stuck bit in one
# memory at a time. The testbench's fault models take the place of the kit's
# macro cores.
MBIST_UNIT_DIR    ?= build/mbist-unit
MBIST_FAULT_CORES  = tb/acq_sram_1p_fault_model.sv tb/acq_sram_2p_fault_model.sv \
                     $(addprefix $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_, 1P_512x64_c2_bm_bist.v \
                       1P_512x32_c2_bm_bist.v 1P_256x64_c2_bm_bist.v 2P_512x32_c2_bm_bist.v)
MBIST_FILES_controllers = rtl/acq_pkg.sv rtl/acq_mbist.sv rtl/acq_sram_1p.sv rtl/acq_sram_2p.sv \
                          $(MBIST_FAULT_CORES) tb/acq_mbist_tb.sv
MBIST_FILES_top         = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))") \
                          $(MBIST_FAULT_CORES) $(CELL_MODELS) tb/acq_mbist_top_tb.sv
MBIST_RUNS_controllers := 11
MBIST_RUNS_top         := 4

mbist-unit: mbist-unit-controllers mbist-unit-top

mbist-unit-controllers: SIM_TOP = acq_mbist_tb
mbist-unit-top:         SIM_TOP = acq_mbist_top_tb
mbist-unit-%: SIM_FILES = $(MBIST_UNIT_DIR)/$*/files.f
mbist-unit-%: SIM_SEED  = 1
mbist-unit-%:
	rm -rf $(MBIST_UNIT_DIR)/$*
	mkdir -p $(MBIST_UNIT_DIR)/$*
	printf '%s\n' +define+FUNCTIONAL $(MBIST_FILES_$*) > $(SIM_FILES)
	@log=$(MBIST_UNIT_DIR)/$*/sim.log; status=0; \
	timeout 300 $(SIM_UNIT) > $$log 2>&1 || status=$$?; \
	runs=$$(grep -c '^run [0-9]* ' $$log); \
	if [ $$status -ne 0 ] || [ $$runs -ne $(MBIST_RUNS_$*) ] || ! grep -qx 'MBIST-UNIT PASS' $$log; then \
	  echo "$@: FAILED, exit $$status, $$runs of $(MBIST_RUNS_$*) runs (log $$log)"; \
	  grep -m 5 'check failed\|error\|FAIL' $$log; \
	  exit 1; \
	fi; \
	grep '^run [0-9]* ' $$log; \
	echo "$@: passed, $$runs runs"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the flow's timing repair round
# included, then the sign-off command on each level and the project's own
# checks.
signoff: signoff-slice signoff-top own-checks

# SIGNOFF_ARGS takes --record or --release for a whole run.
SIGNOFF_ARGS ?=

signoff-slice: slice slice-eco
	$(SIGNOFF) run signoff/acq_slice.toml -j $(JOBS) $(SIGNOFF_ARGS)

signoff-top: top top-eco
	$(SIGNOFF) run signoff/acq_top.toml -j $(JOBS) $(SIGNOFF_ARGS)

own-checks: flat-timing scan-sim scan-capture reset-sim reset-domains em antenna-strict handoff-apb-check \
            spare-reach metal-ties unclocked-check layout-utilization kept-pins
	$(PYTHON) scripts/check_floorplan.py acq_slice
	$(PYTHON) scripts/check_floorplan.py acq_top

flat-timing:
	sta -no_splash -exit scripts/flat_timing.tcl

scan-sim:
	scripts/scan_shift_sim.sh

em:
	$(PYTHON) scripts/check_em.py acq_slice
	$(PYTHON) scripts/check_em.py acq_top

# Spare groups and revision ties of the routed levels. SPARE_FROM holds
# LEVEL/final.def, final.odb and the slice's timing view, and SPARE_SETUP
# each level's flow settings.
SPARE_FROM  ?= build
SPARE_SETUP ?= flow
SPARE_OUT   ?= build/spare-checks
SPARE_LEVELS := acq_slice acq_top

spare-reach:
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  $(PYTHON) scripts/check_spares.py reach $$level --def $(SPARE_FROM)/$$level/final.def \
	    --setup $(SPARE_SETUP)/$$level/setup.tcl || status=1; \
	done; \
	exit $$status

# The revision ties lie in the top's register file only.
metal-ties:
	$(PYTHON) scripts/check_spares.py ties acq_top --def $(SPARE_FROM)/acq_top/final.def \
	  --setup $(SPARE_SETUP)/acq_top/setup.tcl

# Only the spare flops may lack a clock, one in each group.
unclocked-check:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  log=$(SPARE_OUT)/unclocked_$$level.log; \
	  UNCLOCKED_LEVEL=$$level UNCLOCKED_FROM=$(SPARE_FROM) UNCLOCKED_SETUP=$(SPARE_SETUP)/$$level/setup.tcl \
	    UNCLOCKED_OUT=$(SPARE_OUT) $(PLACE_ROUTE) scripts/check_unclocked.tcl > $$log 2>&1; \
	  code=$$?; \
	  grep '^PASS\|^FAIL\|^unclocked-check' $$log; \
	  if [ $$code -ne 0 ] || ! grep -qx "unclocked-check $$level: PASS" $$log; then \
	    echo "unclocked-check $$level: FAIL, exit $$code (log $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Outline and signal pins of both levels as releases 1.1 and 1.2 had them
kept-pins:
	$(PYTHON) scripts/check_kept_pins.py acq_slice $(SPARE_FROM)/acq_slice/final.def flow/acq_slice/pins_kept.tcl
	$(PYTHON) scripts/check_kept_pins.py acq_top $(SPARE_FROM)/acq_top/final.def flow/acq_top/pins_kept.tcl

# Share of the rows in logic, spares and decaps
layout-utilization:
	$(PYTHON) scripts/layout_utilization.py acq_slice --def $(SPARE_FROM)/acq_slice/final.def
	$(PYTHON) scripts/layout_utilization.py acq_top --def $(SPARE_FROM)/acq_top/final.def

# The top's layout, slices included, under antenna rules that count a diode
# only from the layer that joins it (about 12 minutes on 4 threads).
antenna-strict: build/acq_top/final.gds
	scripts/check_antenna_strict.sh acq_top

# Slow-corner delay that an enable fix made of spare cells adds, for each
# distance to a group. It informs the spare plan and is not one of the checks
# above.
.PHONY: spare-fix-delay
spare-fix-delay:
	sta -no_splash -exit scripts/spare_fix_delay.tcl

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/, \
                 RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD +define+FUNCTIONAL --top-module acq_top \
	  $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))") \
	  $(SRAM_MODELS) $(CELL_MODELS)

clean:
	rm -rf build/*
