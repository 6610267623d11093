#!/bin/sh
# Top-level testbench run of a netlist

set -u
if [ $# -lt 4 ] || [ "$1" = "--help" ]; then
  cat <<'USAGE'
usage: tools/eco_bench.sh NETLIST CASES_DIR TEST OUT_DIR [SOURCE...]

Simulates NETLIST (synthesized or routed, flat) in the top-level testbench
tb/chebec_cbf_tb.sv in poppy, with the vectors CASES_DIR/bench_TEST_in.hex
and _out.hex, the kit's cell models and scan_en low. Each SOURCE is compiled
too, and its first module runs as a further top (the ECO drill's beat log,
which takes +beat_log=OUT_DIR/beats.txt). Cells without a model that are
fill, tap or decap cells get an empty one; any other fails the run. The run
passes on the testbench's BENCH PASS and simulator exit 0.

Seen to fail: the release 1.2 synthesized netlist with the ECO drill's
vectors (eco/drill/bench.sh) gave "BENCH FAIL drill" with each of the six
reports differing from the drill model, and exit 1.
USAGE
  [ "${1:-}" = "--help" ] && exit 0
  exit 1
fi
netlist=$1
cases_dir=$2
test_name=$3
out_dir=$4
shift 4
repo=$(cd "$(dirname "$0")/.." && pwd)
fail() { echo "ECO BENCH FAIL: $*"; exit 1; }
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$cases_dir/bench_${test_name}_in.hex" ] || fail "no vectors $cases_dir/bench_${test_name}_in.hex"
[ -f "$cases_dir/bench_${test_name}_out.hex" ] || fail "no vectors $cases_dir/bench_${test_name}_out.hex"
mkdir -p "$out_dir" || fail "cannot make $out_dir"
out_dir=$(cd "$out_dir" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
cases_dir=$(cd "$cases_dir" && pwd)

# Make run-time cell models
"$repo/scripts/cell_models.sh" "$out_dir" || fail "no cell models"
models="$out_dir/cells_L.v $out_dir/cells_SL.v $repo/tb/models/ICGx1_ASAP7_75t_L.v \
  $repo/tb/models/fakeram_256x128.v $repo/tb/models/fakeram7_256x256.v $repo/tb/models/fakeram7_256x32.v"

# Give the physical cells of a routed netlist empty models
# shellcheck disable=SC2086
grep -h "^module " $models | sed 's/^module \([A-Za-z0-9_]*\).*/\1/' | sort -u > "$out_dir/modeled.txt"
grep -oE '^ *[A-Za-z][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) *\(' "$netlist" |
  awk '{ print $1 }' | grep -vxE 'module|input|output|inout|wire|assign' | sort -u > "$out_dir/masters.txt"
comm -23 "$out_dir/masters.txt" "$out_dir/modeled.txt" > "$out_dir/unmodeled.txt"
: > "$out_dir/physical_cells.v"
while read -r master; do
  case "$master" in
    FILLER*|TAPCELL*|DECAP*) echo "module $master (); endmodule" >> "$out_dir/physical_cells.v" ;;
    *) fail "no model for cell $master of $netlist" ;;
  esac
done < "$out_dir/unmodeled.txt"
echo "eco bench: $(wc -l < "$out_dir/masters.txt") cell types, $(wc -l < "$out_dir/physical_cells.v") physical-only types given empty models"

# Name every extra source's module as a top
tops="--top chebec_cbf_tb"
for source in "$@"; do
  [ -f "$source" ] || fail "no source $source"
  top=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$source" | head -1)
  [ -n "$top" ] || fail "no module in $source"
  tops="$tops --top $top"
done

# Run the testbench on the netlist
echo "eco bench: simulating $netlist with $cases_dir/bench_${test_name}_*.hex"
cd "$repo"
start=$(date +%s)
# shellcheck disable=SC2086
timeout 1800 poppy sim $tops -nospecify --threads 4 -I rtl -I tb \
  $models "$out_dir/physical_cells.v" "$netlist" tb/cbf_mac_receiver.sv tb/chebec_cbf_tb.sv "$@" \
  +test="$test_name" +cases="$cases_dir" +beat_log="$out_dir/beats.txt" > "$out_dir/sim.log" 2>&1
status=$?
echo "eco bench: simulator exit $status after $(( $(date +%s) - start )) s"
grep -E "checker: report|mismatches|    got|    expected|first differing|ERROR|run $test_name:|BENCH" "$out_dir/sim.log" | head -60
[ $status -eq 0 ] || fail "simulator exit $status (see $out_dir/sim.log)"
grep -q "^BENCH FAIL" "$out_dir/sim.log" && fail "testbench failed (see $out_dir/sim.log)"
grep -q "^BENCH PASS" "$out_dir/sim.log" || fail "no pass line in $out_dir/sim.log"
echo "ECO BENCH PASS"
