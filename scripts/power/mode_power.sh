#!/usr/bin/env bash
# ============================================================================
# mode_power.sh          mode power from gate-level activity
# ============================================================================

# A missed target fails the script only with --strict. Each level's netlist
# and SPEF are the flow's routed results by default. --partition, --top and
# their --*-spef options take other files, and --wire-load zero reads no
# SPEF. --source flow, own or auto takes synthesized netlists instead: the
# flow's when the flow synthesized them from rtl/, a Yosys run of rtl/
# otherwise. --reuse-activity takes the activity files of the last run in
# the work folder instead of simulating again, --activity those of another
# work folder whose netlists are the same.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts/power
work=$root/build/power
strict=0
reuse=0
source_choice=routed
wire_load=extracted
activity_from=
window=7000
settle=2200
partition_netlist=
top_netlist=
partition_spef=
top_spef=

while [ $# -gt 0 ]; do
    case "$1" in
        --strict)         strict=1 ;;
        --reuse-activity) reuse=1 ;;
        --activity)       activity_from=$2; reuse=1; shift ;;
        --wire-load)      wire_load=$2; shift ;;
        --partition-spef) partition_spef=$2; shift ;;
        --top-spef)       top_spef=$2; shift ;;
        --source)         source_choice=$2; shift ;;
        --window)         window=$2; shift ;;
        --settle)         settle=$2; shift ;;
        --work)           work=$2; shift ;;
        --partition)      partition_netlist=$2; shift ;;
        --top)            top_netlist=$2; shift ;;
        *) echo "mode_power: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

fail() {
    echo "mode_power: FAIL: $*" >&2
    exit 1
}

case "$wire_load" in
    extracted|zero) ;;
    *) fail "--wire-load takes extracted or zero, not $wire_load" ;;
esac
case "$source_choice" in
    routed|flow|own|auto) ;;
    *) fail "--source takes routed, flow, own or auto, not $source_choice" ;;
esac

: "${PDK_ROOT:?PDK_ROOT is not set}"
# The flow's Liberty, which sign-off reads too. Up to R18 these were the
# kit's libs.ref copies, a later revision of the cells (0.1.4 against the
# flow's 0.1.3) with other pin capacitance ranges.
: "${FLOW_HOME:?FLOW_HOME is not set}"
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$stdcell_lib" "$sram_lib" "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; do
    [ -f "$file" ] || fail "missing kit file $file"
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
steps=$work/steps.txt
: > "$steps"
rm -f "$work/report.txt" "$work/figures.txt"
modes=(workload orbit idle)
saif_scope=power_bench/bench/dut

step_start() {
    step_name=$1
    step_begin=$(date +%s.%N)
    echo "mode_power: $step_name"
}

step_end() {
    printf '%-24s %7.1f s\n' "$step_name" "$(echo "$(date +%s.%N) - $step_begin" | bc)" >> "$steps"
}

# ---------------------------------------------------------------- netlists
step_start netlists

flow_results() {
    echo "$root/build/flow/$1/results/ihp-sg13g2/$1/base"
}

flow_netlist() {
    local level=$1
    local results
    results=$(flow_results $level)
    local file
    for file in "$results/1_synth.v" "$results/1_2_yosys.v"; do
        if [ -f "$file" ]; then
            echo "$file"
            return
        fi
    done
}

