#!/bin/sh
# Four-state reset simulation

set -u
if [ $# -lt 1 ] || [ $# -gt 2 ] || [ "$1" = "--help" ]; then
  cat <<'USAGE'
usage: tools/reset_sim.sh OUT_DIR [NETLIST | RTL_DIR]

Simulates the RTL (rtl/ or RTL_DIR), or NETLIST with the kit's cell models,
in poppy in four states from an unknown start. core_rst_n is low at exactly
5 edges (0 to 4) with every other input known and scan_en low. ch_ready and
rpt_valid must be 0 or 1 from edge 1 on, and ch_ready, rpt_valid, rpt_last
and scan_out from edge 9 (R+4) to edge 805. A configuration, 64 channel
beats and a second configuration that closes the sounding are offered, and
a report beat with rpt_last must come out.

Seen to fail: a copy of the RTL without the reset of the ingest's input
count (input_count in cbf_ingest.v) gave "FAIL: edge 9: ch_ready x
rpt_valid 0" and the same for every later edge, and exit 1.
USAGE
  [ "${1:-}" = "--help" ] && exit 0
  exit 1
fi
out_dir=$1
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)
fail() { echo "RESET SIM FAIL: $*"; exit 1; }

# Choose the design files
cd "$repo"
models="tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v tb/models/fakeram7_256x32.v"
source=${2:-rtl}
if [ -f "$source" ]; then
  echo "simulating the netlist $source"
  "$repo/scripts/cell_models.sh" "$out_dir" || fail "no cell models"
  design="$out_dir/cells_L.v $out_dir/cells_SL.v $source"
  options=-nospecify
elif [ -d "$source" ] && ls "$source"/*.v > /dev/null 2>&1; then
  echo "simulating the RTL in $source"
  design=$(ls "$source"/*.v)
  options="-I $source"
else
  fail "no netlist or RTL at $source"
fi

# Run from an unknown start
# shellcheck disable=SC2086
timeout 1800 poppy sim --top reset_sim_tb $options $models $design \
  scripts/reset_sim/reset_sim_tb.v > "$out_dir/sim.log" 2>&1
status=$?
grep -E "^FAIL" "$out_dir/sim.log" | head -20
grep -E "^(reset|configuration|report|[0-9]+ )" "$out_dir/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status (see $out_dir/sim.log)"
grep -q "^RESET SIM PASS" "$out_dir/sim.log" || fail "no pass line in $out_dir/sim.log"
echo "RESET SIM PASS"
