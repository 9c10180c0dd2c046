#!/bin/bash
# Compute reset hazard run
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

# Take the source folder, an optional folder of the hazard testbench, then plusargs
usage="usage: tools/hazard.sh SOURCE [--bench FOLDER] [+PLUSARG ...]"
source=${1:?$usage}
shift
bench=$source/tb
if [ "${1:-}" = --bench ]; then
    bench=${2:?$usage}
    shift 2
fi
plusargs=("$@")
[ -f "$source/design.json" ] || { echo "hazard: no design.json in $source" >&2; exit 2; }
[ -f "$bench/hdm_hazard_tb.sv" ] || { echo "hazard: no hdm_hazard_tb.sv in $bench" >&2; exit 2; }
source=$(realpath "$source")
bench=$(realpath "$bench")

release=$(basename "$(dirname "$source")")
work=$root/build/checks/hazard_$release
if [ ${#plusargs[@]} -gt 0 ]; then
    work=${work}_$(echo "${plusargs[*]}" | tr -c 'A-Za-z0-9\n' '_' | sed 's/^_*//; s/_*$//')
fi
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Collect the RTL of the release with the cell and SRAM models
echo "hazard: RTL of $source, testbench $bench/hdm_hazard_tb.sv"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json" \
    | sed "s|^|$root/|" > "$work/design.f"
ls "$source"/tb/models/*.sv "$root"/tests/models/*.sv "$root"/tests/models/*.v > "$work/models.f"

# Simulate
echo "hazard: simulating${plusargs:+ with ${plusargs[*]}}"
cd "$work"
set +e
poppy sim -f "$work/models.f" -f "$work/design.f" "$source/tb/hdm_tb_pkg.sv" "$bench/hdm_hazard_tb.sv" \
    --top hdm_hazard_tb --seed 1 --threads 3 --build-threads 3 "${plusargs[@]}" 2>&1 \
    | tee "$work/sim.log" | grep --line-buffered -E '^(hazard|ERROR|HAZARD)'
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ] || ! grep -q '^HAZARD PASS' "$work/sim.log"; then
    echo "hazard: FAIL after $((SECONDS - start)) s, see $work/sim.log"
    exit 1
fi
echo "hazard: PASS in $((SECONDS - start)) s"
