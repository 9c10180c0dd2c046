#!/bin/bash
# Workload activity of a netlist
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage="usage: tools/power_activity.sh NETLIST OUT_DIR [SOURCE]"
netlist=${1:?$usage}
out=${2:?$usage}
source=${3:-build/l6/src}
[ -f "$netlist" ] || { echo "power_activity: no netlist $netlist" >&2; exit 2; }
[ -f "$source/design.json" ] || { echo "power_activity: no design.json in $source" >&2; exit 2; }
netlist=$(realpath "$netlist")
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/obj" "$out/activity.saif" "$out/sim.log"
start=$SECONDS

# Write the cell models from the TT Liberty of the PDK
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
echo "power_activity: cell models for $netlist"
python3 scripts/cell_models.py "$netlist" "$out/cells.sv" \
    --liberty "$liberty/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*" \
    --liberty "$liberty/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*" \
    --liberty "$liberty/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*" \
    --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' \
    --elsewhere 'fakeram_*'

# List the testbench files of the source folder
python3 - "$source/design.json" > "$out/bench.f" <<'EOF'
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
if bench["top"] != "rabaul_hdm_tb":
    sys.exit(f"power_activity: the testbench top is {bench['top']}, not rabaul_hdm_tb")
print("\n".join(bench["files"]))
EOF
echo "power_activity: testbench $(tr '\n' ' ' < "$out/bench.f")"

# Dump the DUT alone, from time 0 to the end of the run. The power tool
# reads one top scope of a SAIF file, so the package is kept out as well.
cat > "$out/dump.sv" <<EOF
module power_dump;
  initial begin
    \$dumpfile("$out/activity.saif");
    \$dumpvars(0, rabaul_hdm_tb.dut);
  end
endmodule

bind rabaul_hdm_tb power_dump u_power_dump ();
EOF
cat > "$out/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "hdm_tb_pkg*"
tracing_off -scope "rabaul_hdm_tb*"
tracing_on -scope "rabaul_hdm_tb.dut*"
EOF

# Build the testbench around the netlist in two states and zero delay.
# Every unknown is taken as 0, at the start and wherever a model writes X
# (the SRAM on an idle read, a cell on an unknown clock), as in sign-off's
# run. With --x-assign unique each idle read drew new random data, which
# raised the activity of the read data by 8% and the logic power by 1%.
echo "power_activity: building"
build_start=$SECONDS
set +e
poppy verilate --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
    --x-initial 0 --x-assign 0 -Wno-fatal -Wno-lint -Wno-style \
    --threads 1 -j 4 --Mdir "$out/obj" --top-module rabaul_hdm_tb -o bench \
    "$out/trace.vlt" "$out/cells.sv" "$root/tests/models/fakeram_256x128.v" "$netlist" \
    $(cat "$out/bench.f") "$out/dump.sv" > "$out/build.log" 2>&1
status=$?
set -e
if [ "$status" -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
    tail -n 20 "$out/build.log"
    echo "power_activity: FAIL, the build stopped, see $out/build.log"
    exit 1
fi
echo "power_activity: built in $((SECONDS - build_start)) s"

# Run the workload at the block's clock
echo "power_activity: running +test=workload +period_ns=0.941"
run_start=$SECONDS
set +e
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.941 2>&1 \
    | tee "$out/sim.log" | grep --line-buffered -E 'workload:|^BENCH'
status=${PIPESTATUS[0]}
set -e
echo "power_activity: ran in $((SECONDS - run_start)) s"

if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/sim.log"; then
    echo "power_activity: FAIL, the workload did not end with BENCH PASS, see $out/sim.log"
    exit 1
fi
if ! grep -q 'workload: seed 1, clk period 0.941 ns' "$out/sim.log"; then
    echo "power_activity: FAIL, the workload did not run clk at 0.941 ns, see $out/sim.log"
    exit 1
fi
if ! grep -q 'INSTANCE dut' "$out/activity.saif" 2>/dev/null; then
    echo "power_activity: FAIL, $out/activity.saif holds no scope dut"
    exit 1
fi
echo "power_activity: PASS in $((SECONDS - start)) s, $out/activity.saif ($(du -h "$out/activity.saif" | cut -f 1))"
