# ------------------------------------------------------------------------------
# regress.mk : constrained-random regression of the testbench
# ------------------------------------------------------------------------------

# The testbench's regress run, one simulation per seed. The build is the
# bench's own, so that a seed repeats exactly under the sign-off build.
# RTL_FILES and BENCH_FILES can name a patched copy of the design and bench.
# REGRESS_ARGS goes to every seed, for example +regress_skip=64 to leave out
# the memory BIST rounds (one bit per round kind) or +regress_verbose.
# Seeds 601 to 620 came with release 1.5's fixes and never ran on an
# earlier release.
REGRESS_DIR     ?= build/regress
REGRESS_SEEDS   ?= 101 102 103 104 105 106 107 108 109 110 \
                   111 112 113 114 115 116 117 118 119 120 \
                   601 602 603 604 605 606 607 608 609 610 \
                   611 612 613 614 615 616 617 618 619 620
REGRESS_US      ?= 7000
REGRESS_RUNS    ?= bist_access bist_restart bist_inflight
REGRESS_JOBS    ?= 4
REGRESS_TIMEOUT ?= 1800
REGRESS_ARGS    ?=
REGRESS_DEFINES ?=
RTL_FILES       ?= $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES     ?= $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: regress regress-build

regress-build:
	rm -rf $(REGRESS_DIR)
	mkdir -p $(REGRESS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -DFUNCTIONAL -DUNIT_DELAY= $(REGRESS_DEFINES) --top-module acq_tb \
	  -Mdir $(REGRESS_DIR)/obj -o acq_tb -MAKEFLAGS "-j $(REGRESS_JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS) $(CELL_MODELS) > $(REGRESS_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(REGRESS_DIR)/build.log; exit 1; }

# A seed passes only with a clean exit, the bench's pass line, no failed
# check and the regression's closing counts. REGRESS_RUNS are the directed
# runs that reproduce faults the seeds have found, each on seed 1.
regress: regress-build
	@printf '%s\n' $(REGRESS_SEEDS) | xargs -P $(REGRESS_JOBS) -I SEED sh -c \
	  'timeout $(REGRESS_TIMEOUT) $(REGRESS_DIR)/obj/acq_tb +test=regress +seed=SEED +regress_us=$(REGRESS_US) \
	     $(REGRESS_ARGS) > $(REGRESS_DIR)/seed_SEED.log 2>&1; echo $$? > $(REGRESS_DIR)/seed_SEED.exit'
	@printf '%s\n' $(REGRESS_RUNS) | xargs -r -P $(REGRESS_JOBS) -I RUN sh -c \
	  'timeout 300 $(REGRESS_DIR)/obj/acq_tb +test=RUN +seed=1 > $(REGRESS_DIR)/RUN.log 2>&1; \
	   echo $$? > $(REGRESS_DIR)/RUN.exit'
	@failed=0; \
	for seed in $(REGRESS_SEEDS); do \
	  log=$(REGRESS_DIR)/seed_$$seed.log; \
	  status=$$(cat $(REGRESS_DIR)/seed_$$seed.exit 2>/dev/null || echo none); \
	  windows=$$(sed -n 's/.*regress: windows \([0-9]*\) against the model.*/\1/p' $$log); \
	  span=$$(sed -n 's/.*\$$finish at \([^;]*\);.*/\1/p' $$log); \
	  if [ "$$status" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|check failed' $$log \
	     && [ -n "$$windows" ]; then \
	    echo "regress: seed $$seed PASS, $$windows windows against the model, $$span simulated"; \
	  else \
	    echo "regress: seed $$seed FAIL, exit $$status: $$(grep -m 1 'check failed\|watchdog\|%Error\|Assertion' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for run in $(REGRESS_RUNS); do \
	  log=$(REGRESS_DIR)/$$run.log; \
	  status=$$(cat $(REGRESS_DIR)/$$run.exit 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|check failed' $$log; then \
	    echo "regress: run $$run PASS"; \
	  else \
	    echo "regress: run $$run FAIL, exit $$status: $$(grep -m 1 'check failed\|watchdog\|%Error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "regress: $$failed of $(words $(REGRESS_SEEDS) $(REGRESS_RUNS)) seeds and runs failed (logs in $(REGRESS_DIR))"; \
	[ $$failed -eq 0 ]
