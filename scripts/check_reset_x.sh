#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_reset_x.sh : four-state reset simulation of acq_top
# ------------------------------------------------------------------------------
set -u

tools_mk=${TOOLS_MK:-tools/tools.mk}
work=${RESET_X_DIR:-build/checks/reset_x}
sources=${RESET_X_SOURCES:-.}
mkdir -p "$work"

# Sources, package first, then the kit's models of the memories and cells.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
{
    echo "$sources/rtl/acq_pkg.sv"
    ls "$sources"/rtl/*.sv | grep -v '/acq_pkg.sv$'
    echo "$sources/tb/acq_reset_x_tb.sv"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for memory in 1P_512x64 1P_512x32 1P_256x64 2P_512x32; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_${memory}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$work/files.f"

# The simulator's command line is SIM_FOUR_STATE in the tools include.
make -s --no-print-directory -f "$tools_mk" -f - reset-x \
    SIM_FILES="$work/files.f" SIM_TOP=acq_reset_x_tb SIM_SEED=1 \
    > "$work/sim.log" 2>&1 <<'MAKEFILE'
reset-x:
	$(if $(SIM_FOUR_STATE),,$(error SIM_FOUR_STATE is not set))
	$(SIM_FOUR_STATE)
MAKEFILE
status=$?

# A run passes only with a clean exit and the bench's own closing line.
tail -n 20 "$work/sim.log"
if [ "$status" -ne 0 ] || ! grep -qx 'RESET-X PASS' "$work/sim.log"; then
    echo "check_reset_x: FAIL (exit $status, log $work/sim.log)"
    exit 1
fi
echo "check_reset_x: PASS"
