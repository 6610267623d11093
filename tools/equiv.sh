#!/bin/sh
# Equivalence of a netlist against the RTL

set -u
if [ $# -ne 2 ] || [ "$1" = "--help" ]; then
  cat <<'USAGE'
usage: tools/equiv.sh NETLIST OUT_DIR

Proves NETLIST (synthesized or routed) equal to the RTL with eqcheck, with
scan_en held at 0 and scan_out taken off both designs. The reference is
written by gatesyn ref from rtl/, and the synthesis stages in
build/synth/hints serve as hints when they exist. EQUIV_BUDGET_S sets
budget_wall_s (3600 by default). Only exit 0 of eqcheck passes.

Seen to fail: the routed netlist of 06:11 with the inverter that drives
ch_ready (_093431_, INVx1) made a BUFx2 gave "Verdict: NOT-EQUIVALENT",
"Found difference for PO: ch_ready (index 0)" and "EQUIV FAIL: not
equivalent (exit 1)" after 118 s.
USAGE
  [ "${1:-}" = "--help" ] && exit 0
  exit 1
fi
netlist=$1
repo=$(cd "$(dirname "$0")/.." && pwd)
budget=${EQUIV_BUDGET_S:-3600}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
fail() { echo "EQUIV FAIL: $*"; exit 1; }
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")

# Work in the real folder with the inputs one folder below
# eqcheck refuses paths through a link (build/ is one) and inputs in its
# working folder.
mkdir -p "$2" || fail "cannot make $2"
work=$(realpath "$2")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# List the slow libraries, macros last
libs=""
for vt in LVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  for group in INVBUF_${vt}_SS_nldm_220122 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    libs="$libs $lib_dir/asap7sc7p5t_$group.lib.gz"
  done
done
for macro in fakeram_256x128 fakeram7_256x256 fakeram7_256x32; do
  libs="$libs $lib_dir/$macro.lib"
done
for lib in $libs; do [ -f "$lib" ] || fail "no library $lib"; done

# Write the reference without scan_out
# scan_out is tied low in the RTL and wired to the chains only in the
# netlist, so it is left out of the comparison on both sides.
echo "writing the reference from $repo/rtl"
lib_flags=$(for lib in $libs; do printf -- "--lib %s " "$lib"; done)
# shellcheck disable=SC2086
gatesyn ref --top chebec_cbf $lib_flags -I "$repo/rtl" --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "$repo"/rtl/*.v > ref.log 2>&1 || fail "reference (see $work/ref.log)"
python3 "$repo/scripts/drop_output.py" "$netlist" scan_out in/net.v || fail "netlist copy"

# Take the synthesis hints
# They hold the stages and the clock gates that synthesis made, and their
# first lines name the keys that the job needs.
hints=""
needs=""
if [ -f "$repo/build/synth/hints/hints.lec" ]; then
  cp -al "$(realpath "$repo/build/synth/hints")" in/hints 2>/dev/null || cp -r "$repo/build/synth/hints" in/hints
  hints="hints: ['in/hints']"
  needs=$(sed -n 's/^# the job needs \(.*\)$/\1/p' in/hints/hints.lec)
fi

# Write the job
# The reference holds x (an explicit x constant and a read past the end of
# the channel buffer's read word), which its findings name, so golden_x is
# dont_care. scan_en is held at 0, the functional mode.
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'chebec_cbf'
verilog_design2_top: 'chebec_cbf'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
$hints
$needs
threads: 4
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

# Prove
echo "proving $netlist (budget $budget s)"
start=$(date +%s)
timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -o "Verdict: [A-Z-]*" run.log | tail -1
grep -o "Found difference for .*" run.log | head -5
echo "eqcheck exit $status after $seconds s"
case $status in
  0) echo "EQUIV PASS" ;;
  1) fail "not equivalent (exit 1)" ;;
  2) fail "no answer within the budget (exit 2)" ;;
  *) fail "eqcheck exit $status (see $work/run.log)" ;;
esac
