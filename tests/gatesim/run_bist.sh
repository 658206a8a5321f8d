#!/usr/bin/env bash
# ============================================================================
# run_bist.sh : memory BIST simulation of the chip netlist
# ============================================================================

set -o errexit -o nounset -o pipefail

OUT=${OUT:?OUT names the build folder}
CELL_MODELS=${CELL_MODELS:?CELL_MODELS names the generated cell models}
ENGINE_NETLIST=${ENGINE_NETLIST:?ENGINE_NETLIST is not set}
TOP_NETLIST=${TOP_NETLIST:?TOP_NETLIST is not set}
STUCK_SRAM=${STUCK_SRAM:-}
STUCK_BIT=${STUCK_BIT:-0}
TIME_LIMIT=${TIME_LIMIT:-120}
BUILD_LIMIT=${BUILD_LIMIT:-900}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "BIST FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

# A stuck bit replaces the kit's 256x32 wrapper with one around the same core
SRAM_32=$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
PLUSARGS=(+verilator+rand+reset+2 +verilator+seed+1)
if [ -n "$STUCK_SRAM" ]; then
  SRAM_32=tests/gatesim/sram_stuck_bit.v
  PLUSARGS+=("+stuck_sram=$STUCK_SRAM" "+stuck_bit=$STUCK_BIT")
fi
MODELS="$CELL_MODELS tb/models/sg13g2_slgcp_1.sv $SRAM_32
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $MODELS $ENGINE_NETLIST $TOP_NETLIST; do
  test -f $file || fail "missing $file"
done

rm -rf $OUT
mkdir -p $OUT
start=$(date +%s)

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# The run takes seconds, so the C++ is compiled without optimization.
timeout $BUILD_LIMIT verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module azp_bist_tb -Mdir $OUT/obj -Itests/common tests/gatesim/azp_bist_tb.sv $MODELS $ENGINE_NETLIST $TOP_NETLIST \
  > $OUT/build.log 2>&1 || { grep -m 20 '%Error' $OUT/build.log || true; fail "build failed or ran past $BUILD_LIMIT s, see $OUT/build.log"; }
echo "build time $(( $(date +%s) - start )) s"

status=0
timeout $TIME_LIMIT $OUT/obj/Vazp_bist_tb "${PLUSARGS[@]}" \
  > $OUT/run.log 2>&1 || status=$?
grep -E '^BIST|^  SRAM|^note' $OUT/run.log || true
echo "run time $(( $(date +%s) - start )) s"
test $status -ne 124 || fail "time-out after $TIME_LIMIT s"
test $status -eq 0 || fail "simulator exit status $status, see $OUT/run.log"
grep -q '^BIST FAIL' $OUT/run.log && fail "see $OUT/run.log"
grep -q '^BIST PASS' $OUT/run.log || fail "no verdict in $OUT/run.log"
echo "BIST PASS"
