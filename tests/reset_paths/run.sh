#!/usr/bin/env bash
# Reset path check of a netlist

set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${CHECKS_DIR:-build/checks}/reset_paths
mkdir -p "$build"

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi

# Run the check on one netlist, keeping its log
check() {
  local log=$build/$3.log
  set +e
  NETLIST=$1 SDC=$2 TOP=ceq_engine sta -no_splash -exit flow/check_reset_paths.tcl > "$log" 2>&1
  local status=$?
  set -e
  grep -E '^(ok|MISS|reset path check|Error)' "$log" || true
  if [ $status -eq 0 ] && ! grep -q '^reset path check: PASS$' "$log"; then
    echo "reset path check: no verdict in $log"
    status=1
  fi
  return $status
}

if [ $selftest -eq 0 ]; then
  netlist=${1:-build/ceq_engine/synth/ceq_engine.v}
  : "${CORE_PERIOD:?give the core period in ps}"
  echo "reset paths of $netlist at a core period of $CORE_PERIOD ps"
  check "$netlist" constraints/ceq_engine_func.sdc check
  exit
fi

# The planted core synchronizer clears its output with the pin, and the planted ring synchronizer registers it
echo "selftest: planted reset paths"
if check tests/cases/reset_paths/planted.v tests/cases/reset_paths/planted.sdc selftest; then
  echo "selftest: FAIL, the planted core synchronizer passed"
  exit 1
fi
log=$build/selftest.log
if ! grep -q '^MISS  core_rst_n reaches 1 register inputs outside u_core_reset_sync' "$log"; then
  echo "selftest: FAIL, the register behind the planted core synchronizer was not reported"
  exit 1
fi
if grep -q '^MISS  ring_rst_n' "$log" || ! grep -q '^ok    ring_rst_n reaches' "$log"; then
  echo "selftest: FAIL, the planted ring synchronizer, which registers its output, did not pass"
  exit 1
fi
echo "selftest: PASS"
