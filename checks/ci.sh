#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh
# Landing checks of the block, in order
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

config=signoff/tempest_fbuf.toml
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
    tail -n 25 "$logs/$name.log"
}

# ------------------------------------------------------------------------------
# Function: lock, design, bench, coverage, mutants
# ------------------------------------------------------------------------------

step function signoff run "$config" --only lock,design,bench,coverage,mutants
step rev2-function signoff run signoff/tempest_fbuf_eco.toml --only lock,design,bench
step rev3-function bash -c "make rev3-src && signoff run signoff/tempest_fbuf_rev3.toml --only lock,design,bench"
step rev3-lanes make rev3-lanes
step rev4-function bash -c "make rev4-src && signoff run signoff/tempest_fbuf_rev4.toml --only lock,design,bench,coverage,mutants"
step rev4-equiv-rev3 make rev4-equiv-rev3
step rev4-equiv-rev3-bad make rev4-equiv-rev3-bad
step rev4-xcheck make sim-xcheck SIM_DESIGN=build/rev4/design.json SIM_DIR=build/rev4/tb
step rev5-function bash -c "make rev5-src && signoff run signoff/tempest_fbuf_rev5.toml --only lock,design,bench"
step rev5-lanes make rev5-lanes
step rev6-function bash -c "make rev6-src && signoff run signoff/tempest_fbuf_rev6.toml --only lock,design,bench"

# ------------------------------------------------------------------------------
# Implementation at full size
# ------------------------------------------------------------------------------

step synth make synth
step flow make final
step flowcheck make flowcheck
step placecheck make placecheck
step early make early
step xcheck make sim-xcheck
step scanshift make scanshift
step targets make targets
step equiv make equiv

# ------------------------------------------------------------------------------
# Revisions 2 and 3 by ECO
# ------------------------------------------------------------------------------

step eco make eco
step rev3 make rev3
step rev3-equiv make rev3-equiv
step rev3-outputs make rev3-outputs

# ------------------------------------------------------------------------------
# Revision 4, laid out afresh
# ------------------------------------------------------------------------------

step rev4 make rev4
step rev4-equiv make rev4-equiv
step rev4-scanshift make scanshift SCANSHIFT_NETLIST=build/rev4/flow/final/tempest_fbuf.v SCANSHIFT_DIR=build/checks/scan_rev4

# ------------------------------------------------------------------------------
# Revision 5, metal-only on revision 4's layout
# ------------------------------------------------------------------------------

step rev5 make rev5
step rev5-equiv make rev5-equiv
step rev5-equiv-rev4 make rev5-equiv-rev4
step rev5-equiv-rev4-all make rev5-equiv-rev4-all
step rev5-plan-bad make rev5-plan-bad
step rev5-def-bad make rev5-def-bad

# ------------------------------------------------------------------------------
# Revision 6, laid out afresh on revision 5's outline and pins
# ------------------------------------------------------------------------------

step rev6-equiv-rev5 make rev6-equiv-rev5
step rev6-equiv-rev5-bad make rev6-equiv-rev5-bad
step rev6 make rev6
step rev6-equiv make rev6-equiv
step rev6-scanshift make scanshift SCANSHIFT_NETLIST=build/rev6/flow/final/tempest_fbuf.v SCANSHIFT_DIR=build/checks/scan_rev6

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
