#!/usr/bin/env bash
# Checks of the hand-off views

set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TOP=ceq_engine
views=${VIEWS_DIR:-build/ceq_engine/views}
final=${FINAL_DIR:-build/ceq_engine/final}
checks=$views/checks
threads=${THREADS:-4}
mkdir -p "$checks"

usage() {
  echo "usage: $0 sdc GRADE MODE CORNER | view GRADE CORNER | abstract | --selftest" >&2
  exit 2
}

# Give a grade's core period in ps, as its sign-off configuration sets it for mode func
grade_period() {
  python3 - "signoff/$1.toml" <<'PERIOD'
import sys
import tomllib
with open(sys.argv[1], "rb") as configuration:
    modes = tomllib.load(configuration)["mode"]
periods = [mode.get("vars", {}).get("CORE_PERIOD") for mode in modes if mode["name"] == "func"]
if len(periods) != 1 or periods[0] is None:
    sys.exit(f"{sys.argv[1]}: no core period in mode func")
print(periods[0])
PERIOD
}

# Run a timer session on a script, keeping its log, and pass only on its closing line
session() {
  local log=$1 prefix=$2 script=$3
  set +e
  sta -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
  local status=$?
  set -e
  grep -E "^$prefix|^Error" "$log" || true
  if [ $status -eq 0 ] && grep -Eq "^$prefix.*: PASS" "$log"; then
    return 0
  fi
  echo "$prefix: FAIL, see $log (exit $status)"
  return 1
}

# Check one grade's hand-off constraints file in a fresh session on the view netlist and parasitics
sdc_check() {
  local grade=$1 mode=$2 corner=$3
  local sdc=${4:-$views/${grade}_${mode}_$corner.sdc} name=${5:-sdc_${grade}_${mode}_$corner}
  local project=$checks/sdc_${grade}_${mode}_$corner.project period
  echo "sdc check $grade $mode $corner: $sdc, log in $checks/$name.log"
  if [ ! -s "$sdc" ] || [ ! -s "$project.tsv" ]; then
    echo "sdc check $grade $mode $corner: FAIL, $sdc or the project figures are missing"
    return 1
  fi
  if ! period=$(grade_period "$grade"); then
    echo "sdc check $grade $mode $corner: FAIL, no core period for the grade"
    return 1
  fi
  GRADE=$grade GRADE_PERIOD=$period MODE=$mode TIMING_CORNER=$corner HANDOFF_SDC=$sdc \
    NETLIST=$views/$TOP.v SPEF=$views/$TOP.spef PROJECT_FIGURES=$project.tsv PROJECT_WRITTEN=$project.sdc \
    OUT_WRITTEN=$checks/$name.sdc session "$checks/$name.log" "sdc check $grade $mode $corner" flow/check_handoff_sdc.tcl
}

# Time the view in a wrapper against the flat block under one grade's functional constraints, with ideal and with
# driven ports
# A fifth argument takes the block's figures and wrapper from an earlier check instead of timing the block.
view_check() {
  local grade=$1 corner=$2 liberty=${3:-$views/${TOP}_$2.lib} name=${4:-view_$1_$2} block=${5:-}
  local out=$checks/$name failed=0 label="view check $1 $2"
  local sdc=$views/${grade}_func_$corner.sdc
  mkdir -p "$out"
  if [ ! -s "$liberty" ] || [ ! -s "$sdc" ]; then
    echo "$label: FAIL, no timing view $liberty or no constraints $sdc"
    return 1
  fi
  for condition in ideal driven; do
    if [ -z "$block" ]; then
      echo "$label $condition: block flat, log in $out/${condition}_block.log"
      GRADE=$grade ROLE=block CONDITION=$condition TIMING_CORNER=$corner OUT_DIR=$out HANDOFF_SDC=$sdc \
        NETLIST=$views/$TOP.v SPEF=$views/$TOP.spef WRAPPER=$out/wrapper.v \
        sta -no_init -no_splash -threads "$threads" -exit flow/check_views.tcl > "$out/${condition}_block.log" 2>&1 || {
          tail -5 "$out/${condition}_block.log"
          echo "$label $condition: FAIL, the block session stopped"
          return 1
        }
      grep -E '^view check' "$out/${condition}_block.log"
    fi
    echo "$label $condition: view $liberty, log in $out/${condition}_view.log"
    GRADE=$grade ROLE=view CONDITION=$condition TIMING_CORNER=$corner OUT_DIR=$out HANDOFF_SDC=$sdc \
      LIBERTY=$liberty WRAPPER=${block:-$out}/wrapper.v BLOCK_FIGURES=${block:-$out}/figures_${condition}_block.tsv \
      session "$out/${condition}_view.log" "$label $condition view" flow/check_views.tcl || failed=1
    if [ -z "$block" ]; then
      grep -E '^(figure|early|late|setup|hold|load_)' "$out/${condition}_view.log" | sed 's/^/  /' || true
    fi
  done
  return $failed
}

