#!/bin/bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

# Take an optional netlist, then plusargs for the testbench
netlist=""
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
    netlist=$1
    shift
    [ -f "$netlist" ] || { echo "xcheck: no netlist $netlist" >&2; exit 2; }
    netlist=$(realpath "$netlist")
fi
plusargs=("$@")

work=$root/build/checks/xcheck${netlist:+_netlist}
if [ ${#plusargs[@]} -gt 0 ]; then
    work=${work}_$(echo "${plusargs[*]}" | tr -c 'A-Za-z0-9\n' '_' | sed 's/^_*//; s/_*$//')
fi
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Collect the RTL with its cell models, or a netlist with models from the Liberty of the PDK
if [ -z "$netlist" ]; then
    echo "xcheck: RTL from design.json"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
        | sed "s|^|$root/|" > "$work/design.f"
    ls "$root"/tb/models/*.sv > "$work/models.f"
    options=()
else
    liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    echo "xcheck: cell models for $netlist"
    python3 scripts/cell_models.py "$netlist" "$work/cells.sv" \
        --liberty "$liberty/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*" \
        --liberty "$liberty/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*" \
        --liberty "$liberty/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*" \
        --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' \
        --elsewhere 'fakeram_*'
    echo "$netlist" > "$work/design.f"
    echo "$work/cells.sv" > "$work/models.f"
    options=(-nospecify)
fi

# Size the testbench to the lanes of the netlist's sample port
lanes=4
if [ -n "$netlist" ]; then
    width=$(grep -m 1 -oE 'input \[[0-9]+:0\] smp_data;' "$netlist" | grep -oE '[0-9]+' | head -n 1 || true)
    [ -n "$width" ] || { echo "xcheck: no smp_data port in $netlist" >&2; exit 2; }
    lanes=$(( (width + 1) / 16 ))
    echo "xcheck: $lanes lanes"
fi

# Watch every kind of clock gate, beyond the one that the testbench binds
gates=$(grep -ohE '^\s*ICG\w+' $(cat "$work/design.f") | sort -u | tr -d ' ' || true)
for gate in $gates; do
    if [ "$gate" != ICGx1_ASAP7_75t_L ]; then
        echo "bind $gate xcheck_clock_monitor clock_monitor (.CLK(CLK), .GCLK(GCLK));"
    fi
done > "$work/binds.sv"

# Simulate from X
echo "xcheck: simulating in four states${plusargs:+ with ${plusargs[*]}}"
cd "$work"
set +e
poppy sim -f "$work/models.f" "$root/tests/models/fakeram_256x128.v" -f "$work/design.f" \
    "$root/tests/xcheck_tb.sv" "$work/binds.sv" --top xcheck_tb -G LANES=$lanes "${options[@]}" --seed 1 \
    --threads 3 --build-threads 3 "${plusargs[@]}" 2>&1 \
    | tee "$work/sim.log" | grep --line-buffered -E '^(xcheck|ERROR)'
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ] || ! grep -q '^xcheck: PASS' "$work/sim.log"; then
    echo "xcheck: FAIL after $((SECONDS - start)) s, see $work/sim.log"
    exit 1
fi
echo "xcheck: PASS in $((SECONDS - start)) s"
