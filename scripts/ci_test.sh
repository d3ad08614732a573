#!/usr/bin/env bash
# Continuous-integration test run

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-4}
out=build/ci
rm -rf "$out"
mkdir -p "$out"
names=()
results=()

# record one step's verdict
record() {
    names+=("$1")
    results+=("$2")
    if [ "$2" -eq 0 ]; then
        echo "ci: PASS $1"
    else
        echo "ci: FAIL $1 (see $3)"
    fi
}

# start the bench, its coverage and mutants at both levels
echo "ci: bench, coverage and mutants at both levels, in the background"
signoff run signoff/gve_top.toml --only lock,design,bench,mutants,coverage --out "$out/gve_top" -j 6 \
    > "$out/gve_top.log" 2>&1 &
top_pid=$!
signoff run signoff/gve_slice.toml --only lock,design,bench,mutants,coverage --out "$out/gve_slice" -j 3 \
    > "$out/gve_slice.log" 2>&1 &
slice_pid=$!

# run the flow through the slice's global placement, with its checks
echo "ci: flow through global placement of the slice"
make --no-print-directory ci-flow NUM_THREADS="$threads" > "$out/flow.log" 2>&1
record flow $? "$out/flow.log"
tail -n 20 "$out/flow.log"

# hold each level's constraints to its limits before routing
echo "ci: early sign-off of gve_slice"
signoff run signoff/gve_slice.toml --early build/gve_slice/global_place.odb -j "$threads" \
    > "$out/early_gve_slice.log" 2>&1
record early_gve_slice $? "$out/early_gve_slice.log"
cat "$out/early_gve_slice.log"

echo "ci: early sign-off of gve_top"
make --no-print-directory build/gve_top/netlist.v > "$out/top_netlist.log" 2>&1 &&
    signoff run signoff/gve_top.toml --early build/gve_top/netlist.v -j "$threads" \
    > "$out/early_gve_top.log" 2>&1
record early_gve_top $? "$out/early_gve_top.log"
cat "$out/early_gve_top.log"

# collect the bench runs
wait "$top_pid"
record bench_gve_top $? "$out/gve_top.log"
cat "$out/gve_top.log"
wait "$slice_pid"
record bench_gve_slice $? "$out/gve_slice.log"
cat "$out/gve_slice.log"

# summarize
passed=0
failed=0
for index in "${!names[@]}"; do
    if [ "${results[$index]}" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "ci: failed step ${names[$index]}"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
