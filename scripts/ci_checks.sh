#!/usr/bin/env bash
# CI checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

# run one named step and count it
run_step() {
  local name="$1"
  shift
  echo "=== step ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("${name}")
    echo "=== step ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff exits 0 on PARTIAL; read the verdict line as well
signoff_groups() {
  local out="build/signoff/ci-groups"
  signoff run signoff/aardwolf_advb.toml --only "${CI_SIGNOFF_GROUPS}" --out "${out}" -j "${THREADS:-8}" | tee build/ci-groups.log
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" build/ci-groups.log
}

# the ECO level judges its patched copies of the RTL and testbench
eco_groups() {
  local out="build/signoff/ci-eco-groups"
  make -s eco-sources || return 1
  signoff run signoff/aardwolf_advb_eco1.toml --only "${CI_ECO_GROUPS}" --out "${out}" -j "${THREADS:-8}" | tee build/ci-eco-groups.log
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" build/ci-eco-groups.log
}

signoff_early() {
  signoff run signoff/aardwolf_advb.toml --early "$(make -s print-placed-def)" --out build/signoff/ci-early | tee build/ci-early.log
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" build/ci-early.log
}

mkdir -p build
CI_SIGNOFF_GROUPS="${CI_SIGNOFF_GROUPS:-lock,design,bench,coverage,mutants}"
CI_ECO_GROUPS="${CI_ECO_GROUPS:-lock,design,bench}"

run_step model make -s model-test
run_step signoff-groups signoff_groups
run_step eco-groups eco_groups
run_step place make -s place
run_step floorplan-check make -s floorplan-check
run_step equivalence make -s equiv-placed
run_step early signoff_early

echo "failed steps: ${failed_steps[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
