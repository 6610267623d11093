#!/bin/bash
# ECO drill bench

set -u
if [ $# -lt 1 ] || [ $# -gt 2 ] || [ "$1" = "--help" ]; then
  cat <<'USAGE'
usage: eco/drill/bench.sh NETLIST [BUILD_DIR]

Applies eco/drill/rtl.patch and model.patch to copies of rtl/ and model/ in
BUILD_DIR ($ECO_BUILD, or build/eco/drill), writes the drill's soundings with
the drill model and the release model, checks that the two models' reports
differ only where the drill says, and simulates NETLIST (the gate-level
netlist of the ECO'd layout, or the synthesized netlist of the changed RTL)
against the drill model's reports. Any difference, or a step that can't
run, fails with exit 1.

Seen to fail: the release 1.2 synthesized netlist
(/var/cache/chebec/final5/build/synth/chebec_cbf.v), whose function is the
release's, gave "BENCH FAIL drill" in the testbench, and all six reports
differed from the drill model and equalled the release model's.
USAGE
  [ "${1:-}" = "--help" ] && exit 0
  exit 1
fi
repo=$(cd "$(dirname "$0")/../.." && pwd)
drill_dir=$repo/eco/drill
netlist=$(realpath -e "$1" 2> /dev/null) || { echo "DRILL BENCH FAIL: no netlist $1"; exit 1; }
build=${2:-${ECO_BUILD:-$repo/build/eco/drill}}
fail() { echo "DRILL BENCH FAIL: $*"; exit 1; }
mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)
start=$(date +%s)

# Apply both patches to copies
for kind in release drill; do
  rm -rf "${build:?}/$kind"
  mkdir -p "$build/$kind"
  cp -r "$repo/rtl" "$repo/model" "$build/$kind/" || fail "cannot copy rtl/ and model/"
done
for part in rtl model; do
  echo "bench: applying $part.patch"
  (cd "$build/drill" && patch -p1 --forward --batch < "$drill_dir/$part.patch") > "$build/patch_$part.log" 2>&1 ||
    { cat "$build/patch_$part.log"; fail "$part.patch does not apply"; }
  sed 's/^/    /' "$build/patch_$part.log"
done

# Write the soundings with each model
for kind in drill release; do
  echo "bench: writing the soundings with the $kind model"
  python3 "$drill_dir/cases.py" write --model-dir "$build/$kind/model" --out "$build/cases/$kind" ||
    fail "no vectors from the $kind model"
done

# Check where the models' reports differ
echo "bench: comparing the drill model's reports with the release model's"
python3 "$drill_dir/cases.py" compare --drill "$build/cases/drill" --release "$build/cases/release" \
  > "$build/compare.log" 2>&1
models_status=$?
cat "$build/compare.log"

# Simulate the netlist against the drill model
echo "bench: simulating $netlist"
rm -f "$build/sim/beats.txt"
"$repo/tools/eco_bench.sh" "$netlist" "$build/cases/drill" drill "$build/sim" "$drill_dir/beat_log.sv"
sim_status=$?
received_status=1
if [ -f "$build/sim/beats.txt" ]; then
  echo "bench: checking the netlist's report beats"
  python3 "$drill_dir/cases.py" received --drill "$build/cases/drill" --release "$build/cases/release" \
    --beats "$build/sim/beats.txt"
  received_status=$?
else
  echo "bench: no beat log from the simulation"
fi

# Verdict
seconds=$(( $(date +%s) - start ))
failed=0
[ $models_status -eq 0 ] && echo "bench: models differ only where expected: PASS" ||
  { echo "bench: models differ only where expected: FAIL"; failed=1; }
[ $sim_status -eq 0 ] && [ $received_status -eq 0 ] && echo "bench: netlist equals the drill model bit for bit: PASS" ||
  { echo "bench: netlist equals the drill model bit for bit: FAIL"; failed=1; }
[ $failed -eq 0 ] || fail "see above ($seconds s, in $build)"
echo "DRILL BENCH PASS ($seconds s, in $build)"
