#!/usr/bin/env bash
# ============================================================================
# strict_antenna.sh      the kit's antenna deck, made strict, on one GDS
# ============================================================================
# Usage: strict_antenna.sh GDS TOPCELL OUTDIR [LIMIT]
#
# The kit's antenna.drc counts a gate as protected when any diffusion lies
# on its net, even one that only a higher metal joins. The copy written
# here at run time (OUTDIR/strict.drc, never into the repository) counts a
# driver or diode for a layer only when it is joined to the gate by that
# layer or a lower one, as 'signoff help closing' gives it. Its report is
# then read by strict_antenna.py: each marked gate by the largest
# cumulative ratio that the report gives, against LIMIT (220: a ratio up
# to 220, against the technology's 200, may stand).
#
# The marked gates' centres go to OUTDIR/points.txt, which
# strict_locate.tcl maps to cells and nets.
#
# THREADS sets KLayout's thread count (default 4). On the top's GDS the
# deck takes over half an hour.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: strict_antenna.sh GDS TOPCELL OUTDIR [LIMIT]" >&2
    exit 2
fi
gds=$1 top=$2 out=$3 limit=${4:-220}
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() { echo "strict_antenna: $*" >&2; exit 1; }
[ -s "$gds" ] || fail "no GDS at $gds"
[ -s "$deck_dir/antenna.drc" ] || fail "no kit deck at $deck_dir/antenna.drc"
command -v klayout >/dev/null || fail "klayout not found"

mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"

# Each of the four edits must have taken exactly once, or the deck is not
# the strict one.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' \
               'area(d) > 0.16 ? 0 : area(#{var}) / area' "script_dir = '$deck_dir'"; do
    count=$(grep -cF -- "$pattern" "$out/strict.drc" || true)
    [ "$count" = 1 ] || fail "the strict deck has '$pattern' $count times, not once (kit deck changed?)"
done

start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$(realpath "$out")/antenna.lyrdb" -rd threads="${THREADS:-4}" \
    > "$out/klayout.log" 2>&1 || fail "klayout stopped with status $? (log $out/klayout.log)"
echo "strict_antenna: deck ran on $gds in $((SECONDS - start)) s"
python3 "$here/strict_antenna.py" "$out/antenna.lyrdb" --limit "$limit" --report "$out/summary.txt" --points "$out/points.txt"
