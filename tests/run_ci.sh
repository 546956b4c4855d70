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

# sign-off verdicts OPEN and PARTIAL exit 0; FAIL and ERROR do not
signoff_step() {
  signoff run signoff/lobelia_vio.toml "$@"
}

mkdir -p build/ci

step design-files python3 flow/design_files.py --check
step function signoff_step --only lock,design,bench,coverage,mutants -j 8
step place make place
step check-placed make check-placed
step check-placed-bad make check-placed-bad
step equivalence make equiv
step early make early
step occ-netlist make check-occ
step reset-x make check-reset

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
