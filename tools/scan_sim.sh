#!/bin/sh
# Scan shift simulation of the routed netlist

set -u
if [ $# -ne 2 ] || [ "$1" = "--help" ]; then
  cat <<'USAGE'
usage: tools/scan_sim.sh ROUTED_DB OUT_DIR

Writes the netlist of ROUTED_DB without physical cells with laypnr, traces
the 16 chains in it, and shifts a pattern of 2,500 bits through every chain
in poppy with scan_en high. Each chain must show its traced length, at most
1,500 flops, and give back the pattern, inverted for an odd chain.

Seen to fail: the routed database of 06:11 with the SE pin of one flop of
chain 3 (u_ingest.input_data[1][48], 500th on the chain) moved from scan_en
to a tie-low net gave "FAIL: chain 3: no known bit at scan_out after 2500
shifts (1155 flops traced)" and exit 1.
USAGE
  [ "${1:-}" = "--help" ] && exit 0
  exit 1
fi
routed_db=$1
out_dir=$2
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out_dir"
fail() { echo "SCAN SHIFT FAIL: $*"; exit 1; }
[ -f "$routed_db" ] || fail "no routed database $routed_db"

# Write the netlist and trace the chains
echo "writing the netlist of $routed_db"
CHECK_DB=$routed_db CHECK_OUT=$out_dir timeout 600 laypnr -threads 4 -exit \
  "$repo/scripts/scan_shift/write_netlist.tcl" > "$out_dir/netlist.log" 2>&1
status=$?
grep -E "^(chain|scan flops|FAIL)" "$out_dir/netlist.log"
[ $status -eq 0 ] || fail "netlist or chain trace (exit $status, see $out_dir/netlist.log)"

# Make run-time cell models
"$repo/scripts/cell_models.sh" "$out_dir" || fail "no cell models"

# Run the shift
echo "simulating the shift"
cd "$repo"
timeout 1800 poppy sim --top scan_shift_tb -nospecify \
  "$out_dir/cells_L.v" "$out_dir/cells_SL.v" \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v \
  tb/models/fakeram7_256x256.v tb/models/fakeram7_256x32.v \
  "$out_dir/chebec_cbf.v" scripts/scan_shift/scan_shift_tb.v \
  +chains="$out_dir/chains.txt" > "$out_dir/sim.log" 2>&1
status=$?
grep -E "^(shifting|chain|FAIL)" "$out_dir/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status (see $out_dir/sim.log)"
grep -q "^SCAN SHIFT PASS" "$out_dir/sim.log" || fail "no pass line in $out_dir/sim.log"
echo "SCAN SHIFT PASS"
