#!/usr/bin/env bash
# ============================================================================
# run_bist_guard.sh : BIST guard cycles at every SRAM of the chip netlist
# ============================================================================

set -o errexit -o nounset -o pipefail

OUT=${OUT:?OUT names the build folder}
CELL_MODELS=${CELL_MODELS:?CELL_MODELS names the generated cell models}
ENGINE_NETLIST=${ENGINE_NETLIST:?ENGINE_NETLIST is not set}
TOP_NETLIST=${TOP_NETLIST:?TOP_NETLIST is not set}
TIME_LIMIT=${TIME_LIMIT:-300}
BUILD_LIMIT=${BUILD_LIMIT:-2400}
BUILD_JOBS=${BUILD_JOBS:-1}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "BIST GUARD FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

MODELS="$CELL_MODELS tb/models/sg13g2_slgcp_1.sv
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $MODELS $ENGINE_NETLIST $TOP_NETLIST tests/gatesim/azp_bist_tb.sv tests/gatesim/sram_bist_guard.sv; do
  test -f $file || fail "missing $file"
done

rm -rf $OUT
mkdir -p $OUT
start=$(date +%s)

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# The stimulus is the memory BIST bench, with engines off and then on
timeout $BUILD_LIMIT verilator --binary --timing -j $BUILD_JOBS -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module azp_bist_tb -Mdir $OUT/obj -Itests/common tests/gatesim/azp_bist_tb.sv tests/gatesim/sram_bist_guard.sv \
  $MODELS $ENGINE_NETLIST $TOP_NETLIST \
  > $OUT/build.log 2>&1 || {
  grep -m 20 '%Error' $OUT/build.log || true
  fail "build failed or ran past $BUILD_LIMIT s, see $OUT/build.log"
}
echo "build time $(( $(date +%s) - start )) s"

status=0
timeout $TIME_LIMIT $OUT/obj/Vazp_bist_tb +verilator+rand+reset+2 +verilator+seed+1 \
  > $OUT/run.log 2>&1 || status=$?
echo "run time $(( $(date +%s) - start )) s"
test $status -ne 124 || fail "time-out after $TIME_LIMIT s"
test $status -eq 0 || fail "simulator exit status $status, see $OUT/run.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

grep -E '^BIST (PASS|FAIL)' $OUT/run.log | sed 's/^/bench: /' || true
grep '^guard miss ' $OUT/run.log || true
{ grep '^guard SRAM ' $OUT/run.log || true; } | sort -k 3,3n | tee $OUT/srams.txt

# The stimulus must have run to its end for the counts to mean anything
grep -q '^BIST PASS' $OUT/run.log || fail "the BIST bench did not pass, see $OUT/run.log"
numbers=$(awk '{ print $3 }' $OUT/srams.txt | tr '\n' ' ')
test "$numbers" = "0 1 2 3 4 5 6 7 8 9 " || fail "monitors reported SRAMs ${numbers:-none}, expected 0 to 9 once each"

failed=$(awk '!/ pass$/ { printf " %s", $3 }' $OUT/srams.txt)
test -z "$failed" || fail "at SRAM$failed"
changes=$(awk '{ for (i = 1; i < NF; i++) if ($i == "rises" || $i == "falls") total += $(i + 1) } END { print total }' $OUT/srams.txt)
echo "A_MEN and A_BIST_MEN low around all $changes A_BIST_EN changes at the ten SRAMs"
echo "BIST GUARD PASS"
