#!/usr/bin/env bash
# Usage: ci_step.sh NAME [--verdict] COMMAND...
# Runs one step of CI with its output kept in build/ci/NAME.log, and prints
# its time. With --verdict the step is a sign-off run, which passes only when
# it exits 0 and its last line is SIGNOFF PASS, OPEN or PARTIAL.
set -uo pipefail

name=$1
shift
verdict=0
if [[ ${1:-} == --verdict ]]; then
    verdict=1
    shift
fi

mkdir -p build/ci
log=build/ci/$name.log
echo "CI STEP $name: $*"
start=$SECONDS
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))

if [[ $status -eq 0 && $verdict -eq 1 ]]; then
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
    if [[ ! $last =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL)([^A-Z]|$) ]]; then
        echo "CI STEP $name: exit 0, but the last line is not a passing verdict: $last"
        status=1
    fi
fi

result=PASS
[[ $status -eq 0 ]] || result=FAIL
echo "CI STEP $name: $result (exit $status) in $elapsed s"
printf '%s %s %d\n' "$name" "$result" "$elapsed" >> build/ci/steps.txt
exit "$status"
