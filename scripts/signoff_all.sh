#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh         every level to GDS, then every sign-off check
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs/status"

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
    grep -h -E '^(SIGNOFF|FIGURE|scan:|xprop:|strict_antenna:)' "$logs/$name.log" | sed 's/^/    /' || true
}

# ---------------------------------------------------------------- layouts and sign-off
# The partition first (the top is placed beside it, flow/Makefile
# channel-all). The partition's sign-off and own checks then run on its
# cores (8 to 14) while the top is built from its clock tree on 0 to 6.
# The final results are the ECO variants.
channel_dir=build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/eco
top_dir=build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/eco

step flow_channel make -C flow channel-all ${NUM_CORES:+NUM_CORES="$NUM_CORES"}

channel_checks() {
    step signoff_channel taskset -c 8-14 signoff run signoff/bpm_channel.toml -j 7
    step scan_channel taskset -c 8-14 scripts/dft/scan_shift.sh bpm_channel 6_final "$channel_dir/6_final.odb"
    step gates_channel taskset -c 8-14 scripts/dft/gate_check.sh bpm_channel "$channel_dir/6_final.odb"
    step floorplan_channel make -C flow bpm_channel-check STAGE=6_final FLOW_VARIANT=eco
}
channel_checks >"$logs/channel_checks.out" 2>&1 &
channel_pid=$!

step flow_top make -C flow top-all ${NUM_CORES:+NUM_CORES="$NUM_CORES"}
wait "$channel_pid"
cat "$logs/channel_checks.out"

# The top's sign-off runs on cores 0 to 6 while the project's own checks
# of the top run on 8 to 14; each reads only the final databases.
top_checks() {
    step scan_top taskset -c 8-14 scripts/dft/scan_shift.sh fireworm_bpm 6_final "$top_dir/6_final.odb" "$channel_dir/6_final.odb"
    step xprop taskset -c 8-14 scripts/dft/xprop.sh
    step gates_top taskset -c 8-14 scripts/dft/gate_check.sh fireworm_bpm "$top_dir/6_final.odb"
    step floorplan_top make -C flow fireworm_bpm-check STAGE=6_final FLOW_VARIANT=eco CPU_LIST=8-14
    step flat_timing taskset -c 8-14 scripts/flat_timing.sh --strict --channel "$channel_dir" --top "$top_dir"
    step mode_power taskset -c 8-14 scripts/power/mode_power.sh --strict --partition "$channel_dir/6_final.v" --top "$top_dir/6_final.v"
}
top_checks >"$logs/top_checks.out" 2>&1 &
checks_pid=$!

step signoff_top taskset -c 0-6 signoff run signoff/fireworm_bpm.toml -j 7

# The kit's antenna deck made strict, on the top's GDS with the
# partitions' and SRAMs' layouts in it (22 minutes on 7 threads for R23a's
# routed top)
step strict_antenna env THREADS=7 taskset -c 0-6 scripts/antenna/strict_antenna.sh \
    "$top_dir/6_final.gds" fireworm_bpm build/antenna/fireworm_bpm
wait "$checks_pid"
cat "$logs/top_checks.out"

# ---------------------------------------------------------------- tally
passed=$(grep -l pass "$logs"/status/* | wc -l)
failed=$(grep -l fail "$logs"/status/* | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
