#!/bin/bash
# Scan shift flush
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage="usage: tools/scan_flush.sh NETLIST [--spares TABLE] [--cut CHAIN | --bypass CHAIN]"
netlist=${1:?$usage}
shift
spares=()
if [ "${1:-}" = --spares ]; then
    spares=(--spares "$(realpath "${2:?$usage}")")
    shift 2
fi
damage=()
case ${1:-} in
    --cut|--bypass) damage=("$1" "${2:?$usage}") ;;
    "") ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
[ -f "$netlist" ] || { echo "scan_flush: no netlist $netlist" >&2; exit 2; }
netlist=$(realpath "$netlist")

work=${SCAN_FLUSH_WORK:-$root/build/checks/scan_flush}
if [ ${#damage[@]} -gt 0 ]; then
    work=${work}_${damage[0]#--}${damage[1]}
fi
if [ ${#spares[@]} -gt 0 ]; then
    work=${work}_spares
fi
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Write the cell models from the PDK's Liberty
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
echo "scan_flush: cell models for $netlist"
python3 scripts/cell_models.py "$netlist" "$work/cells.sv" \
    --liberty "$liberty/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*" \
    --liberty "$liberty/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*" \
    --liberty "$liberty/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*" \
    --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' \
    --elsewhere 'fakeram_*'

# Trace the chains, and damage one in a copy when asked
echo "scan_flush: tracing the chains"
simulated=$netlist
if [ ${#damage[@]} -gt 0 ]; then
    simulated=$work/damaged.v
    damage+=(--copy "$simulated")
fi
python3 scripts/scan_chains.py "$netlist" --models "$work/cells.sv" --models tests/models/fakeram_256x128.v \
    --plusargs "$work/chains.f" "${spares[@]}" "${damage[@]}"

# Size the testbench to the lanes of the netlist's sample port
width=$(grep -m 1 -oE 'input \[[0-9]+:0\] smp_data;' "$netlist" | grep -oE '[0-9]+' | head -n 1 || true)
[ -n "$width" ] || { echo "scan_flush: no smp_data port in $netlist" >&2; exit 2; }
lanes=$(( (width + 1) / 16 ))

# Shift through every chain
echo "scan_flush: simulating $(basename "$simulated") in four states"
cd "$work"
set +e
poppy sim "$work/cells.sv" "$root/tests/models/fakeram_256x128.v" "$simulated" "$root/tests/scan_flush.sv" \
    --top scan_flush_tb -G LANES=$lanes -nospecify --seed 1 --threads 3 --build-threads 3 -f "$work/chains.f" 2>&1 \
    | tee "$work/sim.log" | grep --line-buffered -E '^(scan_flush|ERROR)'
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ] || ! grep -q '^scan_flush: PASS' "$work/sim.log"; then
    echo "scan_flush: FAIL after $((SECONDS - start)) s, see $work/sim.log"
    exit 1
fi
echo "scan_flush: PASS in $((SECONDS - start)) s"
