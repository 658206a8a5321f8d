#!/usr/bin/env bash
# ============================================================================
# run_snapshot_reset.sh : build and run the snapshot reset bench
# ============================================================================

set -o errexit -o nounset -o pipefail

OUT=${OUT:?OUT names the build folder}
CROSSING=${CROSSING:-rtl/top/azp_ring_crossing.sv}
TIME_LIMIT=${TIME_LIMIT:-120}
BUILD_LIMIT=${BUILD_LIMIT:-1200}
BUILD_JOBS=${BUILD_JOBS:-1}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "SNAPSHOT RESET FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in verilator yosys python3 timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

test -f designs/azp_top.json || fail "missing designs/azp_top.json"
TOP_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/azp_top.json)
echo "$TOP_FILES" | grep -qw rtl/top/azp_ring_crossing.sv || fail "designs/azp_top.json does not list the crossing"
RTL_FILES=$(echo "$TOP_FILES" | sed "s#rtl/top/azp_ring_crossing.sv#$CROSSING#")

STDCELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MODELS="$OUT/sg13g2_cells.v tb/models/sg13g2_slgcp_1.sv
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $RTL_FILES $STDCELL_LIB tests/gatesim/cell_models.sh tests/snapshot/azp_snapshot_reset_tb.sv tests/cases/resume/input.hex; do
  test -f $file || fail "missing $file"
done

rm -rf $OUT
mkdir -p $OUT
start=$(date +%s)

# The clamps are kit cells, which the models from the Liberty provide
tests/gatesim/cell_models.sh $STDCELL_LIB $OUT/sg13g2_cells.v > $OUT/cells.log 2>&1 || fail "cell models, see $OUT/cells.log"
for file in $MODELS; do
  test -f $file || fail "missing $file"
done

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

timeout $BUILD_LIMIT verilator --binary --timing -j $BUILD_JOBS -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module azp_snapshot_reset_tb -Mdir $OUT/obj -Itests/common tests/snapshot/azp_snapshot_reset_tb.sv \
  $MODELS $RTL_FILES \
  > $OUT/build.log 2>&1 || {
  grep -m 20 '%Error' $OUT/build.log || true
  fail "build failed or ran past $BUILD_LIMIT s, see $OUT/build.log"
}
built=$(date +%s)
echo "build time $(( built - start )) s"

status=0
timeout $TIME_LIMIT $OUT/obj/Vazp_snapshot_reset_tb +verilator+rand+reset+2 +verilator+seed+1 \
  > $OUT/run.log 2>&1 || status=$?
echo "run time $(( $(date +%s) - built )) s"
grep -E '^SNAPSHOT RESET|^FIGURE|^note' $OUT/run.log || true
test $status -ne 124 || fail "time-out after $TIME_LIMIT s"
test $status -eq 0 || fail "simulator exit status $status, see $OUT/run.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict=$(grep -E '^SNAPSHOT RESET (PASS$|FAIL )' $OUT/run.log | tail -n 1 || true)
test -n "$verdict" || fail "no verdict in $OUT/run.log"
test "$verdict" = "SNAPSHOT RESET PASS" || fail "see $OUT/run.log"
grep -q '^FIGURE injections 12$' $OUT/run.log || fail "not every injection made, see $OUT/run.log"
echo "SNAPSHOT RESET PASS"
