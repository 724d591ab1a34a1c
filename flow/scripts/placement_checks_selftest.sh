#!/usr/bin/env bash
# pcon placement checks self-test
set -u

flow=$(cd "$(dirname "$0")/.." && pwd)
work=${FLOW_WORK:-$flow/../build/flow}
failed=0

# Run the checks on one broken copy and expect the named failure
expect_failure() {
  local fault=$1 message=$2
  local log=$work/logs/asap7/pcon/base/selftest_$fault.log
  echo "Fault $fault: expecting '$message'"
  if make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$flow/config.mk" \
      WORK_HOME="$work" NUM_CORES="${FLOW_CORES:-4}" run RUN_SCRIPT="$flow/scripts/placement_checks_fault.tcl" \
      RUN_LOG_NAME_STEM=selftest_$fault PCON_FAULT=$fault PCON_FLOW_SCRIPTS="$flow/scripts" > /dev/null 2>&1; then
    echo "  FAIL: the checks passed a broken design"
    failed=$((failed + 1))
  elif ! grep -q "FLW-0931" "$log" || ! grep -q -- "$message" "$log"; then
    echo "  FAIL: the run stopped for another reason (see $log)"
    failed=$((failed + 1))
  else
    echo "  ok: $(grep -m1 -- "$message" "$log" | sed 's/^ *//')"
  fi
}

expect_failure sdc_miss "tx_chars_spare matches nothing"
expect_failure sdc_open "unconstrained endpoints"
expect_failure macro "overlap"
expect_failure supply "check_power_grid on VDD"

echo "$((4 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
