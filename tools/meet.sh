#!/bin/bash
# Same-cycle meeting tests
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

# Take the source folder, an optional run name, then plusargs
usage="usage: tools/meet.sh SOURCE [--name NAME] [+PLUSARG ...]"
source=${1:?$usage}
shift
name=""
if [ "${1:-}" = --name ]; then
    name=${2:?$usage}
    shift 2
fi
plusargs=("$@")
[ -f "$source/design.json" ] || { echo "meet: no design.json in $source" >&2; exit 2; }
[ -f "$source/rtl/rabaul_hdm.sv" ] || { echo "meet: no rtl/rabaul_hdm.sv in $source" >&2; exit 2; }
source=$(realpath "$source")

release=$(basename "$(dirname "$source")")
work=$root/build/checks/meet_${name:-$release}
if [ ${#plusargs[@]} -gt 0 ]; then
    work=${work}_$(echo "${plusargs[*]}" | tr -c 'A-Za-z0-9\n' '_' | sed 's/^_*//; s/_*$//')
fi
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Collect the compute side of the release, the bridge replaced by the handshake driver
echo "meet: RTL of $source"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json" \
    | grep -v '/hdm_ahb_bridge\.sv$' | sed "s|^|$root/|" > "$work/design.f"
[ "$(wc -l < "$work/design.f")" -gt 1 ] || { echo "meet: no RTL files in $source/design.json" >&2; exit 2; }
ls "$source"/tb/models/*.sv "$root"/tests/models/*.sv "$root"/tests/models/*.v > "$work/models.f"
lanes=$(grep -m 1 -oE 'parameter int LANES = [0-9]+' "$source/rtl/rabaul_hdm.sv" | grep -oE '[0-9]+$' || true)
[ -n "$lanes" ] || { echo "meet: no LANES parameter in $source/rtl/rabaul_hdm.sv" >&2; exit 2; }

# Simulate
echo "meet: $lanes lanes, simulating${plusargs:+ with ${plusargs[*]}}"
cd "$work"
set +e
poppy sim -f "$work/models.f" -f "$work/design.f" "$root/tests/meet_bridge.sv" "$root/tests/meet_tb.sv" \
    --top meet_tb -G LANES="$lanes" --seed 1 --threads 3 --build-threads 3 "${plusargs[@]}" 2>&1 \
    | tee "$work/sim.log" | grep --line-buffered -E '^(meet|MEET|ERROR|FATAL)|Error'
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ] || ! grep -q '^MEET PASS' "$work/sim.log"; then
    echo "meet: FAIL after $((SECONDS - start)) s, see $work/sim.log"
    exit 1
fi
echo "meet: PASS in $((SECONDS - start)) s"
