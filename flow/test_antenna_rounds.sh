#!/bin/bash
# ==========================================================================
# test_antenna_rounds.sh : antenna rounds on a copy of the base's repair stage
# ==========================================================================

# Diodes are taken off long nets of the signed-off base before the first
# round and again after it, so that two rounds must repair and a third
# must find the block clean. Usage: test_antenna_rounds.sh SOURCE_BUILD TEST_BUILD OPENROAD...
set -euo pipefail
source_build=$1
test_build=$2
shift 2
openroad=("$@")
stage=6_9_test

rm -rf "$test_build"
mkdir -p "$test_build/reports" "$test_build/lib"
cp "$source_build"/lib/*.lib "$test_build/lib/"
cp "$source_build/6_1_eco.odb" "$test_build/${stage}_route.odb"
cp "$source_build/reports/6_1_eco_routed_nets.txt" "$test_build/reports/${stage}_routed_nets.txt"
export FLOW_BUILD=$test_build ECO_STAGE=$stage STRIP_COUNT=4

"${openroad[@]}" -log "$test_build/strip_1.log" flow/antenna_strip.tcl
ECO_ROUND=1 "${openroad[@]}" -log "$test_build/${stage}_antenna_1.log" flow/eco_antenna.tcl
if [ -f "$test_build/${stage}_antennas.done" ]; then
    echo "FLOW TEST FAIL: round 1 found no violation"
    exit 1
fi
"${openroad[@]}" -log "$test_build/strip_2.log" flow/antenna_strip.tcl
for round in 2 3 4; do
    ECO_ROUND=$round "${openroad[@]}" -log "$test_build/${stage}_antenna_$round.log" flow/eco_antenna.tcl
    [ -f "$test_build/${stage}_antennas.done" ] && break
done
if ! grep -qx "round 3" "$test_build/${stage}_antennas.done" 2>/dev/null; then
    echo "FLOW TEST FAIL: the rounds did not end clean at round 3"
    exit 1
fi
"${openroad[@]}" -log "$test_build/${stage}_finish.log" flow/eco_finish.tcl
echo "FLOW TEST PASS: two antenna rounds repaired, the third found none, and the stage finished"
