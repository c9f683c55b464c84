#!/bin/bash
# Scan shift simulation of one level's placed netlist: run_scan_shift.sh LEVEL
set -u

level=${1:?usage: run_scan_shift.sh LEVEL}
root=$(cd "$(dirname "$0")/../.." && pwd)
netlists=$(cd "${NETLIST_DIR:-$root/build}" && pwd) || exit 1
out=${OUT_DIR:-$root/build/scan_sim/$level}
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell

if [ -z "${SIM_CMD:-}" ]; then
    echo "run_scan_shift: SIM_CMD is not set"
    exit 1
fi

case $level in
    ba_lane | ba_parser) levels=("$level") ;;
    camden_ba) levels=(camden_ba ba_parser ba_lane) ;;
    *) echo "run_scan_shift: unknown level $level"; exit 1 ;;
esac

# Every level's netlist of one stage: 3_place (placed) or 6_final (routed)
stage=${NETLIST_STAGE:-3_place}
files=()
orders=()
for part in "${levels[@]}"; do
    if [ ! -s "$netlists/$part/$stage.v" ]; then
        echo "run_scan_shift: no netlist $netlists/$part/$stage.v"
        exit 1
    fi
    if [ ! -s "$netlists/$part/scan_chains.txt" ]; then
        echo "run_scan_shift: no chain order $netlists/$part/scan_chains.txt from the scan stage"
        exit 1
    fi
    files+=("$netlists/$part/$stage.v")
    orders+=(--order "$netlists/$part/scan_chains.txt")
done
echo "run_scan_shift: netlists ${files[*]}"

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
started=$SECONDS

# Chains and cell models
netlist_options=()
for file in "${files[@]}"; do
    netlist_options+=(--netlist "$file")
done
python3 "$root/tests/scan/trace_chains.py" --top "$level" "${netlist_options[@]}" "${orders[@]}" \
    --models "$cells"/asap7sc7p5t_*.v "$root"/models/fakeram_256x64.sv "$root"/models/fakeregfile_64x64.sv \
    --out "$out" || exit 1
python3 "$root/tests/scan/cell_aliases.py" --models "$cells"/asap7sc7p5t_*.v --netlist "${files[@]}" \
    -o "$out/cell_aliases.v" || exit 1

{
    echo "+incdir+$out"
    echo "$root/tests/scan/scan_shift_tb.sv"
    printf '%s\n' "${files[@]}"
    printf '%s\n' "$cells"/asap7sc7p5t_*.v "$cells/empty.v" "$out/cell_aliases.v"
    echo "$root/models/fakeram_256x64.sv"
    echo "$root/models/fakeregfile_64x64.sv"
} > "$out/files.f"

# Shift
(cd "$out" && $SIM_CMD -f files.f --top scan_shift_tb --seed 1 ${SIM_FLAGS:-}) > "$out/sim.log" 2>&1
status=$?
grep -E '^(chain|scan shift|ERROR|Error|error)' "$out/sim.log"
echo "scan shift of $level: exit $status, $((SECONDS - started)) s"
if [ $status -ne 0 ] || ! grep -q '^scan shift: all [0-9]* chains passed' "$out/sim.log"; then
    echo "scan shift of $level: FAIL, see $out/sim.log"
    exit 1
fi
echo "scan shift of $level: PASS"
