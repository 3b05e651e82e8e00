#!/usr/bin/env bash
# The CI checks; prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/status

# step NAME COMMAND...: run it with its log in build/ci and record its verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a build/ci/status
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee -a build/ci/status
        tail -40 "build/ci/$name.log"
    fi
}

# a signoff run passes only on a PASS or PARTIAL verdict with exit 0
signoff_step() {
    signoff run "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
}

step lint scripts/lint.sh

# The function checks and the flow share no files, so they run side by side: the bench, coverage
# and mutant builds on four threads, synthesis (one thread) and placement on eight.
step function signoff_step signoff/ncs.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function &
function_job=$!
step flow make VARIANT=ci gplace
step floorplan make VARIANT=ci check-floorplan test-check-floorplan
step early make VARIANT=ci early
step grade make VARIANT=ci check-grade test-check-grade
# The power-up run needs the start-state deposit, which only the project's own bench build has,
# the register crossing's sweep has a bench of its own, and the reopen and refold runs are beyond
# the twelve runs that sign-off's bench takes; sign-off's bench runs none of them
step own_bench scripts/run_bench.sh test=power_up test=regs_crossing test=reopen_ctu \
  test=reopen_ctu_nested test=reopen_reclaim test=reopen_queued test=refold_ctu
wait $function_job

steps=7
passed=$(grep -c '^PASS ' build/ci/status)
failed=$((steps - passed))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
