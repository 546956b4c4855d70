#!/usr/bin/env bash
# Continuous-integration steps, each run in turn; a step that cannot run fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# A step that runs beside the others: started in the background, judged by finish_step
declare -A background_pid background_start
start_step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  background_start[$name]=$SECONDS
  "$@" > "$log" 2>&1 &
  background_pid[$name]=$!
}

finish_step() {
  local name=$1
  local log="build/ci/$name.log"
  if wait "${background_pid[$name]}"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - background_start[$name])) s, beside the steps above)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - background_start[$name])) s, beside the steps above), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# sign-off verdicts OPEN and PARTIAL exit 0; FAIL and ERROR do not
signoff_step() {
  signoff run signoff/lobelia_vio.toml "$@"
}

mkdir -p build/ci

step design-files python3 flow/design_files.py --check
# The sign-off function checks (the mutant check is most of their time) run on eight cores beside the flow steps,
# which keep their own eight threads; the two sign-off runs write to folders of their own.
start_step function signoff_step --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_function
step place make place
step check-placed make check-placed
step check-placed-bad make check-placed-bad
step equivalence make equiv
step early make early
step occ-netlist make check-occ
step reset-x make check-reset
step vision-lanes make vision-test-lanes
finish_step function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
