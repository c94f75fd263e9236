#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh         every level to GDS, then every sign-off check
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs/status"
cores=${NUM_CORES:-8}

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo pass >"$logs/status/$name"
        printf 'signoff: %-22s pass  %6d s\n' "$name" $((SECONDS - start))
    else
        echo fail >"$logs/status/$name"
        printf 'signoff: %-22s FAIL  %6d s\n' "$name" $((SECONDS - start))
        tail -20 "$logs/$name.log" | sed 's/^/    /'
    fi
    grep -h -E '^(SIGNOFF|FIGURE|scan:|xprop:)' "$logs/$name.log" | sed 's/^/    /' || true
}

# ---------------------------------------------------------------- layouts
step flow make -C flow all ${NUM_CORES:+NUM_CORES="$NUM_CORES"}

# ---------------------------------------------------------------- sign-off command, partition first
step signoff_channel signoff run signoff/bpm_channel.toml -j "$cores"
step signoff_top signoff run signoff/fireworm_bpm.toml -j "$cores"

# ---------------------------------------------------------------- project checks
# The final results are the ECO variants
channel_dir=build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/eco
top_dir=build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/eco
step scan_channel scripts/dft/scan_shift.sh bpm_channel 6_final "$channel_dir/6_final.odb"
step scan_top scripts/dft/scan_shift.sh fireworm_bpm 6_final "$top_dir/6_final.odb" "$channel_dir/6_final.odb"
step xprop scripts/dft/xprop.sh
step gates_channel scripts/dft/gate_check.sh bpm_channel "$channel_dir/6_final.odb"
step gates_top scripts/dft/gate_check.sh fireworm_bpm "$top_dir/6_final.odb"
step floorplan_channel make -C flow bpm_channel-check STAGE=6_final FLOW_VARIANT=eco
step floorplan_top make -C flow fireworm_bpm-check STAGE=6_final FLOW_VARIANT=eco
step flat_timing scripts/flat_timing.sh --strict --channel "$channel_dir" --top "$top_dir"
channel_final=$channel_dir/6_final.v
top_final=$top_dir/6_final.v
step mode_power scripts/power/mode_power.sh --strict --partition "$channel_final" --top "$top_final"

# ---------------------------------------------------------------- tally
passed=$(grep -l pass "$logs"/status/* | wc -l)
failed=$(grep -l fail "$logs"/status/* | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
