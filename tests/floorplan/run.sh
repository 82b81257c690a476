#!/usr/bin/env bash
# Floorplan and scan check of the placed block

set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SETTINGS=flow/settings.tcl
build=${CHECKS_DIR:-build/checks}/floorplan
mkdir -p "$build"

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
placed=${1:-build/ceq_engine/place/place.def}
floorplan=${2:-$(dirname "$placed")/../floorplan/floorplan.def}

# Run the check on one placed DEF, keeping its log
check() {
  local log=$build/$3.log
  set +e
  PLACED_DEF=$1 FLOORPLAN_DEF=$2 openroad -no_init -no_splash -exit flow/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  set -e
  grep -E '^(ok|MISS|floorplan check|Error)' "$log" || true
  return $status
}

if [ $selftest -eq 0 ]; then
  check "$placed" "$floorplan" check
  exit
fi

# Plant a rotated macro, a pin on the wrong edge, a cut chain, an ungated scan output and a clock inverter on a data
# net, and expect each to be caught
echo "selftest: making a bad copy of $placed"
GOOD_DEF=$placed BAD_DEF=$build/place_bad.def \
  openroad -no_init -no_splash -exit tests/cases/floorplan/make_bad_copy.tcl > "$build/make_bad_copy.log" 2>&1 \
  || { tail -5 "$build/make_bad_copy.log"; echo "selftest: FAIL, no bad copy"; exit 1; }
grep -E '^(turned|moved|cut|planted)' "$build/make_bad_copy.log"

echo "selftest: checking the bad copy"
if check "$build/place_bad.def" "$floorplan" selftest > /dev/null; then
  echo "selftest: FAIL, the check passed a bad copy"
  exit 1
fi
grep '^MISS' "$build/selftest.log"
for expected in '^MISS  bin buffer west column .* R0 ' '^MISS  pins west .*s_bin_tvalid on east' '^MISS  chain [0-9]+ .* cut after' '^MISS  chain 15 .* ends without a scan_en gate' '^MISS  scan flops on chains' '^MISS  clock cells on data nets'; do
  if ! grep -Eq "$expected" "$build/selftest.log"; then
    echo "selftest: FAIL, no miss matching '$expected'"
    exit 1
  fi
done
echo "selftest: PASS, the check failed on each planted fault"
