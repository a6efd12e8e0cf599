#!/bin/bash
# flow/view_tables.py on a small two-pin model: one good merge, then each
# bad input that must stop it
set -u
cd "$(dirname "$0")"
merge=../../../flow/view_tables.py
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
status=0

if ! python3 $merge $out/good.lib --offsets offsets.txt --clock-model model_clock.lib 0=model_0.lib 320=model_320.lib > $out/good.log; then
    echo "view_tables: FAIL on good input"; cat $out/good.log; status=1
elif ! grep -q 'values("12.00000, 22.00000", "15.00000, 25.00000");' $out/good.lib \
    || ! grep -q 'values("100,101", "115,101");' $out/good.lib \
    || ! grep -q 'max_transition : 320;' $out/good.lib; then
    echo "view_tables: FAIL, merged tables not as expected"; status=1
else
    echo "view_tables: good input merged"
fi

expect_fail() {
    local reason=$1
    shift
    if python3 $merge $out/bad.lib "$@" > $out/bad.log 2>&1; then
        echo "view_tables: FAIL, accepted $reason"; status=1
    else
        echo "view_tables: stopped on $reason: $(tail -1 $out/bad.log)"
    fi
}
expect_fail "offsets at one clock slew" --offsets offsets_one_clock.txt --clock-model model_clock.lib 0=model_0.lib 320=model_320.lib
expect_fail "offsets for another pin" --offsets offsets_other_pin.txt --clock-model model_clock.lib 0=model_0.lib 320=model_320.lib
expect_fail "an offset that is no number" --offsets offsets_not_number.txt --clock-model model_clock.lib 0=model_0.lib 320=model_320.lib
expect_fail "offsets without a clock model" --offsets offsets.txt 0=model_0.lib 320=model_320.lib
expect_fail "a clock model with another load index" --offsets offsets.txt --clock-model model_clock_index.lib 0=model_0.lib 320=model_320.lib
expect_fail "slews out of order" 320=model_320.lib 0=model_0.lib
expect_fail "a missing model" 0=model_0.lib 320=model_missing.lib
exit $status
