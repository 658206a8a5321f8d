#!/bin/bash
# ------------------------------------------------------------------------------
# decap_capacitance.sh: decap capacitance that each rail gains
# ------------------------------------------------------------------------------

set -euo pipefail
dir=$1
engine_def=$2
top_def=$3
engines=4
mkdir -p "$dir"

# cell capacitance
cat > "$dir/.spiceinit" <<END
setcs sourcepath = ( \$sourcepath $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/models $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice )
osdi '$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi'
END
cp "$(dirname "$0")/decap_capacitance.spice" "$dir/"
(cd "$dir" && ngspice -b decap_capacitance.spice > ngspice.log 2>&1)
decap_8=$(awk '$1 == "decap_8" && $2 == "=" { print $3 }' "$dir/ngspice.log")
decap_4=$(awk '$1 == "decap_4" && $2 == "=" { print $3 }' "$dir/ngspice.log")
if [ -z "$decap_8" ] || [ -z "$decap_4" ]; then
  echo "decap_capacitance: no capacitance in $dir/ngspice.log"
  exit 1
fi

# cells placed
count() {
  awk -v cell="$2" '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $1 == "-" && $3 == cell { n++ } END { print n + 0 }' "$1"
}
engine_8=$(count "$engine_def" sg13g2_decap_8)
engine_4=$(count "$engine_def" sg13g2_decap_4)
top_8=$(count "$top_def" sg13g2_decap_8)
top_4=$(count "$top_def" sg13g2_decap_4)

awk -v c8="$decap_8" -v c4="$decap_4" -v e8="$engine_8" -v e4="$engine_4" -v t8="$top_8" -v t4="$top_4" -v n="$engines" 'BEGIN {
  printf "sg13g2_decap_8 %.2f fF, sg13g2_decap_4 %.2f fF (1.2 V, typical)\n", c8 * 1e15, c4 * 1e15
  engine = e8 * c8 + e4 * c4
  top = t8 * c8 + t4 * c4
  printf "%-10s %10s %10s %12s\n", "level", "decap_8", "decap_4", "capacitance"
  printf "%-10s %10d %10d %9.3f nF\n", "azp_engine", e8, e4, engine * 1e9
  printf "%-10s %10d %10d %9.3f nF\n", "azp_top", t8, t4, top * 1e9
  printf "VDD_AZ gains %.3f nF (%d engines), VDD_AO %.3f nF\n", n * engine * 1e9, n, top * 1e9
}' | tee "$dir/summary.txt"
