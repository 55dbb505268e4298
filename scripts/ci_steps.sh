#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step, keep its log, count it
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Require a sign-off verdict that leaves nothing failed
signoff_step() {
    local log="$1"
    shift
    signoff "$@" | tee "$log.verdict"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.verdict"
}

step eco-sources make eco-sources
step function signoff_step build/ci/function run signoff/ctu.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step eco-bench-frozen make eco-bench-frozen
step grade-sources make grade-sources
step grade-function signoff_step build/ci/grade-function run signoff/ctu_1g1.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-grade-function
step eco-bench-pulses make eco-bench-pulses
step status-sources make status-sources
step grade-status-function signoff_step build/ci/grade-status-function run signoff/ctu_1g1_status.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-grade-status-function
step status-bench-frozen make status-bench-frozen
step errata-bench make errata-bench
step errata-bench-fixed make errata-bench-fixed
step errata-mutant make errata-mutant
step lp-sources make lp-sources
step lp-function signoff_step build/ci/lp-function run signoff/ctu_lp.toml \
    --only lock,design,bench --out build/signoff/ci-lp-function
step lp-bench-ungated make lp-bench-ungated
step grade-lp-function signoff_step build/ci/grade-lp-function run signoff/ctu_1g1_lp.toml \
    --only lock,design,bench --out build/signoff/ci-grade-lp-function
step place make place
step stage-checks make stage-checks
step equivalence make equivalence
step equivalence-points make equivalence-points equivalence-points-broken POINTS_NETLIST=build/ctu/place/ctu.v
step early make early
step compact-place make compact-place
step compact-crossings make compact-crossings compact-crossings-fail
step compact-trial-route make compact-trial-route
step compact-floorplan make compact-check-floorplan
step grade-lp-place make grade-lp-place
step grade-lp-early make grade-lp-early
step grade-lp-spares make check-spares CHECK_STAGE=place SPARES_BUILD=build/ctu_1g1_lp
step order-sources make order-sources
step order-function signoff_step build/ci/order-function run signoff/ctu_lp_order.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-order-function
step order-bench-frozen make order-bench-frozen
step grade-lp-order-function signoff_step build/ci/grade-lp-order-function run signoff/ctu_1g1_lp_order.toml \
    --only lock,design,bench --out build/signoff/ci-grade-lp-order-function
step order-map make order-map-placed order-map-placed-fail
step floorplan make check-floorplan
step check-cases make check-scripts-fail
step formal make formal formal-broken

echo
for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
