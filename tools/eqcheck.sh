#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/eqcheck.sh NETLIST NAME [scan]" >&2
    exit 2
fi
netlist=$(realpath "$1")
name=$2
scan=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

top=rabaul_hdm
stages=$(realpath "${EQ_STAGES:-build/synth/stages}")
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM

# Libraries of every flavour that layout may use, the SRAM last
libs=()
for vt in LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x128.lib")

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
work=$(realpath -m build)/eqcheck/$name
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $netlist against ${EQ_SOURCES:-rtl}/ in $work"

# Write the reference from the RTL, by default the four-lane block's own
sources=${EQ_SOURCES:-rtl}
ref_options=(--top "$top" -G LANES=${EQ_LANES:-4} -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
if [ "$scan" = scan ]; then
    ref_options+=(--remove-port scan_out)
fi
gatesyn ref "${ref_options[@]}" "$sources"/*.sv 2> "$work/ref.log"
echo "eqcheck: reference written"

# Copy the netlist and the synthesis stages that guide the search
if [ "$scan" = scan ]; then
    # Take scan_out off the ports, as the reference has no chains
    python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index(";", start)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:end], count=1)
body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[end:], count=1)
open(target, "w").write(text[:start] + header + body)
EOF
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# Fill in the job
quoted() {
    local list=""
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "$list"
}
constants=""
if [ "$scan" = scan ]; then
    constants="scan_en: 0"
fi
ignored=$(quoted ${EQ_IGNORED:-})
sed -e "s|@LIBERTY@|$(quoted "${libs[@]}")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@IGNORED@|$ignored|" \
    tools/eqcheck.yaml > "$work/job.yaml"

# Prove
echo "eqcheck: proving, log in $work/eqcheck.log"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
echo "eqcheck: exit $status"
exit $status
