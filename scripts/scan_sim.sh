#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

if [[ $# -lt 4 ]]; then
    echo "usage: scripts/scan_sim.sh gve_slice|gve_top OUTDIR NETLIST ORDER_FILE [SLICE_NETLIST SLICE_ORDER_FILE]"
    exit 1
fi
level=$1
outdir=$2
netlist=$3
order=$4
repo=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
cells=$platform/verilog/stdcell
threads=${NUM_THREADS:-4}
mkdir -p "$outdir"

inputs=("$netlist" "$order")
case $level in
    gve_slice)
        define=GVE_SLICE
        ;;
    gve_top)
        define=GVE_TOP
        inputs+=("${5:?slice netlist}" "${6:?slice order file}")
        ;;
    *)
        echo "scan_sim: FAIL unknown level $level"
        exit 1
        ;;
esac
for file in "${inputs[@]}"; do
    [[ -f $file ]] || { echo "scan_sim: FAIL no file $file"; exit 1; }
done

# read the order files
"${PYTHON:-python3}" "$repo/scripts/scan_chains.py" "$outdir" "${inputs[@]}"

# write the cell stand-ins
# The kit's sequential models build in Verilator, but their table-driven flops let a chain shift through
# more than one stage on an edge, and the kit has no models of the LVT and SLVT cells that repair and
# filling use. Those come from the Liberty and the LEF; the kit's RVT combinational models and its
# empty physical cells are read where they lie.
kit_models=("$cells"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v "$cells/empty.v")
cell_lefs=("$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
"${PYTHON:-python3}" "$repo/scripts/cell_models.py" "${kit_models[@]/#/--exclude=}" "${cell_lefs[@]/#/--lef=}" \
    "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib* > "$outdir/cells.v"

# build
# The C++ of a full netlist compiles several times faster at low optimization, and the shift itself
# takes seconds.
netlists=("$netlist")
if [[ $level == gve_top ]]; then
    netlists+=("$5")
fi
echo "scan_sim: building $level in $outdir"
start=$SECONDS
rm -rf "$outdir/obj"
verilator --binary -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module gve_scan_tb -D$define -I"$outdir" --Mdir "$outdir/obj" \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-PINMISSING -Wno-LATCH \
    "$repo/tests/scan/gve_scan_tb.sv" "${netlists[@]}" "$outdir/cells.v" \
    "${kit_models[@]}" "$repo"/rtl/models/*.v \
    > "$outdir/build.log" 2>&1 || { tail -30 "$outdir/build.log"; echo "scan_sim: FAIL build"; exit 1; }
grep -E '^%(Error|Warning)' "$outdir/build.log" | sed 's/:[0-9]*:[0-9]*:.*//' | sort | uniq -c || true
echo "scan_sim: built in $((SECONDS - start)) s"

# shift
start=$SECONDS
status=0
"$outdir/obj/Vgve_scan_tb" | tee "$outdir/scan_sim.log" || status=$?
echo "scan_sim: simulated in $((SECONDS - start)) s"
if [[ $status -ne 0 ]] || ! grep -q '^scan_sim: PASS' "$outdir/scan_sim.log"; then
    # name the flops found out of place
    awk 'NR == FNR { name[$1 " " $2] = $3; next }
         /^scan_sim: FAIL chain [0-9]+ position/ && !seen[$4 " " $6]++ {
             print "scan_sim: chain " $4 " position " $6 " is " name[$4 " " $6] }' \
        "$outdir/flops.txt" "$outdir/scan_sim.log"
    echo "scan_sim: FAIL $level, see $outdir/scan_sim.log"
    exit 1
fi
echo "scan_sim: $level passed"
