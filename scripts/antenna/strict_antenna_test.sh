#!/usr/bin/env bash
# ============================================================================
# strict_antenna_test.sh the strict antenna check on known layouts
# ============================================================================
# The layouts are written by tests/cases/antenna/make_cases.py: the check
# must fail on bad.gds and late.gds, pass on good.gds, and refuse a report
# that is not the antenna deck's.
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/ci/strict_antenna
rm -rf "$work"
mkdir -p "$work"
failed=0

if ! "${PYTHON_EXE:-python3}" tests/cases/antenna/make_cases.py "$work"; then
    echo "strict_antenna_test: FAIL the test layouts were not written"
    exit 1
fi

expect() {
    local name=$1 want=$2
    THREADS=1 scripts/antenna/strict_antenna.sh "$work/$name.gds" antenna_case "$work/$name" > "$work/$name.log" 2>&1
    local status=$?
    sed 's/^/    /' "$work/$name.log"
    if [ "$status" -ne "$want" ]; then
        echo "strict_antenna_test: FAIL $name: status $status, expected $want"
        failed=$((failed + 1))
    else
        echo "strict_antenna_test: $name gives status $status, as expected"
    fi
}

expect bad 1
expect late 1
expect good 0

echo '<report-database><categories/><items/></report-database>' > "$work/other.lyrdb"
python3 scripts/antenna/strict_antenna.py "$work/other.lyrdb"
status=$?
if [ "$status" -ne 2 ]; then
    echo "strict_antenna_test: FAIL a report without antenna categories gave status $status, expected 2"
    failed=$((failed + 1))
else
    echo "strict_antenna_test: a report without antenna categories is refused, as expected"
fi

echo "strict_antenna_test: $failed failed"
[ "$failed" -eq 0 ]
