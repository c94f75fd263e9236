#!/usr/bin/env bash
# ============================================================================
# ci.sh                  continuous integration steps and tally
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs/status"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo pass >"$logs/status/$name"
        printf 'ci: %-24s pass  %5d s\n' "$name" $((SECONDS - start))
    else
        echo fail >"$logs/status/$name"
        printf 'ci: %-24s FAIL  %5d s\n' "$name" $((SECONDS - start))
        tail -40 "$logs/$name.log" | sed 's/^/    /'
    fi
    grep -h -E '^(SIGNOFF|FIGURE)' "$logs/$name.log" | sed 's/^/    /' || true
}

tables_current() {
    python3 scripts/gen_tables.py
    git diff --exit-code -- rtl/chan_nco_table.svh rtl/chan_fir_coeffs.svh
}

channel_results=build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base
top_results=build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/base

# Flow steps run on cores 0-7 while the benches use the others.
flow_steps() {
    step channel_place make -C flow ci NUM_CORES=8 CPU_LIST=0-7
    step channel_early signoff run signoff/bpm_channel.toml --early "$channel_results/3_3_place_gp.odb" --out build/signoff/bpm_channel.early
    step channel_scan scripts/dft/scan_shift.sh bpm_channel 3_3_place_gp
    step top_synth make -C flow fireworm_bpm-synth NUM_CORES=8 CPU_LIST=0-7
    step top_early signoff run signoff/fireworm_bpm.toml --early "$top_results/1_2_yosys.v" --out build/signoff/fireworm_bpm.early
}

# ---------------------------------------------------------------- steps
step tables tables_current
step xprop scripts/dft/xprop.sh
step eco_pick scripts/eco_pick_test.sh
step strict_antenna scripts/antenna/strict_antenna_test.sh

flow_steps &
flow_job=$!

step channel_function taskset -c 8-14 signoff run signoff/bpm_channel.toml --only lock,design,bench --out build/signoff/bpm_channel.function
step top_function taskset -c 8-14 signoff run signoff/fireworm_bpm.toml --only lock,design,bench --out build/signoff/fireworm_bpm.function
step top_mutants taskset -c 8-14 signoff run signoff/fireworm_bpm.toml --only coverage,mutants -j 7 --out build/signoff/fireworm_bpm.mutants

wait "$flow_job"

# ---------------------------------------------------------------- tally
passed=$(grep -l pass "$logs"/status/* | wc -l)
failed=$(grep -l fail "$logs"/status/* | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