# A flow netlist counts only when it was synthesized from rtl/, which its
# source attributes show. Files outside the project do not matter.
from_rtl() {
    local project=${root#/}
    local sources
    sources=$( (grep -o 'src = "[^":]*' "$1" || true) | sed 's/src = "//; s|^\(\.\./\)*||; s|^/||' \
        | sort -u | grep "^$project/" || true)
    [ -z "$sources" ] && return 0
    ! echo "$sources" | grep -qv "^$project/rtl/"
}

own_netlist() {
    local level=$1
    local output=$work/synth/$level.v
    mkdir -p "$work/synth"
    if [ -f "$output" ] && [ -z "$(find "$root/rtl" "$scripts/synth_rtl.tcl" -newer "$output" -print -quit)" ]; then
        echo "$output"
        return
    fi
    POWER_LEVEL=$level POWER_RTL=$root/rtl POWER_NETLIST=$output \
    POWER_STDCELL_LIB=$stdcell_lib POWER_SRAM_LIB=$sram_lib \
        yosys -c "$scripts/synth_rtl.tcl" > "$work/synth/$level.log" 2>&1 \
        || { tail -20 "$work/synth/$level.log" >&2; fail "Yosys synthesis of $level"; }
    echo "$output"
}

: > "$work/netlists.txt"
: > "$work/parasitics.txt"
for level in bpm_channel fireworm_bpm; do
    if [ $level = bpm_channel ]; then given=$partition_netlist; else given=$top_netlist; fi
    origin=
    netlist=
    if [ -n "$given" ]; then
        [ -f "$given" ] || fail "missing netlist $given"
        netlist=$(cd "$(dirname "$given")" && pwd)/$(basename "$given")
        origin=given
    elif [ "$source_choice" = routed ]; then
        netlist=$(flow_results $level)/6_final.v
        [ -f "$netlist" ] || fail "no routed $level netlist $netlist"
        origin=routed
    elif [ "$source_choice" != own ]; then
        netlist=$(flow_netlist $level)
        if [ -n "$netlist" ] && from_rtl "$netlist"; then
            origin=flow
        elif [ "$source_choice" = flow ]; then
            fail "no flow netlist of $level synthesized from rtl/"
        else
            [ -n "$netlist" ] && echo "mode_power: $netlist is not built from rtl/, using Yosys"
            netlist=
        fi
    fi
    if [ -z "$netlist" ]; then
        netlist=$(own_netlist $level)
        origin=yosys
    fi
    [ -s "$netlist" ] || fail "empty netlist $netlist"
    printf '%s %s %s %s\n' "$level" "$origin" "$netlist" "$(date -r "$netlist" '+%Y-%m-%d %H:%M')" >> "$work/netlists.txt"

    # A routed or given netlist takes the SPEF beside it unless one is named.
    # A synthesized netlist has no wires to extract.
    if [ $level = bpm_channel ]; then spef=$partition_spef; else spef=$top_spef; fi
    if [ "$wire_load" = zero ]; then
        spef=
    elif [ -z "$spef" ] && { [ $origin = routed ] || [ $origin = given ]; }; then
        spef=${netlist%.v}.spef
        [ -f "$spef" ] || fail "no SPEF $spef beside the $level netlist, name one or give --wire-load zero"
    elif [ -n "$spef" ]; then
        [ -f "$spef" ] || fail "missing SPEF $spef"
        spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
    fi
    if [ -n "$spef" ]; then
        printf '%s %s %s\n' "$level" "$spef" "$(date -r "$spef" '+%Y-%m-%d %H:%M')" >> "$work/parasitics.txt"
    fi
done
partition_netlist=$(awk '$1 == "bpm_channel" {print $3}' "$work/netlists.txt")
top_netlist=$(awk '$1 == "fireworm_bpm" {print $3}' "$work/netlists.txt")
partition_spef=$(awk '$1 == "bpm_channel" {print $2}' "$work/parasitics.txt")
top_spef=$(awk '$1 == "fireworm_bpm" {print $2}' "$work/parasitics.txt")
if [ "${partition_spef:+1}" != "${top_spef:+1}" ]; then
    fail "parasitics for one level only, give both SPEF files or --wire-load zero"
fi

# Both levels may carry helper modules of the same name, so the top's
# copies are renamed in a run-time copy.
python3 "$scripts/link_netlists.py" "$partition_netlist" "$top_netlist" "$work/link" \
    || fail "netlist linking"
step_end

sta_design=(
    POWER_STDCELL_LIB="$stdcell_lib"
    POWER_SRAM_LIB="$sram_lib"
    POWER_PARTITION_NETLIST="$work/link/bpm_channel.v"
    POWER_TOP_NETLIST="$work/link/fireworm_bpm.v"
    POWER_SDC="$root/flow/fireworm_bpm.sdc"
)

# ---------------------------------------------------------------- parasitics
# Each partition port net is moved into the top net it continues, because
# OpenSTA keeps a single RC network per net and would lose the far side.
if [ -n "$top_spef" ]; then
    step_start parasitics
    instances=$(grep -oE '^\s*bpm_channel\s+\\?[A-Za-z_][A-Za-z0-9_]*' "$work/link/fireworm_bpm.v" \
        | awk '{print $2}' | tr -d '\\' | paste -sd, -)
    [ -n "$instances" ] || fail "the top netlist places no bpm_channel"
    mkdir -p "$work/spef"
    python3 "$root/scripts/flat_timing.py" "$top_spef" "$partition_spef" "$instances" \
        "$work/spef/top_joined.spef" "$work/spef/partition_inner.spef" > "$work/spef/join.log" \
        || { cat "$work/spef/join.log" >&2; fail "SPEF join"; }
    sta_design+=(
        POWER_TOP_SPEF="$work/spef/top_joined.spef"
        POWER_PARTITION_SPEF="$work/spef/partition_inner.spef"
    )
    step_end
fi

if [ $reuse -eq 0 ]; then

    # ------------------------------------------------------------ cell models
    step_start cell_models
    mkdir -p "$work/cells"
    yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; proc; opt_clean; write_verilog -noattr $work/cells/liberty_cells.v" \
        || fail "cell models from $stdcell_lib"

    # Only cell pins are annotated, so cell internals stay out of the trace.
    # An unchanged model file keeps its time stamp for the rebuild check.
    awk '
        /^module / { print; header = 1; split("", port); next }
        header && /^ *(input|output|inout) / { name = $NF; sub(/;/, "", name); port[name] = 1; print; next }
        header && /^ *wire / { name = $NF; sub(/;/, "", name); if (name in port) { print; next } }
        header { print "  /*verilator tracing_off*/"; header = 0 }
        /^endmodule/ { print "  /*verilator tracing_on*/" }
        { print }
    ' "$work/cells/liberty_cells.v" > "$work/cells/sg13g2_cells.new"
    if cmp -s "$work/cells/sg13g2_cells.new" "$work/cells/sg13g2_cells.v"; then
        rm "$work/cells/sg13g2_cells.new"
    else
        mv "$work/cells/sg13g2_cells.new" "$work/cells/sg13g2_cells.v"
    fi
    step_end

    # ------------------------------------------------------------ simulator
    step_start simulator_build
    bench_files=("$root/model/bpm_model_pkg.sv" "$root/tb/fireworm_bpm_tb.sv")
    for file in "${bench_files[@]}"; do
        [ -f "$file" ] || fail "missing bench file $file"
    done
    sources=(
        "$work/cells/sg13g2_cells.v"
        "$scripts/sg13g2_slgcp_1.v"
        "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$work/link/bpm_channel.v"
        "$work/link/fireworm_bpm.v"
        "${bench_files[@]}"
        "$scripts/sram_access_count.sv"
        "$scripts/power_bench.sv"
        "$scripts/power_trace.cpp"
        "$scripts/power.vlt"
    )
    simulator=$work/obj/power_sim
    build_files=("${sources[@]}" "$scripts/power_sim.mk" "$scripts/mode_power.sh")
    if [ -x "$simulator" ] && [ -z "$(find "${build_files[@]}" -newer "$simulator" -print -quit)" ]; then
        echo "mode_power: simulator up to date"
    else
        rm -rf "$work/obj"
        verilator --main --exe --timing -j 4 --threads 1 \
            --trace-saif --trace-underscore --no-trace-params \
            --top-module power_bench --Mdir "$work/obj" -o power_sim \
            --timescale 1ns/1ps -DFUNCTIONAL \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
            +incdir+"$root/rtl" \
            "${sources[@]}" \
            > "$work/verilator.log" 2>&1 || { tail -30 "$work/verilator.log" >&2; fail "Verilator"; }
        bench_code=$(ls -S $(grep -l 'fireworm_bpm_tb.sv' "$work"/obj/Vpower_bench___024root__[0-9]*.cpp | grep -v Slow) | head -1)
        [ -n "$bench_code" ] || fail "no bench code among the generated files"
        make -C "$work/obj" -f Vpower_bench.mk -f "$scripts/power_sim.mk" -j 4 \
            BENCH_OBJECT="$(basename "${bench_code%.cpp}").o" \
            >> "$work/verilator.log" 2>&1 || { tail -30 "$work/verilator.log" >&2; fail "simulator compile"; }
    fi
    step_end

    # ------------------------------------------------------------ simulations
    # Each run is single-threaded, and the three share the four cores with
    # the clock-gating count.
    step_start simulations
    pids=()
    for mode in "${modes[@]}"; do
        mkdir -p "$work/$mode"
        rm -f "$work/$mode/activity.saif" "$work/$mode/sim.log"
        ( cd "$work/$mode" && "$simulator" +test=$mode +period_ns=8.5 \
            +power_saif="$work/$mode/activity.saif" +power_settle=$settle +power_window=$window \
            > sim.log 2>&1 ) &
        pids+=($!)
    done
else
    # Recorded activity only fits the netlists it was simulated on.
    step_start simulations
    pids=()
    if [ -n "$activity_from" ]; then
        [ -d "$activity_from" ] || fail "no activity folder $activity_from"
        activity_from=$(cd "$activity_from" && pwd)
        for name in bpm_channel.v fireworm_bpm.v; do
            cmp -s "$activity_from/link/$name" "$work/link/$name" \
                || fail "$activity_from was simulated on another $name"
        done
        for mode in "${modes[@]}"; do
            mkdir -p "$work/$mode"
            [ "$activity_from" = "$work" ] && continue
            cp "$activity_from/$mode/activity.saif" "$activity_from/$mode/sim.log" "$work/$mode/" \
                || fail "no recorded $mode activity in $activity_from"
        done
    fi
    for mode in "${modes[@]}"; do
        [ -s "$work/$mode/activity.saif" ] || fail "no recorded $mode activity in $work"
        [ -z "$(find "$work/link" -name '*.v' -newer "$work/$mode/activity.saif" -print -quit)" ] \
            || fail "the netlists changed after the $mode activity was recorded"
    done
fi

# ---------------------------------------------------------------- clock gating
env "${sta_design[@]}" POWER_TASK=gating POWER_OUTPUT="$work/gating.txt" \
    sta -no_splash -exit "$scripts/power_sta.tcl" > "$work/gating.log" 2>&1 &
gating_pid=$!

# A bench failure still leaves a valid activity file, so it is reported
# with the figures and fails the script at the end.
for pid in "${pids[@]}"; do
    wait "$pid" || true
done
gating_status=0
wait $gating_pid || gating_status=1
[ $gating_status -eq 0 ] || { tail -20 "$work/gating.log" >&2; fail "clock-gating count"; }
step_end

# ---------------------------------------------------------------- activity windows
step_start activity_windows
for mode in "${modes[@]}"; do
    [ -s "$work/$mode/activity.saif" ] || fail "$mode run wrote no SAIF"
    python3 "$scripts/saif_window.py" "$work/$mode/activity.saif" "$work/$mode/sim.log" "$work/$mode/window.saif" \
        "$work/$mode/saif_instances.txt" "$saif_scope" \
        || fail "$mode activity window"
done
step_end

# ---------------------------------------------------------------- power
step_start power
pids=()
for mode in "${modes[@]}"; do
    env "${sta_design[@]}" POWER_TASK=power POWER_OUTPUT="$work/$mode" \
        POWER_SAIF="$work/$mode/window.saif" POWER_SAIF_SCOPE="$saif_scope" \
        sta -no_splash -exit "$scripts/power_sta.tcl" > "$work/$mode/power.log" 2>&1 &
    pids+=($!)
done
power_status=0
for index in "${!modes[@]}"; do
    wait "${pids[$index]}" || { tail -5 "$work/${modes[$index]}/power.log" >&2; power_status=1; }
done
[ $power_status -eq 0 ] || fail "OpenSTA power"
step_end

# ---------------------------------------------------------------- report
strict_option=()
[ $strict -eq 1 ] && strict_option=(--strict)
python3 "$scripts/power_report.py" --work "$work" --root "$root" \
    --sram-lib "$sram_lib" "${strict_option[@]}"
