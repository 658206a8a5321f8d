#!/usr/bin/env bash
# ============================================================================
# run_fourstate_netlist.sh : build and run the netlist four-state bench
# ============================================================================

set -o errexit -o nounset -o pipefail

OUT=${OUT:?OUT names the build folder}
ENGINE_NETLIST=${ENGINE_NETLIST:?ENGINE_NETLIST names the engine netlist}
TOP_NETLIST=${TOP_NETLIST:?TOP_NETLIST names the top netlist}
TIME_LIMIT=${TIME_LIMIT:-1200}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done

STDCELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_32_LIB=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_64_LIB=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
MODELS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
for file in $ENGINE_NETLIST $TOP_NETLIST $STDCELL_LIB $SRAM_32_LIB $SRAM_64_LIB $MODELS; do
  test -f $file || fail "missing $file"
done

mkdir -p $OUT
start=$(date +%s)

# ------------------------------------------------------------------------------
# Netlists and bench
# ------------------------------------------------------------------------------

python3 tests/fourstate_netlist/prepare_netlists.py --engine $ENGINE_NETLIST --top $TOP_NETLIST \
  --liberty $STDCELL_LIB $SRAM_32_LIB $SRAM_64_LIB \
  --out-engine $OUT/azp_engine_core.v --out-top $OUT/azp_top.v \
  --out-flops $OUT/always_on_flops.svh --out-clamps $OUT/clamp_enables.svh \
  > $OUT/prepare.log 2>&1 || { cat $OUT/prepare.log; fail "netlist preparation"; }
cat $OUT/prepare.log

# The SRAM models are read in their functional view. The kit's cell models
# draw a "sorry" for every edge-sensitive ifnone path, which Icarus skips
# without effect on the function.
iverilog -g2012 -DFUNCTIONAL -I $OUT -I tests/common -o $OUT/fourstate.vvp -s azp_fourstate_netlist_tb \
  tests/fourstate_netlist/fourstate_netlist_pkg.sv tests/fourstate_netlist/azp_fourstate_netlist_tb.sv \
  tests/fourstate_netlist/azp_engine_shell.sv tests/fourstate_netlist/fourstate_cells.sv \
  $OUT/azp_engine_core.v $OUT/azp_top.v $MODELS \
  > $OUT/build.log 2>&1 || { grep -v ifnone $OUT/build.log | head -20 || true; fail "build, see $OUT/build.log"; }
echo "build time $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

status=0
timeout $TIME_LIMIT vvp -n $OUT/fourstate.vvp > $OUT/run.log 2>&1 || status=$?
grep -E '^FOURSTATE|^FIGURE|^note' $OUT/run.log || true
echo "run time $(( $(date +%s) - start )) s"
test $status -ne 124 || fail "time-out after $TIME_LIMIT s"
test $status -eq 0 || fail "simulator exit status $status"
grep -q '^FOURSTATE FAIL' $OUT/run.log && fail "see $OUT/run.log"
grep -q '^FOURSTATE PASS$' $OUT/run.log || fail "no verdict in $OUT/run.log"
echo "FOURSTATE PASS"
