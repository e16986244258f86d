#!/usr/bin/env bash
# The project's own checks on the final layout and netlist
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_checks=()

# Name the files under check
make -s print-check-inputs || exit 1

for check in "$@"; do
  echo "=== check ${check}"
  start=$SECONDS
  if make -s "${check}"; then
    passed=$((passed + 1))
    echo "=== check ${check}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_checks+=("${check}")
    echo "=== check ${check}: FAIL ($((SECONDS - start)) s)"
  fi
done

echo "failed checks: ${failed_checks[*]:-none}"
echo "own checks: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
