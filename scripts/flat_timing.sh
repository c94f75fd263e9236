#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh         flat timing of the top and its partitions
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flat_timing
strict=0
# Cores of the two STA sessions (three threads each)
cpus=${FLAT_TIMING_CPUS:-8-10}
results() {
    echo "$root/build/flow/$1/results/ihp-sg13g2/$1/base"
}
top_results=$(results fireworm_bpm)
channel_results=$(results bpm_channel)

while [ $# -gt 0 ]; do
    case "$1" in
        --strict)  strict=1 ;;
        --work)    work=$(realpath -m "$2"); shift ;;
        --top)     top_results=$(realpath -m "$2"); shift ;;
        --channel) channel_results=$(realpath -m "$2"); shift ;;
        *) echo "flat_timing: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

fail() {
    echo "flat_timing: FAIL: $*" | tee -a "$work/report.txt" >&2
    exit 1
}

rm -rf "$work/run"
mkdir -p "$work/run"
: >"$work/report.txt"
run=$work/run

# ---------------------------------------------------------------- partition
# Each corner is timed on that corner's parasitics, as sign-off reads
# them: the ECO's last extraction with 12 % more wire capacitance at slow
# and 12 % less at fast (flow/scripts/eco_extract.tcl). A level without
# them, a base variant, is read from the kit's typical extraction at both
# corners, and the report says so.
corner_spef() {
    local dir=$1 corner=$2
    if [ -s "$dir/eco_after.$corner.spef" ]; then
        echo "$dir/eco_after.$corner.spef"
    else
        echo "$dir/6_final.spef"
    fi
}
channel_netlist=$channel_results/6_final.v
[ -s "$channel_netlist" ] || fail "no partition netlist $channel_netlist"
for corner in slow fast; do
    channel_spef=$(corner_spef "$channel_results" $corner)
    [ -s "$channel_spef" ] || fail "no partition SPEF $channel_spef"
    eval "channel_spef_$corner=\$channel_spef"
done
grep -qE '^module bpm_channel[ (]' "$channel_netlist" || fail "$channel_netlist has no module bpm_channel"

# ---------------------------------------------------------------- top
# Before the top is routed, its netlist and placement estimate come from
# the newest database, and every figure is an estimate.
parasitics=extracted
if [ -s "$top_results/6_final.v" ] && [ -s "$top_results/6_final.spef" ]; then
    top_stage=6_final
    top_netlist=$top_results/6_final.v
    top_spef_slow=$(corner_spef "$top_results" slow)
    top_spef_fast=$(corner_spef "$top_results" fast)
else
    top_stage=
    for stage in 5_route 5_2_route 5_1_grt 4_cts; do
        if [ -s "$top_results/$stage.odb" ]; then
            top_stage=$stage
            break
        fi
    done
    [ -n "$top_stage" ] || fail "no routed or clocked top database in $top_results"
    parasitics=estimated
    top_netlist=$run/top.v
    top_spef=$run/top.spef
    top_spef_slow=$top_spef
    top_spef_fast=$top_spef
    cat >"$run/top_export.tcl" <<EOF
