#!/bin/bash
# Builds the top-level testbench with Verilator and runs it, by default on rtl/
# with every run of design.json. Usage:
#   tests/run_bench.sh [-r RTL_DIR] [-o OUT_DIR] [-t SECONDS] ["+test=NAME +seed=N" ...]
# RTL_DIR holds the same file names as rtl/, so a modified copy can be run.
# Exits non-zero when a run fails, hangs or crashes, or the build fails.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir="$root/rtl"
out="$root/build/bench"
limit=60
jobs=${JOBS:-3}

while getopts "r:o:t:" option; do
    case $option in
        r) rtl_dir=$(cd "$OPTARG" && pwd) || exit 1 ;;
        o) out=$OPTARG ;;
        t) limit=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))

# Sources and runs from design.json
mapfile -t sources < <(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
' "$root/design.json" "$rtl_dir") || exit 1
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c '
import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)
' "$root/design.json") || exit 1
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module camden_ba_tb \
        -I"$root/tb" "$root"/models/*.sv "${sources[@]}" "$root/tb/camden_ba_tb.sv" \
        --Mdir "$out/obj" -o bench -j "$jobs" > "$out/build.log" 2>&1; then
    echo "bench: build failed, see $out/build.log"
    exit 1
fi

# Runs from the project's root, as sign-off runs them
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    (cd "$root" && timeout "$limit" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $run +period_ns=1) > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "$name: passed"
        passed=$((passed + 1))
    else
        echo "$name: FAILED (exit $status)"
        grep -m 3 -E 'BENCH FAIL|%Error|Assertion' "$log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
