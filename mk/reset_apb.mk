# ------------------------------------------------------------------------------
# reset_apb.mk : APB transfers around a core reset
# ------------------------------------------------------------------------------
# RTL_FILES can name a patched copy of the RTL, RESET_APB_ARGS takes the
# testbench's plusargs and RESET_APB_DEFINES its forced faults.

RESET_APB_DIR     ?= build/reset-apb
RESET_APB_ARGS    ?=
RESET_APB_DEFINES ?=
RTL_FILES         ?= $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: reset-apb

reset-apb:
	rm -rf $(RESET_APB_DIR)/obj
	mkdir -p $(RESET_APB_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RESET_APB_DEFINES)) --top-module acq_reset_apb_tb \
	  -Mdir $(RESET_APB_DIR)/obj -o acq_reset_apb_tb -MAKEFLAGS "-j $(JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) tb/acq_reset_apb_tb.sv > $(RESET_APB_DIR)/build.log 2>&1 \
	  || { echo "reset-apb: build FAILED (log $(RESET_APB_DIR)/build.log)"; grep -m 5 '%Error' $(RESET_APB_DIR)/build.log; exit 1; }
	@log=$(RESET_APB_DIR)/sim.log; status=0; \
	timeout 600 $(RESET_APB_DIR)/obj/acq_reset_apb_tb $(RESET_APB_ARGS) > $$log 2>&1 || status=$$?; \
	grep -m 20 '^FAIL\|bench error' $$log; \
	grep '^FIGURE reset_apb_faults' $$log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "reset-apb: passed ($$(grep -m 1 '^cases' $$log))"; \
	else \
	  echo "reset-apb: FAILED, exit $$status (log $$log)"; exit 1; \
	fi
