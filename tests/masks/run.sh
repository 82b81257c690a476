#!/usr/bin/env bash
# Mask list of a metal-only change

set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
threads=${THREADS:-4}

usage() {
  echo "usage: $0 NEW.gds BASE.gds [TABLE] | --selftest [BASE.gds]" >&2
  exit 2
}

mask_list() {
  "$python" flow/mask_list.py --top ceq_engine --threads "$threads" "$@"
}

if [ "${1:-}" != --selftest ]; then
  [ $# -eq 2 ] || [ $# -eq 3 ] || usage
  if [ $# -eq 3 ]; then
    mask_list "$1" "$2" --out "$3"
  else
    mask_list "$1" "$2"
  fi
  exit
fi

base=${2:-build/ceq_engine/final/ceq_engine.gds}
work=${MASK_WORK:-build/masks_selftest}
mkdir -p "$work"
if [ ! -s "$base" ]; then
  echo "selftest: FAIL, no base layout $base"
  exit 1
fi

# Run one case, and expect its exit code and each pattern in its table
expect() {
  local name=$1 wanted=$2
  shift 2
  local status=0
  echo "selftest: $name against $base"
  mask_list "$work/$name.gds" "$base" > "$work/$name.out" 2>&1 || status=$?
  sed 's/^/  /' "$work/$name.out" | grep -v '^  Layers that may change'
  if [ "$status" -ne "$wanted" ]; then
    echo "selftest: FAIL, the $name case exited $status, not $wanted"
    exit 1
  fi
  for pattern in "$@"; do
    if ! grep -Eq -- "$pattern" "$work/$name.out"; then
      echo "selftest: FAIL, the $name case said nothing like '$pattern'"
      exit 1
    fi
  done
  echo "selftest: the $name case exited $status as it must"
}

# Write damaged copies of the base, each with one square added (tests/cases/masks/damage_gds.py)
echo "selftest: damaged copies of $base in $work"
"$python" tests/cases/masks/damage_gds.py "$base" ceq_engine "$work"

# Expect a failure on a power layer and on two layers below M1, one of them absent from the base
expect m8 1 '^80/0 +M8 drawing +[1-9][0-9]* .* both +FROZEN' 'mask list: FAIL, frozen layers differ: 80/0 M8 drawing$'
expect gate 1 '^7/0 +Gate drawing +[1-9][0-9]* .* both +FROZEN' 'mask list: FAIL, frozen layers differ: 7/0 Gate drawing$'
expect dummy 1 '^8/0 +Dummy drawing +1 .*only in new +FROZEN' 'mask list: FAIL, frozen layers differ: 8/0 Dummy drawing$'

# Expect a pass on M3, with M3 listed
expect m3 0 '^30/0 +M3 drawing +[1-9][0-9]* .* may change' 'mask list: PASS, every changed layer is within M1 to M7 and V1 to V6: 30/0 M3 drawing$'

# Expect a failure when a layout is missing
echo "selftest: missing layout"
status=0
mask_list "$work/missing.gds" "$base" > "$work/missing.out" 2>&1 || status=$?
sed 's/^/  /' "$work/missing.out"
if [ "$status" -eq 0 ] || ! grep -q 'mask list: FAIL, no layout' "$work/missing.out"; then
  echo "selftest: FAIL, the missing layout passed"
  exit 1
fi

rm -f "$work"/{m8,gate,dummy,m3}.gds
echo "selftest: PASS, the mask list failed on M8, on the gate and dummy layers and on a missing layout, and passed on M3"
