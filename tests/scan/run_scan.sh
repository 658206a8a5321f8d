#!/usr/bin/env bash
# ============================================================================
# run_scan.sh : scan shift simulation of the engine or the chip
# ============================================================================

set -o errexit -o nounset -o pipefail

LEVEL=${LEVEL:?LEVEL is engine or top}
OUT=${OUT:?OUT names the build folder}
CELL_MODELS=${CELL_MODELS:?CELL_MODELS names the generated cell models}
ENGINE_NETLIST=${ENGINE_NETLIST:?ENGINE_NETLIST is not set}
ENGINE_REPORT=${ENGINE_REPORT:?ENGINE_REPORT is not set}
TOP_NETLIST=${TOP_NETLIST:-}
TOP_REPORT=${TOP_REPORT:-}
TIME_LIMIT=${TIME_LIMIT:-120}
BUILD_LIMIT=${BUILD_LIMIT:-900}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

SRAM_MODELS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
             $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
NETLISTS=$ENGINE_NETLIST
REPORTS=$ENGINE_REPORT
TRACE_TOP=""
DEFINES=""
case $LEVEL in
  engine) ;;
  top)
    : ${TOP_NETLIST:?TOP_NETLIST is not set} ${TOP_REPORT:?TOP_REPORT is not set}
    SRAM_MODELS="$SRAM_MODELS $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    NETLISTS="$ENGINE_NETLIST $TOP_NETLIST"
    REPORTS="$ENGINE_REPORT $TOP_REPORT"
    TRACE_TOP="--top $TOP_NETLIST --top-report $TOP_REPORT"
    DEFINES="-DSCAN_TOP"
    ;;
  *) fail "unknown LEVEL $LEVEL" ;;
esac
MODELS="$CELL_MODELS tb/models/sg13g2_slgcp_1.sv $SRAM_MODELS"
for file in $MODELS $NETLISTS $REPORTS; do
  test -f $file || fail "missing $file"
done

rm -rf $OUT
mkdir -p $OUT
start=$(date +%s)

# ------------------------------------------------------------------------------
# Chains from the netlist
# ------------------------------------------------------------------------------

python3 tests/scan/scan_chains.py --models $MODELS --engine $ENGINE_NETLIST --engine-report $ENGINE_REPORT \
  $TRACE_TOP --out $OUT/chains | tee $OUT/chains.log || fail "chain trace, see $OUT/chains.log"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The run takes seconds, so the C++ is compiled without optimization. Every
# variable starts random, so that state that no chain sets shows up as a
# difference between two runs.
timeout $BUILD_LIMIT verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL $DEFINES --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module azp_scan_tb -Mdir $OUT/obj -I$OUT tests/scan/azp_scan_tb.sv $MODELS $NETLISTS \
  > $OUT/build.log 2>&1 || { grep -m 20 '%Error' $OUT/build.log || true; fail "build failed or ran past $BUILD_LIMIT s, see $OUT/build.log"; }
echo "build time $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

for seed in 1 2; do
  status=0
  timeout $TIME_LIMIT $OUT/obj/Vazp_scan_tb +verilator+rand+reset+2 +verilator+seed+$seed \
    > $OUT/run_$seed.log 2>&1 || status=$?
  test $status -ne 124 || fail "time-out after $TIME_LIMIT s, seed $seed"
  test $status -eq 0 || fail "simulator exit status $status, seed $seed, see $OUT/run_$seed.log"
done
grep -E '^CHAIN|^SCAN' $OUT/run_1.log || true
grep -q '^SCAN SHIFT FAIL' $OUT/run_1.log $OUT/run_2.log && fail "see $OUT/run_1.log and $OUT/run_2.log"
grep -q '^SCAN SHIFT PASS' $OUT/run_1.log || fail "no verdict in $OUT/run_1.log"
grep -q '^SCAN SHIFT PASS' $OUT/run_2.log || fail "no verdict in $OUT/run_2.log"

python3 tests/scan/capture_check.py --listing $OUT/chains.txt $OUT/run_1.log $OUT/run_2.log \
  || fail "captured values, see $OUT/run_1.log and $OUT/run_2.log"

echo "run time $(( $(date +%s) - start )) s"
echo "SCAN SHIFT PASS $LEVEL"