# Compare the abstract with the final layout
abstract_check() {
  local lef=${1:-$views/$TOP.lef}
  python3 flow/check_abstract.py --lef "$lef" --def "$final/$TOP.def" --top $TOP
}

# Compare the abstract with the released one, byte for byte by its digest
released_check() {
  local lef=${1:-$views/$TOP.lef}
  local released
  released=$(grep -v '^#' tests/cases/views/released_abstract.sha256 | awk 'NF {print $1}')
  if [ -z "$released" ]; then
    echo "released abstract: FAIL, no digest in tests/cases/views/released_abstract.sha256"
    return 1
  fi
  if [ ! -f "$lef" ]; then
    echo "released abstract: FAIL, no abstract $lef"
    return 1
  fi
  local digest
  digest=$(sha256sum < "$lef" | awk '{print $1}')
  if [ "$digest" != "$released" ]; then
    echo "released abstract: FAIL, $lef has digest $digest, the released abstract $released"
    return 1
  fi
  echo "released abstract: PASS, $lef equals the abstract of releases 1.1 and 1.2"
}

# Expect a check to fail, and each pattern to show in its output
expect_failure() {
  local what=$1 output=$2
  shift 2
  if [ "${status:-0}" -eq 0 ]; then
    echo "selftest: FAIL, the $what check passed"
    exit 1
  fi
  for expected in "$@"; do
    if ! grep -Eq -- "$expected" "$output"; then
      echo "selftest: FAIL, the $what check said nothing like '$expected'"
      exit 1
    fi
  done
  echo "selftest: the $what check failed as it must"
}

case "${1:-}" in
  sdc)
    [ $# -eq 4 ] || usage
    sdc_check "$2" "$3" "$4"
    exit
    ;;
  view)
    [ $# -eq 3 ] || usage
    view_check "$2" "$3"
    exit
    ;;
  abstract)
    [ $# -eq 1 ] || usage
    abstract_check
    released_check
    exit
    ;;
  --selftest)
    ;;
  *)
    usage
    ;;
esac

cases=$checks/selftest
mkdir -p "$cases"

# Damage a copy of the functional hand-off constraints at SS, and expect each fault found
echo "selftest: constraints with a dropped exception, a missing reason, a moved budget, an unknown port and the budget script"
python3 tests/cases/views/damage_sdc.py "$views/${TOP}_func_ss.sdc" "$cases/damaged_func_ss.sdc"
status=0
sdc_check $TOP func ss "$cases/damaged_func_ss.sdc" selftest/sdc > "$cases/sdc.out" 2>&1 || status=$?
cat "$cases/sdc.out"
expect_failure constraints "$cases/sdc.out" \
  'MISS  no word of the port budget script' \
  'MISS  a reason above each of' \
  'MISS  read with [1-9]' \
  'only in the project constraints: set_false_path -hold -from \[list \[get_ports \{core_rst_n\}\]' \
  'MISS  [0-9]+ constraints as read equal' \
  'MISS  [0-9]+ slack figures within 1 ps'

