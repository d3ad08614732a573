#!/usr/bin/env bash
# Four-state check of gve_top

set -euo pipefail

if [[ $# -lt 2 ]]; then
    echo "usage: scripts/xcheck.sh rtl OUTDIR [RTL_DIR] | netlist OUTDIR TOP_NETLIST SLICE_NETLIST"
    exit 1
fi
mode=$1
outdir=$2
repo=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
bench=$repo/tests/xcheck/gve_xcheck_tb.v
mkdir -p "$outdir"

# pick the design sources
# The RTL instantiates the kit's clock gate, so both forms read the kit's sequential models.
sequential_models=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=("$sequential_models")
case $mode in
    rtl)
        rtl_dir=${3:-$repo/rtl}
        sources+=("$rtl_dir"/*.v "$repo"/rtl/models/*.v)
        ;;
    netlist)
        top_netlist=${3:?top netlist}
        slice_netlist=${4:?slice netlist}
        for file in "$top_netlist" "$slice_netlist"; do
            [[ -f $file ]] || { echo "xcheck: FAIL no netlist $file"; exit 1; }
        done

        # drop the slice's parameter override
        # The hardened slice netlist has no parameters left, and Icarus refuses an override of one.
        perl -0pe 's/\bgve_slice\s*#\((?:[^()]|\([^()]*\))*\)/gve_slice/g' "$top_netlist" > "$outdir/gve_top.v"

        # write stand-ins for the cells the kit has no model of
        # The kit models RVT cells only, and repair and filling use LVT and SLVT ones as well.
        # Registers and clock gates come from Liberty too, in every flavour: the stand-ins update
        # their state with nonblocking assignments, while the kit's primitives update theirs at once,
        # so that behind a routed clock tree, in zero delay, a register clocked a few buffers later
        # than its neighbour took the neighbour's new value. The kit's sequential models then keep
        # only the cells that Liberty cannot give (asynchronous clear or preset).
        combinational_models=("$cells"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v "$cells/empty.v")
        platform=$FLOW_HOME/platforms/asap7
        cell_lefs=("$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
        "${PYTHON:-python3}" "$repo/scripts/cell_models.py" "${combinational_models[@]/#/--exclude=}" "${cell_lefs[@]/#/--lef=}" \
            "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib* > "$outdir/cells.v"
        perl -0pe 'BEGIN { open(my $f, "<", shift) or die; local $/; my $t = <$f>; %seen = map { $_ => 1 } $t =~ /^module\s+(\w+)/mg }
                   s/^module\s+(\w+)\b.*?^endmodule\b[^\n]*\n/$seen{$1} ? "" : $&/gmse' \
            "$outdir/cells.v" "$sequential_models" > "$outdir/sequential_rest.v"
        sources=("$outdir/sequential_rest.v" "${combinational_models[@]}" "$outdir/cells.v" "$outdir/gve_top.v"
                 "$slice_netlist" "$repo"/rtl/models/*.v)
        ;;
    *)
        echo "xcheck: FAIL unknown mode $mode"
        exit 1
        ;;
esac

# compile
echo "xcheck: compiling $mode into $outdir"
start=$SECONDS
status=0
iverilog -g2012 -s gve_xcheck_tb -o "$outdir/xcheck.vvp" "$bench" "${sources[@]}" 2> "$outdir/compile.log" || status=$?

# show the compiler's messages
# The kit's asynchronous flops carry specify paths that Icarus skips with a "sorry"; none is used here.
grep -v "sorry: ifnone with an edge-sensitive path" "$outdir/compile.log" || true
if [[ $status -ne 0 ]]; then
    echo "xcheck: FAIL compile"
    exit 1
fi
echo "xcheck: compiled in $((SECONDS - start)) s"

# simulate
# The verdict line must appear as well as a clean exit, so a crash or a silent stop fails.
start=$SECONDS
status=0
vvp -n "$outdir/xcheck.vvp" | tee "$outdir/xcheck.log" || status=$?
echo "xcheck: simulated in $((SECONDS - start)) s"
if [[ $status -ne 0 ]] || ! grep -q '^xcheck: PASS' "$outdir/xcheck.log"; then
    echo "xcheck: FAIL $mode, see $outdir/xcheck.log"
    exit 1
fi
echo "xcheck: $mode passed"
