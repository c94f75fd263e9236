#!/usr/bin/env bash
# ============================================================================
# run.sh                 build the top-level testbench and run every test
# ============================================================================
#
# Usage: tb/run.sh [test plusargs ...]
# With no arguments every run of the bench is made. +test=marker_close runs
# the first close-marker case of the marker run alone, and +test=gain_acc
# the ACC read case of the gain run once the windows are full. DUT_FILES
# replaces the RTL file list, for a build against another netlist or a port
# stub.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
stdcell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# RTL in the order of design.json
default_rtl=$(cd "$root" && python3 -c 'import json; print(" ".join("rtl/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
dut_files=${DUT_FILES:-$default_rtl}

runs=(
    "+test=workload"
    "+test=orbit"
    "+test=idle"
    "+test=adc_reset"
    "+test=apb_reset"
    "+test=modes"
    "+test=marker"
    "+test=gain"
    "+test=blank_dwell"
    "+test=readout"
    "+test=random +seed=1"
    "+test=random +seed=2"
)
if [ $# -gt 0 ]; then
    runs=("$*")
fi

# ---------------------------------------------------------------- build
mkdir -p "$build"
verilator --binary --timing -j 4 --threads 1 -DSRAM_ENABLE_CHECK \
    --top-module fireworm_bpm_tb --Mdir "$build/obj" -o bench \
    --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    +incdir+"$root/rtl" \
    "$stdcell_dir/sg13g2_udp.v" "$stdcell_dir/sg13g2_stdcell.v" \
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    $(for f in $dut_files; do case $f in /*) echo "$f" ;; *) echo "$root/$f" ;; esac; done) \
    "$root/model/bpm_model_pkg.sv" \
    "$root/tb/fireworm_bpm_tb.sv" \
    "$root/tb/sram_enable_assert.sv" \
    > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# ---------------------------------------------------------------- runs
status=0
total_start=$(date +%s.%N)
cd "$root"
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" $run +period_ns=8.5 > "$build/$name.log" 2>&1 || true
    end=$(date +%s.%N)
    # Verilator's own closing report lines start with a dash
    result=$(grep -v '^- ' "$build/$name.log" | tail -1)
    printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$result"
    grep -h '^FIGURE' "$build/$name.log" | sed 's/^/    /'
    if [ "$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$name.log"; then
        status=1
    fi
done
printf '%-28s %6.1f s\n' "all runs" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
