#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_capture_sim.sh : scan capture simulation of the routed netlists
# ------------------------------------------------------------------------------
set -u

tools_mk=${TOOLS_MK:-tools/tools.mk}
base=${SCAN_CAPTURE_DIR:-build/checks/scan_capture}
slice_netlist=${SLICE_NETLIST:-build/acq_slice/final.v}
slice_chains=${SLICE_CHAINS:-build/acq_slice/scan_chains.txt}
slice_reference=${SLICE_REFERENCE:-build/flow/acq_slice/1_synth.v}
top_netlist=${TOP_NETLIST:-build/acq_top/final.v}
top_chains=${TOP_CHAINS:-build/acq_top/scan_chains.txt}
top_reference=${TOP_REFERENCE:-build/flow/acq_top/1_synth.v}
excluded=${SCAN_CAPTURE_EXCLUDED:-tests/cases/scan_capture_excluded.txt}
patterns=${SCAN_CAPTURE_PATTERNS:-64}
seed=${SCAN_CAPTURE_SEED:-1}
time_limit=${SCAN_CAPTURE_TIMEOUT:-1200}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# CLASSIFY=1 rewrites the excluded list from the netlists instead of running.
classify=${CLASSIFY:-0}

levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
    levels=(acq_slice acq_top)
fi

memories=(1P_512x64 1P_512x32 1P_256x64 2P_512x32)
cell_models=(--cell-model "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for memory in "${memories[@]}"; do
    cell_models+=(--cell-model "$kit/sg13g2_sram/verilog/RM_IHPSG13_${memory}_c2_bm_bist.v")
done

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------
run_level() {
    local level=$1
    local work=$base/$level
    local netlists=()
    local required=()
    local design=(--top "$level")

    case $level in
        acq_slice)
            netlists=("$slice_netlist")
            design+=(--chains "$slice_chains" --netlist "$slice_netlist" --reference "$slice_reference")
            required=("$slice_netlist" "$slice_chains" "$slice_reference")
            ;;
        acq_top)
            netlists=("$top_netlist" "$slice_netlist")
            design+=(--chains "$top_chains" --netlist "$top_netlist" --netlist "$slice_netlist"
                     --reference "$top_reference" --reference "$slice_reference")
            for slice in 0 1 2 3; do
                design+=(--block "u_slice$slice:$slice_chains:$((4 * slice))")
            done
            required=("$top_netlist" "$top_chains" "$top_reference" "$slice_netlist" "$slice_chains"
                      "$slice_reference")
            ;;
        *)
            echo "scan-capture: $level FAIL: unknown level (acq_slice or acq_top)"
            return 1
            ;;
    esac
    design+=("${cell_models[@]}")

    for file in "${required[@]}"; do
        if [ ! -s "$file" ]; then
            echo "scan-capture: $level FAIL: $file is missing; run the $level flow first"
            return 1
        fi
    done

    if [ "$classify" = 1 ]; then
        python3 scripts/scan_capture.py classify "${design[@]}" --out "$excluded"
        return
    fi
    if [ ! -s "$excluded" ]; then
        echo "scan-capture: $level FAIL: excluded list $excluded is missing"
        return 1
    fi

    rm -rf "$work"
    mkdir -p "$work"
    if ! python3 scripts/scan_capture.py bench "${design[@]}" --out "$work"; then
        echo "scan-capture: $level FAIL: no bench from the netlists and chain files"
        return 1
    fi

    # Sources, then the kit's models of the memories and cells
    {
        echo "+incdir+$work"
        echo "+patterns=$patterns"
        echo tb/acq_scan_capture_tb.sv
        printf '%s\n' "${netlists[@]}"
        echo "$work/reference.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        for memory in "${memories[@]}"; do
            echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_${memory}_c2_bm_bist.v"
        done
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    } > "$work/files.f"

    # The simulator's command line is SIM_GATE_LEVEL in the tools include.
    local start=$SECONDS
    timeout "$time_limit" \
    make -s --no-print-directory -f "$tools_mk" -f - scan-capture \
        SIM_FILES="$work/files.f" SIM_TOP=acq_scan_capture_tb SIM_SEED="$seed" \
        > "$work/sim.log" 2>&1 <<'MAKEFILE'
scan-capture:
	$(if $(SIM_GATE_LEVEL),,$(error SIM_GATE_LEVEL is not set))
	$(SIM_GATE_LEVEL)
MAKEFILE
    local status=$?
    local seconds=$((SECONDS - start))
    if [ "$status" -eq 124 ]; then
        echo "scan-capture: $level time-out after ${seconds} s (limit ${time_limit} s)"
    fi

    # A level passes only with a clean exit and the verdict on the bench's lines.
    if ! python3 scripts/scan_capture.py verdict "${design[@]}" --out "$work" \
            --excluded "$excluded" --log "$work/sim.log" --patterns $((patterns + 2)); then
        echo "scan-capture: $level FAIL (exit $status, ${seconds} s, log $work/sim.log)"
        return 1
    fi
    if [ "$status" -ne 0 ]; then
        echo "scan-capture: $level FAIL: simulation exit $status after ${seconds} s (log $work/sim.log)"
        return 1
    fi
    echo "scan-capture: $level simulated in ${seconds} s"
}

# ------------------------------------------------------------------------------
# Every level asked for
# ------------------------------------------------------------------------------
failed=0
for level in "${levels[@]}"; do
    run_level "$level" || failed=1
done
exit $failed
