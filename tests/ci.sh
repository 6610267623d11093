#!/usr/bin/env bash
# Landing checks of chebec_cbf
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one check, keep its log, count the verdict
check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# Sign-off of the sources: lock, design, bench, coverage and mutants
check function signoff run signoff/chebec_cbf.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function

# Unit tests of each part
check unit_datapath python3 tests/unit/datapath/run_datapath.py
check unit_math python3 tests/unit/math/run.py
check unit_angle python3 tests/unit/angle/run_unit.py
check unit_report python3 tests/unit/report/run.py

# Patch derivation of the metal-only ECO on a small design
check eco_patch make eco-tests

# Vectors are current with the model
vectors_current() {
    rm -rf build/ci/cases
    python3 tests/gen_cases.py --out build/ci/cases || return 1
    local file
    for file in build/ci/cases/bench_*.hex; do
        cmp "$file" "tests/cases/$(basename "$file")" || return 1
    done
    echo "every bench vector file equals its regenerated copy"
}
check vectors vectors_current

# Full-size flow through detailed routing
check flow make flow

# Early sign-off of the constraints and taps on the placed design
check early make early

# Floorplan, scan and layer targets on the placed and routed design
check floorplan make check-floorplan

# Slack and router results against the pending list
check closure make check-closure

# Equivalence of the last netlist with the RTL
check equivalence make equiv

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
