#!/usr/bin/env bash
# ============================================================================
# eco_pick_test.sh       choices of flow/scripts/eco_pick.py on known cases
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
cases=tests/cases/eco_pick
failed=0

expect() {
    local first=$1 second=$2 want=$3
    local got
    got=$(python3 flow/scripts/eco_pick.py "$cases/$first" "$cases/$second" 2>/dev/null)
    local status=$?
    if [ "$want" = error ]; then
        if [ $status -eq 2 ]; then
            echo "eco_pick_test: $first vs $second refused, as expected"
        else
            echo "eco_pick_test: FAIL $first vs $second: status $status, expected a refusal"
            failed=$((failed + 1))
        fi
    elif [ $status -ne 0 ] || [ "$got" != "$cases/$want" ]; then
        echo "eco_pick_test: FAIL $first vs $second: got '$got' (status $status), expected $want"
        failed=$((failed + 1))
    else
        echo "eco_pick_test: $first vs $second gives $want"
    fi
}

expect clean_first setup_miss clean_first
expect miss_large miss_small miss_small
expect miss_small miss_large miss_small
expect tie_first tie_second tie_second
expect slew_miss clean_first clean_first
expect clean_first bad_line error
expect no_limits clean_first error

echo "eco_pick_test: $failed failed"
[ $failed -eq 0 ]
