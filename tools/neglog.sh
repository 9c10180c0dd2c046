#!/bin/bash
# -log table build test
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

# Take the source folder, the memory image, then plusargs
usage="usage: tools/neglog.sh SOURCE IMAGE [+PLUSARG ...]"
source=${1:?$usage}
image=${2:?$usage}
shift 2
plusargs=("$@")
[ -f "$source/design.json" ] || { echo "neglog: no design.json in $source" >&2; exit 2; }
[ -f "$source/rtl/rabaul_hdm.sv" ] || { echo "neglog: no rtl/rabaul_hdm.sv in $source" >&2; exit 2; }
[ -f "$image" ] || { echo "neglog: no image $image" >&2; exit 2; }
source=$(realpath -s "$source")
image=$(realpath -s "$image")

release=$(basename "$(dirname "$source")")
work=$root/build/checks/neglog_${release}_$(basename "$image" .hex)
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Size the testbench to the top's lanes and clock it at the release's period
lanes=$(grep -m 1 -oE 'parameter int LANES = [0-9]+' "$source/rtl/rabaul_hdm.sv" | grep -oE '[0-9]+$' || true)
[ -n "$lanes" ] || { echo "neglog: no LANES parameter in $source/rtl/rabaul_hdm.sv" >&2; exit 2; }
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$source/design.json")

# Collect the RTL of the release with the cell and SRAM models
echo "neglog: RTL of $source, $lanes lanes at $period ns, image $image"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json" \
    | sed "s|^|$root/|" > "$work/design.f"
ls "$source"/tb/models/*.sv "$root"/tests/models/*.sv "$root"/tests/models/*.v > "$work/models.f"

# Simulate
echo "neglog: simulating${plusargs:+ with ${plusargs[*]}}"
set +e
poppy sim -f "$work/models.f" -f "$work/design.f" "$root/tests/neglog_tb.sv" --top neglog_tb -G LANES="$lanes" \
    --seed 1 --threads 3 --build-threads 3 +period_ns="$period" +image="$image" "${plusargs[@]}" 2>&1 \
    | tee "$work/sim.log" | grep --line-buffered -E '^(neglog|ERROR|BENCH)'
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ] || grep -q '^BENCH FAIL' "$work/sim.log" || ! grep -q '^BENCH PASS' "$work/sim.log"; then
    echo "neglog: FAIL after $((SECONDS - start)) s, see $work/sim.log"
    exit 1
fi
echo "neglog: PASS in $((SECONDS - start)) s"