read_db $top_results/$top_stage.odb
read_liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $channel_results/bpm_channel_slow.lib
source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[get_lib_cells -quiet */[\$master getName]] ne ""} continue
    set signal 0
    foreach terminal [\$master getMTerms] {
      if {[\$terminal getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!\$signal} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical $top_netlist
if {[grt::have_routes]} {
  estimate_parasitics -global_routing -spef_file $top_spef
} else {
  estimate_parasitics -placement -spef_file $top_spef
}
EOF
    taskset -c "$cpus" openroad -no_splash -no_init -threads 3 -exit "$run/top_export.tcl" >"$run/top_export.log" 2>&1 \
        || fail "netlist export from $top_stage.odb failed, see $run/top_export.log"
fi
[ -s "$top_netlist" ] || fail "no top netlist $top_netlist"
[ -s "$top_spef_slow" ] || fail "no top SPEF $top_spef_slow"
[ -s "$top_spef_fast" ] || fail "no top SPEF $top_spef_fast"
grep -q 'bpm_channel u_chan' "$top_netlist" || fail "$top_netlist instantiates no bpm_channel"

# ---------------------------------------------------------------- boundary nets
for corner in slow fast; do
    eval "top_spef=\$top_spef_$corner channel_spef=\$channel_spef_$corner"
    echo "$corner: top $top_spef, partition $channel_spef" | tee -a "$run/join.log"
    python3 "$root/scripts/flat_timing.py" "$top_spef" "$channel_spef" u_chan0,u_chan1,u_chan2,u_chan3 \
        "$run/top_joined.$corner.spef" "$run/channel_core.$corner.spef" | tee -a "$run/join.log" \
        || fail "SPEF join failed"
done

# ---------------------------------------------------------------- corners
for corner in slow fast; do
    CORNER=$corner WORK=$run ROOT=$root \
    TOP_NETLIST=$top_netlist TOP_SPEF=$run/top_joined.$corner.spef \
    CHANNEL_NETLIST=$channel_netlist CHANNEL_SPEF=$run/channel_core.$corner.spef \
        taskset -c "$cpus" sta -no_splash -threads 3 -exit "$root/scripts/flat_timing.tcl" >"$run/$corner.log" 2>&1 &
done
wait

for corner in slow fast; do
    grep -q "^flat_timing: $corner done" "$run/$corner.log" \
        || fail "$corner session did not finish: $(grep -m1 -E '^(FAIL|Error)' "$run/$corner.log")"
done

# ---------------------------------------------------------------- report
{
    echo "top      $top_stage ($parasitics parasitics)  $top_netlist"
    echo "channel  6_final (extracted parasitics)  $channel_netlist"
    echo "SPEF names not in the netlists: $(grep -c 'Warning 16[45]' "$run/slow.log")"
    cat "$run/join.log"
    for corner in slow fast; do
        echo
        echo "---- $corner"
        grep -E '^(latency|crossing)' "$run/$corner.log"
    done
    echo
    grep -h '^FIGURE' "$run/slow.log" "$run/fast.log"
} >>"$work/report.txt"

skew=$(grep -h -E '^FIGURE flat_(inward|outward)_skew_' "$run/slow.log" "$run/fast.log" \
    | awk '{ v = $3 < 0 ? -$3 : $3; if (v > worst) worst = v } END { printf "%.3f", worst }')
spread=$(grep -h '^FIGURE hierarchy_latency_spread_' "$run/slow.log" "$run/fast.log" \
    | awk '{ if ($3 > worst) worst = $3 } END { printf "%.3f", worst }')
setup=$(awk '/^FIGURE flat_setup_wns_ns/ { print $3 }' "$run/slow.log")
hold=$(awk '/^FIGURE flat_hold_wns_ns/ { print $3 }' "$run/fast.log")
{
    echo "FIGURE hierarchy_skew_ns $skew"
    echo "FIGURE hierarchy_latency_spread_ns $spread"
    [ "$parasitics" = estimated ] && echo "flat_timing: the top's parasitics are a placement estimate from $top_stage"
} >>"$work/report.txt"
grep -E '^(FIGURE|flat_timing)' "$work/report.txt"

# ---------------------------------------------------------------- limits
misses=0
awk -v s="$skew" 'BEGIN { exit !(s > 0.8) }' && { echo "flat_timing: skew across the hierarchy $skew ns is above 0.8 ns"; misses=1; }
awk -v s="$setup" 'BEGIN { exit !(s < 0) }' && { echo "flat_timing: setup slack $setup ns"; misses=1; }
awk -v s="$hold" 'BEGIN { exit !(s < 0) }' && { echo "flat_timing: hold slack $hold ns"; misses=1; }
if [ "$strict" = 1 ] && [ "$misses" = 1 ]; then
    echo "flat_timing: FAIL" | tee -a "$work/report.txt"
    exit 1
fi
exit 0
