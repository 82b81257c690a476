#!/usr/bin/env bash
# SLVT share of the synthesized and placed netlists

set -uo pipefail
cd "$(dirname "$0")/../.."

if [ "${1:-}" != --selftest ]; then
  exec python3 flow/check_vt_share.py "${@:-build/ceq_engine/synth/ceq_engine.v}"
fi

# Expect 2 SLVT cells in 8 to pass and 3 in 8 to fail
status=0
echo "selftest: 25% exactly"
python3 flow/check_vt_share.py tests/cases/vt_share/at_limit.v || { echo "selftest: FAIL, 25% was refused"; status=1; }
echo "selftest: 37.5%"
if python3 flow/check_vt_share.py tests/cases/vt_share/over_limit.v; then
  echo "selftest: FAIL, 37.5% passed"
  status=1
fi
[ $status -eq 0 ] && echo "selftest: PASS"
exit $status
