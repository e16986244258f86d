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

# run the sign-off command into build/signoff/ci-NAME
# It exits 0 on PARTIAL, so the verdict line is read as well.
signoff_partial() {
  local name="$1"
  shift
  signoff run "$@" --out "build/signoff/ci-${name}" | tee "build/ci-${name}.log"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "build/ci-${name}.log"
}

signoff_groups() {
  signoff_partial groups signoff/aardwolf_advb.toml --only "${CI_SIGNOFF_GROUPS}" -j "${THREADS:-8}"
}

# the ECO and power levels judge their patched copies of the RTL and testbench
eco_groups() {
  make -s eco-sources || return 1
  signoff_partial eco-groups signoff/aardwolf_advb_eco1.toml --only "${CI_ECO_GROUPS}" -j "${THREADS:-8}"
}

lp_groups() {
  make -s lp-sources || return 1
  signoff_partial lp-groups signoff/aardwolf_advb_lp.toml --only "${CI_LP_GROUPS}" -j "${THREADS:-8}"
}

eco2_groups() {
  make -s eco2-sources || return 1
  signoff_partial eco2-groups signoff/aardwolf_advb_eco2.toml --only "${CI_ECO2_GROUPS}" -j "${THREADS:-8}"
}

d640_groups() {
  make -s d640-sources || return 1
  signoff_partial d640-groups signoff/aardwolf_advb_d640.toml --only "${CI_D640_GROUPS}" -j "${THREADS:-8}"
}

signoff_early() {
  signoff_partial early signoff/aardwolf_advb.toml --early "$(make -s print-placed-def)"
}

lp_early() {
  local placed
  placed="$(make -s lp-print-placed-def)" || return 1
  signoff_partial lp-early signoff/aardwolf_advb_lp.toml --early "${placed}"
}

d640_early() {
  local placed
  placed="$(make -s d640-print-placed-def)" || return 1
  signoff_partial d640-early signoff/aardwolf_advb_d640.toml --early "${placed}"
}

mkdir -p build
CI_SIGNOFF_GROUPS="${CI_SIGNOFF_GROUPS:-lock,design,bench,coverage,mutants}"
CI_ECO_GROUPS="${CI_ECO_GROUPS:-lock,design,bench}"
CI_LP_GROUPS="${CI_LP_GROUPS:-lock,design,bench}"
CI_ECO2_GROUPS="${CI_ECO2_GROUPS:-lock,design,bench}"
CI_D640_GROUPS="${CI_D640_GROUPS:-lock,design,bench}"

run_step model make -s model-test
run_step signoff-groups signoff_groups
run_step eco-groups eco_groups
run_step lp-groups lp_groups
run_step eco2-groups eco2_groups
run_step d640-groups d640_groups
run_step spare-check-selftest make -s spare-check-selftest
run_step place make -s place
run_step floorplan-check make -s floorplan-check
run_step equivalence make -s equiv-placed
run_step early signoff_early

# the power level through global placement, against release 1.0's floorplan placed above
run_step lp-place make -s lp-place
run_step lp-floorplan-compare make -s lp-floorplan-compare
run_step lp-floorplan-check make -s lp-floorplan-check
run_step lp-equivalence make -s lp-equiv-placed
run_step lp-early lp_early

# the derivative through global placement on its own floorplan
run_step d640-place make -s d640-place
run_step d640-floorplan-check make -s d640-floorplan-check
run_step d640-equivalence make -s d640-equiv-placed
run_step d640-early d640_early

echo "failed steps: ${failed_steps[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