# Point the constraints check at a file that is not there
echo "selftest: constraints file missing"
status=0
sdc_check $TOP func ss "$cases/missing.sdc" selftest/missing > "$cases/missing.out" 2>&1 || status=$?
cat "$cases/missing.out"
expect_failure "missing constraints" "$cases/missing.out" 'FAIL'

# Check the block grade's functional constraints as if they were the 1,250 MHz grade's
echo "selftest: constraints of the 889 ps grade taken for the 800 ps grade's"
status=0
sdc_check ${TOP}_1250 func ss "$views/${TOP}_func_ss.sdc" selftest/grade > "$cases/grade.out" 2>&1 || status=$?
cat "$cases/grade.out"
expect_failure "other grade's constraints" "$cases/grade.out" \
  'MISS  core_clk period 889 ps, grade ceq_engine_1250 at 800 ps' \
  'only in the project constraints: create_clock -name core_clk -period 800' \
  'MISS  [0-9]+ constraints as read equal' \
  'MISS  [0-9]+ slack figures within 1 ps'

# Damage a copy of the SS timing view, and expect both arcs found against the block
echo "selftest: timing view with a longer setup and a later output"
python3 tests/cases/views/damage_liberty.py "$views/${TOP}_ss.lib" "$cases/damaged_ss.lib"
status=0
view_check $TOP ss "$cases/damaged_ss.lib" selftest/view "$checks/view_${TOP}_ss" > "$cases/view.out" 2>&1 || status=$?
cat "$cases/view.out"
expect_failure "timing view" "$cases/view.out" \
  'DIFF  setup s_bin_tvalid' 'DIFF  late m_res_tlast' "view check $TOP ss ideal view: FAIL" "view check $TOP ss driven view: FAIL"

# Damage copies of the abstract, and expect each fault found
echo "selftest: abstract with a moved pin, a turned pin, supply straps on M8, an obstruction over the supply straps, a dropped pin and an unknown statement"
python3 tests/cases/views/damage_lef.py "$views/$TOP.lef" "$cases/damaged.lef" "$cases/unparsed.lef"
status=0
abstract_check "$cases/damaged.lef" > "$cases/abstract.out" 2>&1 || status=$?
cat "$cases/abstract.out"
expect_failure abstract "$cases/abstract.out" \
  'MISS  pin s_bin_tdata\[5\] shapes' 'MISS  pin m_res_tready direction OUTPUT' 'MISS  pin VDD shapes' \
  'MISS  VDD 9 straps on M8' 'MISS  VSS straps under an obstruction: 9' 'MISS  pin scan_out\[3\] only in the layout' 'abstract check: FAIL'
status=0
abstract_check "$cases/unparsed.lef" > "$cases/unparsed.out" 2>&1 || status=$?
cat "$cases/unparsed.out"
expect_failure "abstract's reader" "$cases/unparsed.out" 'FAIL, unparsed: .*TAPERRULE'

# Compare a damaged abstract with the released one
echo "selftest: abstract that differs from the released one"
status=0
released_check "$cases/damaged.lef" > "$cases/released.out" 2>&1 || status=$?
cat "$cases/released.out"
expect_failure "released abstract" "$cases/released.out" 'released abstract: FAIL, .* has digest'

# Take the block's figures from a folder that has none, and expect the view check to stop
echo "selftest: block figures and wrapper missing"
mkdir -p "$cases/empty"
status=0
view_check $TOP ss "$views/${TOP}_ss.lib" selftest/nofigures "$cases/empty" > "$cases/nofigures.out" 2>&1 || status=$?
cat "$cases/nofigures.out"
expect_failure "view without block figures" "$cases/nofigures.out" "view check $TOP ss ideal view: FAIL"

# Point the abstract check at an abstract that is not there
echo "selftest: abstract missing"
status=0
abstract_check "$cases/missing.lef" > "$cases/nolef.out" 2>&1 || status=$?
cat "$cases/nolef.out"
expect_failure "missing abstract" "$cases/nolef.out" 'abstract check: FAIL, .*No such file'

echo "selftest: PASS, every view check failed on its damaged, missing or other grade's view"
