#!/usr/bin/env bash
# ============================================================================
# xprop.sh               four-state runs of the top and the deswitch
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/dft
source_rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/dft/xprop/$(basename "$source_rtl")
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

tclsh "$here/icarus_rtl.tcl" "$source_rtl" rtl || {
    echo "xprop: FAIL RTL copy not prepared"
    exit 1
}

# ---------------------------------------------------------------- build and run
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -Irtl -s xprop_tb -o xprop.vvp \
    "$here/xprop_tb.sv" rtl/*.sv \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    >iverilog.log 2>&1 || {
    grep -v 'sorry' iverilog.log | tail -20
    echo "xprop: FAIL simulation not built"
    exit 1
}

iverilog -g2012 -DFUNCTIONAL -Irtl -s deswitch_tb -o deswitch.vvp \
    "$here/deswitch_tb.sv" rtl/deswitch.sv rtl/clk_gate.sv \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    >deswitch_iverilog.log 2>&1 || {
    grep -v 'sorry' deswitch_iverilog.log | tail -20
    echo "xprop: FAIL deswitch check not built"
    exit 1
}

vvp -n xprop.vvp >unknown_samples.log 2>&1
vvp -n xprop.vvp +known_samples >known_samples.log 2>&1
vvp -n deswitch.vvp >deswitch.log 2>&1
logs=(unknown_samples.log known_samples.log deswitch.log)
grep -h '^xprop:' "${logs[@]}"

# ---------------------------------------------------------------- results
passed=1

result() {
    local line
    line=$(grep -m 1 "^xprop: $2" "$1")
    if [ -z "$line" ]; then
        tail -20 "$1"
        echo "xprop: FAIL $1 ended without a result"
        passed=0
    elif ! [[ $line =~ \ 0\ (unknown|wrong)$ ]]; then
        passed=0
    fi
}

result unknown_samples.log '[0-9]* control outputs known .* with unknown samples,'
result known_samples.log '[0-9]* control outputs known .* with known samples,'
result known_samples.log '[0-9]* of [0-9]* data words known while valid'
result deswitch.log 'deswitch [0-9]* of 32 electrode words'

[ "$passed" -eq 1 ] && ! grep -q '^xprop: FAIL' "${logs[@]}"
