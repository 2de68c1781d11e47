#!/bin/sh
# ----------------------------------------------------------------------
# four_state.sh  Icarus run of tsf_top for unknown outputs
# ----------------------------------------------------------------------
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb-top/four_state
mkdir -p "$build"
cd "$root" || exit 1

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    echo "FAIL  four-state: iverilog or vvp not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# Icarus warns about constant selects in always_comb on every build, so the
# log keeps them and only the exit status decides.
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state \
        $(cat rtl/files.f) tb/prims/*.sv tb/top/four_state.sv > "$build/build.log" 2>&1; then
    echo "FAIL  four-state: build failed, see $build/build.log"
    grep -v "constant selects" "$build/build.log" | awk -F: '!seen[$1]++' | head -12
    echo "0 passed, 1 failed"
    exit 1
fi

timeout 900 vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1 &
run=$!
timeout 900 vvp -n "$build/four_state.vvp" +inject > "$build/inject.log" 2>&1 &
inject=$!
wait $run
wait $inject

passed=0
failed=0
if grep -q "^four-state PASS" "$build/run.log"; then
    echo "PASS  four-state: no unknown output after reset"
    passed=$((passed + 1))
else
    echo "FAIL  four-state: see $build/run.log"
    grep "^four-state" "$build/run.log" | head -12
    failed=$((failed + 1))
fi

# The injected unknowns on phy_resetn and mdio must be reported.
if grep -q "^four-state: phy_resetn is [01]*x" "$build/inject.log" \
        && grep -q "^four-state: mdio is x" "$build/inject.log" \
        && grep -q "^four-state FAIL" "$build/inject.log"; then
    echo "PASS  four-state self-test: injected unknowns reported"
    passed=$((passed + 1))
else
    echo "FAIL  four-state self-test: injected unknowns not reported, see $build/inject.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
