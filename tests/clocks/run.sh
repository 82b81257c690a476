#!/usr/bin/env bash
# Clock tree check of the final layout

set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
# The constraints need a grade's CORE_PERIOD, but the figures do not depend on it. The tree's arrivals, skew and
# insertion were equal at 889 and at 800 ps at SS, TT and FF, so one run serves both grades.
export SDC=${SDC:-constraints/ceq_engine_func.sdc}
build=${CHECKS_DIR:-build/checks}/clocks
mkdir -p "$build"

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
final=${1:-build/ceq_engine/final}
export FINAL_DEF=${FINAL_DEF:-$final/ceq_engine.def}
export FINAL_SPEF=${FINAL_SPEF:-$final/ceq_engine.spef}

# Run the check, keeping its log, and pass only with its closing line
check() {
  local log=$build/$1.log
  echo "clocks check: $1 run, log in $log"
  set +e
  openroad -no_init -no_splash -threads 4 -exit flow/check_clocks.tcl > "$log" 2>&1
  local status=$?
  set -e
  grep -E '^(clock |core |ok |MISS |clocks check: (PASS|FAIL))|ERROR|Error' "$log" || true
  if [ $status -eq 0 ] && grep -q '^clocks check: PASS' "$log"; then
    return 0
  fi
  return 1
}

# Check each corner in a session of its own
if [ $selftest -eq 0 ]; then
  failed=0
  for corner in ss tt ff; do
    CLOCK_CORNER=$corner check "check_$corner" || failed=1
  done
  if [ $failed -ne 0 ]; then
    echo "clocks check: FAIL at one corner or more"
    exit 1
  fi
  echo "clocks check: PASS at ss, tt and ff"
  exit
fi

# Lower every limit below any figure the layout can give, and expect each one missed
echo "selftest: limits at 1 ps skew, 1 ps insertion and 1% utilization, at ff"
if CLOCK_CORNER=ff MAX_CORE_SKEW_PS=1 MAX_RING_SKEW_PS=1 MAX_CORE_INSERTION_PS=1 MAX_UTILIZATION_PCT=1 check selftest_limits; then
  echo "selftest: FAIL, the check passed with lowered limits"
  exit 1
fi
for expected in '^MISS  core_clk skew .* at ff' '^MISS  ring_clk skew' '^MISS  core_clk insertion' '^MISS  utilization' '^clocks check: FAIL, 4 limits missed'; do
  if ! grep -Eq "$expected" "$build/selftest_limits.log"; then
    echo "selftest: FAIL, nothing matches '$expected'"
    exit 1
  fi
done

# Point the check at parasitics that are not there, and expect it to stop
echo "selftest: parasitics missing"
if FINAL_SPEF=$build/missing.spef check selftest_missing; then
  echo "selftest: FAIL, the check passed without parasitics"
  exit 1
fi
if grep -q '^clock ' "$build/selftest_missing.log"; then
  echo "selftest: FAIL, figures were given without parasitics"
  exit 1
fi
echo "selftest: PASS, the check failed on lowered limits and on missing parasitics"
