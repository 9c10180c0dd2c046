#!/bin/bash
# Compute reset hazard run
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

# Take the source folder, an optional folder of the hazard testbench, an
# optional netlist to run in place of the source's RTL, then plusargs
usage="usage: tools/hazard.sh SOURCE [--bench FOLDER] [--netlist FILE] [+PLUSARG ...]"
source=${1:?$usage}
shift
bench=$source/tb
netlist=""
while [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; do
    case $1 in
        --bench) bench=${2:?$usage} ;;
        --netlist) netlist=${2:?$usage} ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
    shift 2
done
plusargs=("$@")
[ -f "$source/design.json" ] || { echo "hazard: no design.json in $source" >&2; exit 2; }
[ -f "$bench/hdm_hazard_tb.sv" ] || { echo "hazard: no hdm_hazard_tb.sv in $bench" >&2; exit 2; }
[ -z "$netlist" ] || [ -f "$netlist" ] || { echo "hazard: no netlist $netlist" >&2; exit 2; }
source=$(realpath "$source")
bench=$(realpath "$bench")

release=$(basename "$(dirname "$source")")
work=$root/build/checks/hazard_$release
if [ -n "$netlist" ]; then
    netlist=$(realpath "$netlist")
    work=${work}_$(basename "$(dirname "$netlist")")
fi
if [ ${#plusargs[@]} -gt 0 ]; then
    work=${work}_$(echo "${plusargs[*]}" | tr -c 'A-Za-z0-9\n' '_' | sed 's/^_*//; s/_*$//')
fi
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Collect the RTL of the release with the cell and SRAM models
if [ -z "$netlist" ]; then
    echo "hazard: RTL of $source, testbench $bench/hdm_hazard_tb.sv"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json" \
        | sed "s|^|$root/|" > "$work/design.f"
    ls "$source"/tb/models/*.sv "$root"/tests/models/*.sv "$root"/tests/models/*.v > "$work/models.f"
    options=()

# Or the netlist under the name of its view, with models from the Liberty of the PDK
else
    echo "hazard: netlist $netlist, testbench $bench/hdm_hazard_tb.sv"
    sed 's/^module rabaul_hdm\([ (]\)/module rabaul_hdm_gates\1/' "$netlist" > "$work/netlist.v"
    grep -q '^module rabaul_hdm_gates[ (]' "$work/netlist.v" \
        || { echo "hazard: no module rabaul_hdm in $netlist" >&2; exit 2; }
    python3 scripts/hazard_taps.py "$netlist" "$work/hazard_taps.svh" --regs "$source/rtl/hdm_regs.sv"
    liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    python3 scripts/cell_models.py "$netlist" "$work/cells.sv" \
        --liberty "$liberty/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*" \
        --liberty "$liberty/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*" \
        --liberty "$liberty/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*" \
        --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' \
        --elsewhere 'fakeram_*'
    printf '%s\n' "$work/netlist.v" "$root/tests/hazard_gates.sv" > "$work/design.f"
    printf '%s\n' "$work/cells.sv" "$root/tests/models/fakeram_256x128.v" > "$work/models.f"
    options=(-nospecify +incdir+"$work")
fi

# Simulate
echo "hazard: simulating${plusargs:+ with ${plusargs[*]}}"
cd "$work"
set +e
poppy sim -f "$work/models.f" -f "$work/design.f" "$source/tb/hdm_tb_pkg.sv" "$bench/hdm_hazard_tb.sv" \
    --top hdm_hazard_tb "${options[@]}" --seed 1 --threads 3 --build-threads 3 "${plusargs[@]}" 2>&1 \
    | tee "$work/sim.log" | grep --line-buffered -E '^(hazard|ERROR|HAZARD)'
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ] || ! grep -q '^HAZARD PASS' "$work/sim.log"; then
    echo "hazard: FAIL after $((SECONDS - start)) s, see $work/sim.log"
    exit 1
fi
echo "hazard: PASS in $((SECONDS - start)) s"
