#!/bin/bash
# Builds and runs the project's own tests with Verilator; exits non-zero on any failure
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/tests"
jobs=${JOBS:-4}
passed=0
failed=0

# RTL_DIR runs the tests on a modified copy of rtl/
rtl=("${RTL_DIR:-$root/rtl}"/*.sv "$root"/models/*.sv)

run() {
    local name=$1
    local top=$2
    shift 2
    local dir="$out/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! verilator --binary --timing -Wno-fatal --top-module "$top" "$@" "${rtl[@]}" \
            --Mdir "$dir/obj" -o sim -j "$jobs" > "$dir/build.log" 2>&1; then
        echo "$name: build failed, see $dir/build.log"
        failed=$((failed + 1))
        return
    fi
    (cd "$root" && "$dir/obj/sim") > "$dir/run.log" 2>&1
    result=$(grep -v '^- ' "$dir/run.log" | tail -n 1)
    if [ "$result" = "PASS" ] || [ "$result" = "BENCH PASS" ]; then
        echo "$name: passed"
        passed=$((passed + 1))
    else
        echo "$name: FAILED"
        grep -m 3 'FAIL' "$dir/run.log"
        failed=$((failed + 1))
    fi
}

run lane_r2_depth2 lane_r2_tb -GDEPTH=2 "$root/tests/lane/lane_r2_tb.sv"
run lane_r2_depth8 lane_r2_tb -GDEPTH=8 "$root/tests/lane/lane_r2_tb.sv"
run latency latency_tb "$root/tests/lane/latency_tb.sv"
run lane_reset lane_reset_tb "$root/tests/lane/lane_reset_tb.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
