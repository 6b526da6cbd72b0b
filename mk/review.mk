# ------------------------------------------------------------------------------
# review.mk : directed cases of the functional reviews
# ------------------------------------------------------------------------------

# Each case of tb/review is built and run on its own and judged at the top's
# ports. A case passes only with a clean exit and its single pass line. A
# failed build or a run without a verdict counts as a failure. RTL_FILES can
# name a patched copy of the RTL, and REVIEW_DEFINES takes the harness's
# forced fault (REVIEW_WRONG_ID). Each case's compiled model is deleted once
# it has run, leaving its build and run logs, so that the nineteen cases need
# the disk of one (about 160 MB, against 3 GB kept); REVIEW_KEEP=1 keeps them.
REVIEW_DIR     ?= build/review-cases
REVIEW_CASES   ?= bist_after_done bist_short_request bist_table_access bist_code_after_done \
                  sample_reset_last_chunk core_reset_after_answer apb_reset_table_read \
                  bist_command_drop bist_access_states bist_request_pulses bist_sample_reset_drop \
                  reset_after_answer_sweep sample_reset_edge_sweep bist_done_timing apb_latency_resets \
                  bist_window_states bist_apb_handshake bist_resets overrun_slot_limit
REVIEW_WIDTH   ?= 48
REVIEW_JOBS    ?= 2
REVIEW_SEED    ?= 3
REVIEW_TIMEOUT ?= 600
REVIEW_DEFINES ?=
REVIEW_KEEP    ?= 0
RTL_FILES      ?= $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: review-cases

review-cases:
	@[ -n "$(strip $(RTL_FILES))" ] || { echo "review-cases: no RTL files"; exit 1; }
	@mkdir -p $(REVIEW_DIR)
	@failed=0; \
	for name in $(REVIEW_CASES); do \
	  out=$(REVIEW_DIR)/$$name; \
	  rm -rf $$out; \
	  mkdir -p $$out; \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	         --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	         -DACQ_CORR_WIDTH=$(REVIEW_WIDTH) -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(REVIEW_DEFINES)) \
	         --top-module $$name -j $(REVIEW_JOBS) -Itb/review -Mdir $$out/obj -o $$name \
	         -MAKEFLAGS "-j $(REVIEW_JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	         $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) tb/review/$$name.sv > $$out/build.log 2>&1; then \
	    echo "review-cases: CASE $$name FAIL: build failed (log $$out/build.log)"; \
	    grep -m 3 '%Error' $$out/build.log; \
	    failed=$$((failed + 1)); \
	    [ "$(REVIEW_KEEP)" = 1 ] || rm -rf $$out/obj; \
	    continue; \
	  fi; \
	  status=0; \
	  timeout $(REVIEW_TIMEOUT) $$out/obj/$$name +verilator+seed+$(REVIEW_SEED) > $$out/sim.log 2>&1 || status=$$?; \
	  [ "$(REVIEW_KEEP)" = 1 ] || rm -rf $$out/obj; \
	  lines=$$(grep -c '^CASE ' $$out/sim.log); \
	  verdict=$$(grep -m 1 "^CASE $$name \(PASS\|FAIL\)" $$out/sim.log); \
	  if [ $$status -eq 0 ] && [ $$lines -eq 1 ] && [ "$$verdict" = "CASE $$name PASS" ]; then \
	    echo "review-cases: $$verdict"; \
	  elif [ -n "$$verdict" ] && [ "$$verdict" != "CASE $$name PASS" ]; then \
	    echo "review-cases: $$verdict"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "review-cases: CASE $$name FAIL: no verdict, exit $$status, $$lines verdict lines (log $$out/sim.log)"; \
	    grep -m 3 '%Error\|%Fatal\|Assertion' $$out/sim.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "review-cases: $$failed of $(words $(REVIEW_CASES)) cases failed (logs in $(REVIEW_DIR))"; \
	[ $$failed -eq 0 ]
