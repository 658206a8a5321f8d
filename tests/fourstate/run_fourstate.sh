#!/usr/bin/env bash
# ============================================================================
# run_fourstate.sh : build and run the four-state bench
# ============================================================================

set -o errexit -o nounset -o pipefail

OUT=${OUT:?OUT names the build folder}
NETLIST=${NETLIST:?NETLIST names the top netlist whose flops are checked}
DEFINES=${DEFINES:-}
TIME_LIMIT=${TIME_LIMIT:-300}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp yosys python3 timeout; do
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
for file in $NETLIST $STDCELL_LIB $SRAM_32_LIB $SRAM_64_LIB $MODELS designs/azp_engine.json designs/azp_top.json; do
  test -f $file || fail "missing $file"
done

design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1
}

ENGINE_FILES=$(design_files designs/azp_engine.json)
TOP_ONLY_FILES=$(design_files designs/azp_top.json | tr ' ' '\n' | grep -v '^rtl/engine/' | tr '\n' ' ')

mkdir -p $OUT
start=$(date +%s)

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

# Icarus reads neither the engine package nor some generate-loop assignments
# of the top, so yosys elaborates both levels into plain Verilog. The top is
# flattened, which gives its registers the names of the synthesized flops, and
# the bench's azp_engine wraps the renamed engine.
LIBS="$STDCELL_LIB $SRAM_32_LIB $SRAM_64_LIB"
MACROS="--blackboxed-module RM_IHPSG13_1P_256x32_c2_bm_bist --blackboxed-module RM_IHPSG13_1P_256x64_c2_bm_bist"
CELLS="--blackboxed-module sg13g2_slgcp_1 --blackboxed-module sg13g2_and2_1"

TMPDIR=/tmp yosys -q -l $OUT/engine_yosys.log -p "
  read_liberty -lib $LIBS
  read_slang -D FUNCTIONAL --top azp_engine $MACROS $CELLS $ENGINE_FILES
  hierarchy -top azp_engine
  proc
  flatten
  opt_clean
  bwmuxmap
  rename azp_engine azp_engine_core
  write_verilog -noattr $OUT/azp_engine_core.v
" > /dev/null || fail "engine elaboration, see $OUT/engine_yosys.log"

TMPDIR=/tmp yosys -q -l $OUT/top_yosys.log -p "
  read_liberty -lib $LIBS
  read_verilog -sv -I tests/common -lib tests/fourstate/azp_engine_unknown.sv
  read_slang -D FUNCTIONAL --top azp_top --blackboxed-module azp_engine $MACROS $CELLS $TOP_ONLY_FILES
  hierarchy -top azp_top
  proc
  flatten
  bwmuxmap
  write_verilog -noattr $OUT/azp_top_rtl.v
" > /dev/null || fail "top elaboration, see $OUT/top_yosys.log"

# ------------------------------------------------------------------------------
# Flop list and bench
# ------------------------------------------------------------------------------

python3 tests/fourstate/always_on_flops.py --netlist $NETLIST --liberty $STDCELL_LIB \
  --names register --out $OUT/always_on_flops.svh || fail "flop list from $NETLIST"

# The kit's cell models draw a "sorry" for every edge-sensitive ifnone path,
# which Icarus skips without effect on the function.
iverilog -g2012 -DFUNCTIONAL $DEFINES -I $OUT -I tests/common -o $OUT/fourstate.vvp -s azp_fourstate_tb \
  tests/fourstate/azp_fourstate_tb.sv tests/fourstate/azp_engine_unknown.sv $OUT/azp_engine_core.v \
  $OUT/azp_top_rtl.v $MODELS > $OUT/build.log 2>&1 || { grep -v ifnone $OUT/build.log | head -20 || true; fail "build, see $OUT/build.log"; }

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
