#!/usr/bin/env bash
# Landing checks: model tests, bench and mutants, flow through placement, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        failures+=("$1")
        echo "FAIL $1 (see build/ci/$1.log)"
    fi
}

# Bench and mutants run beside the flow, on their own cores
make --no-print-directory function > build/ci/function.log 2>&1 &
function_pid=$!

make --no-print-directory model-test > build/ci/model.log 2>&1
record model $?

make --no-print-directory place > build/ci/place.log 2>&1
place_status=$?
record place $place_status

if [ $place_status -eq 0 ]; then
    make --no-print-directory early > build/ci/early.log 2>&1
    record early $?
else
    echo "early not run: placement failed" > build/ci/early.log
    record early 1
fi

wait $function_pid
record function $?

for name in model function place early; do
    echo "--- $name"
    tail -n 25 "build/ci/$name.log"
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
