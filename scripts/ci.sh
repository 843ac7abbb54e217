#!/usr/bin/env bash
# ----------------------------------------------------------------
# ci.sh   Landing checks of Deyang-TFE
# ----------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# step NAME COMMAND...
step() {
    local name=$1
    shift
    echo "==== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "==== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A signoff run passes when its verdict is not FAIL or ERROR.
signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

mkdir -p build

# ---------------- Room to build
# A run from an empty build folder writes about 16 GB (commit 6aa67b5's
# clean-clone run: 16 GB when it ended). With less than CI_DISK_GB free in
# the build folder's file system the later steps would fail part way, so
# the run stops here, failed, with no other step run.
CI_DISK_GB=${CI_DISK_GB:-24}
free_gb=$(df --output=avail -B1G build/. 2>/dev/null | tail -n 1 | tr -d ' ')
if ! [[ "$free_gb" =~ ^[0-9]+$ ]]; then
    echo "==== disk-space: FAIL, the free space of build/ could not be read"
    echo "ci: 0 passed, 1 failed (no other step run)"
    exit 1
fi
if [ "$free_gb" -lt "$CI_DISK_GB" ]; then
    echo "==== disk-space: FAIL, $free_gb GB free under build/, $CI_DISK_GB GB needed"
    echo "ci: 0 passed, 1 failed (no other step run)"
    exit 1
fi
echo "==== disk-space: $free_gb GB free under build/ (at least $CI_DISK_GB GB needed)"

# ---------------- Function
step sign-off-function signoff_step build/ci_function.log \
    run signoff/tfe.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff-ci

step eco-sources make eco-sources
step sign-off-function-eco signoff_step build/ci_function_eco.log \
    run signoff/tfe_eco.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff-ci-eco

step lp-sources make lp-sources
step sign-off-function-lp signoff_step build/ci_function_lp.log \
    run signoff/tfe_lp.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff-ci-lp
step lp-excite make lp-excite THREADS="$THREADS"
step lp-reset-xcheck make lp-xcheck THREADS="$THREADS"

step reset-xcheck make xcheck THREADS="$THREADS"
step model-schedule make model-schedule THREADS="$THREADS"
step mutant-proofs make mutant-proofs
step mutant-proofs-fault make mutant-proofs-fault

# ---------------- Flow at full size
step flow make finish THREADS="$THREADS"
step flow-slack make check-route THREADS="$THREADS"
step check-floorplan make check-floorplan THREADS="$THREADS"
step sign-off-early make early THREADS="$THREADS"

# ---------------- ECO of release 1.1 on the released layout
step eco-layout make eco-finish THREADS="$THREADS"
step eco-frozen-file make eco-frozen-file THREADS="$THREADS"
step eco-flow-slack make eco-check-route THREADS="$THREADS"
step sign-off-eco-frozen signoff_step build/ci_frozen_eco.log \
    run signoff/tfe_eco.toml --only frozen -j "$THREADS" --out build/signoff-ci-eco-frozen

# ---------------- Layout of release 1.3, the delivered release
step lp-layout make lp-finish THREADS="$THREADS"
step lp-flow-slack make lp-check-route THREADS="$THREADS"
step lp-topmetal2 make lp-topmetal2 THREADS="$THREADS"
step lp-topmetal2-fault make lp-topmetal2-fault THREADS="$THREADS"
step release-defs make release-defs THREADS="$THREADS"
step release-defs-fault make release-defs-fault THREADS="$THREADS"
step lp-equivalence make lp-equivalence THREADS="$THREADS"
step sign-off-lp-frozen signoff_step build/ci_frozen_lp.log \
    run signoff/tfe_lp.toml --only frozen -j "$THREADS" --out build/signoff-ci-lp-frozen

# ---------------- Final netlist, layout and views
step equivalence make equivalence THREADS="$THREADS"
step scan-shift make scan-shift THREADS="$THREADS"
step scan-shift-fault make scan-shift-fault THREADS="$THREADS"
step bist-gate make bist-gate THREADS="$THREADS"
step check-layout make check-layout THREADS="$THREADS"
step check-clocks make check-clocks THREADS="$THREADS"
step views make views THREADS="$THREADS"
step check-views make check-views THREADS="$THREADS"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
