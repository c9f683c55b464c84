#!/bin/bash
# Reset of the placed or routed top from an unknown state
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlists=$(cd "${NETLIST_DIR:-$root/build}" && pwd) || exit 1
out=${OUT_DIR:-$root/build/scan_sim/xreset}
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell

if [ -z "${SIM_CMD:-}" ]; then
    echo "run_xreset: SIM_CMD is not set"
    exit 1
fi

# Every level's netlist of one stage: 3_place (placed) or 6_final (routed)
stage=${NETLIST_STAGE:-3_place}
files=()
for level in camden_ba ba_parser ba_lane; do
    if [ ! -s "$netlists/$level/$stage.v" ]; then
        echo "run_xreset: no netlist $netlists/$level/$stage.v"
        exit 1
    fi
    files+=("$netlists/$level/$stage.v")
done
echo "run_xreset: netlists ${files[*]}"

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
started=$SECONDS

python3 "$root/tests/scan/cell_aliases.py" --models "$cells"/asap7sc7p5t_*.v --netlist "${files[@]}" \
    -o "$out/cell_aliases.v" || exit 1
{
    echo "$root/tests/xreset/xreset_tb.sv"
    printf '%s\n' "${files[@]}"
    printf '%s\n' "$cells"/asap7sc7p5t_*.v "$cells/empty.v" "$out/cell_aliases.v"
    echo "$root/models/fakeram_256x64.sv"
    echo "$root/models/fakeregfile_64x64.sv"
} > "$out/files.f"

(cd "$out" && $SIM_CMD -f files.f --top xreset_tb --seed 1 ${SIM_FLAGS:-}) > "$out/sim.log" 2>&1
status=$?
grep -vE '^\s*$' "$out/sim.log" | tail -n 40
echo "reset simulation: exit $status, $((SECONDS - started)) s"
unknown=$(grep -c ' FAIL: unknown' "$out/sim.log")
controls=$((unknown + $(grep -c ' ok: known from' "$out/sim.log")))
figures="$unknown of $controls control outputs unknown after release, limit 0, netlists $stage.v of camden_ba, ba_parser and ba_lane"
if [ $status -ne 0 ] || [ $controls -eq 0 ] || ! grep -q '^reset from unknown state: every control output known' "$out/sim.log"; then
    echo "reset simulation: FAIL, $figures, see $out/sim.log"
    exit 1
fi
echo "reset simulation: PASS, $figures"
