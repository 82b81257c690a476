#!/usr/bin/env bash
# Idle and full-load power of a laid-out netlist

set -uo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${POWER_BUILD:-build/power}
mkdir -p "$build"
started=$SECONDS

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
netlist=${1:-build/ceq_engine/place/place.v}
def=${2:-build/ceq_engine/place/place.def}
spef=${3:-}
limit_pct=${IDLE_LIMIT_PCT:-12}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "power: FAIL, $1 after $((SECONDS - started)) s"
  exit 1
}

# Run the bench and the analysis at the grade's core period, which the constraints read too
period_ps=${CORE_PERIOD:-}
[[ $period_ps =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "CORE_PERIOD is '${period_ps}', not the grade's core period in ps"
core_ns=$(awk -v period="$period_ps" 'BEGIN { printf "%.4f", period / 1000 }')
echo "power: core period $period_ps ps"

# Give the loaded engine's activity as the idle one, then clock the bench off the grade's period, and expect both to fail
if [ $selftest -eq 1 ]; then
  echo "selftest: idle activity taken from the loaded engine"
  mkdir -p "$build/selftest" "$build/selftest_period"
  if POWER_BUILD=$build/selftest IDLE_FROM_FULL=1 tests/power/run.sh "$@" > "$build/selftest/run.log" 2>&1; then
    grep -E '^(idle|full)_|^power: idle' "$build/selftest/run.log"
    echo "selftest: FAIL, the check passed a loaded engine as idle"
    exit 1
  fi
  grep -E '^(idle|full)_|^power: (idle|FAIL)' "$build/selftest/run.log"
  if ! grep -q '^power: FAIL, idle power is over' "$build/selftest/run.log"; then
    echo "selftest: FAIL, the check stopped for another reason (see $build/selftest/run.log)"
    exit 1
  fi
  echo "selftest: a loaded engine broke the idle limit"

  other_ns=$(awk -v period="$period_ps" 'BEGIN { printf "%.4f", (period + 89) / 1000 }')
  echo "selftest: bench clocked at $other_ns ns against a core period of $period_ps ps"
  if POWER_BUILD=$build/selftest_period BENCH_CORE_NS=$other_ns tests/power/run.sh "$@" > "$build/selftest_period/run.log" 2>&1; then
    echo "selftest: FAIL, the check passed a bench at another period"
    exit 1
  fi
  grep -E '^power: (the|FAIL)' "$build/selftest_period/run.log"
  if ! grep -q '^power: FAIL, the full window ran at another core period' "$build/selftest_period/run.log"; then
    echo "selftest: FAIL, the check stopped for another reason (see $build/selftest_period/run.log)"
    exit 1
  fi
  echo "selftest: PASS, a loaded engine broke the idle limit and a bench at another period was found"
  exit 0
fi

for input in "$netlist" "$def" ${spef:+"$spef"}; do
  [ -r "$input" ] || fail "cannot read $input"
done
echo "power: netlist $netlist, layout $def, parasitics ${spef:-estimated from the placement}"

# Map the LVT and SLVT cells onto the kit's models, which exist for RVT alone and have the same function
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$build/netlist.v"
printf '%s\n' "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cell_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cell_models"/empty.v tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv "$build/netlist.v" \
  rtl/ceq_pkg.sv model/ceq_model.sv tb/ceq_tb_pkg.sv tests/power/power_tb.sv > "$build/files.f"

# Simulate a workload from a random start state, writing its activity
simulate() {
  local workload=$1
  local activity=$2
  shift 2
  local log=$build/$(basename "$activity" .vcd).sim.log
  echo "power: simulating the $workload workload"
  rm -f "$activity"
  # BENCH_CORE_NS, which only the self-test sets, clocks the bench off the grade's period
  tools/netlist_sim.sh power_tb "$build/files.f" random +workload=$workload +activity="$activity" +core_ns="${BENCH_CORE_NS:-$core_ns}" "$@" \
    > "$log" 2>&1 || {
    tail -n 5 "$log"
    fail "the $workload simulation stopped"
  }
  grep '^power:' "$log"
  [ -s "$activity" ] || fail "no activity in $activity"

  # Check the period that the window ran at
  local window
  window=$(sed -n 's/^power: window of \([0-9]*\) core cycles (\([0-9.]*\) ns).*/\1 \2/p' "$log")
  [ -n "$window" ] || fail "no activity window in $log"
  awk -v window="$window" -v period="$period_ps" -v workload="$workload" 'BEGIN {
    split(window, field, " ")
    measured = 1000 * field[2] / field[1]
    printf "power: the %s window ran the core clock at %.2f ps\n", workload, measured
    exit (measured - period > 0.5 || period - measured > 0.5)
  }' || fail "the $workload window ran at another core period than $period_ps ps"
}

full_activity=$build/full.vcd
idle_activity=$build/idle.vcd
simulate full "$full_activity"
if [ -n "${IDLE_FROM_FULL:-}" ]; then
  idle_activity=$full_activity
else
  simulate idle "$idle_activity"
fi
echo "power: simulated after $((SECONDS - started)) s"

# Compute standard-cell power at TT for both workloads
echo "power: computing power at TT"
NETLIST=$netlist DEF=$def SPEF=$spef SDC=constraints/ceq_engine_func.sdc TOP=ceq_engine SCOPE=power_tb/dut \
  FULL_ACTIVITY=$full_activity IDLE_ACTIVITY=$idle_activity OUT_DIR=$build \
  openroad -no_init -no_splash -threads 4 -exit tests/power/power.tcl > "$build/power.log" 2>&1 || {
  tail -n 20 "$build/power.log"
  fail "the power analysis stopped"
}
grep -E '^power:' "$build/power.log"

# Compare idle with full load
full_mw=$(sed -n 's/^full_power_mw //p' "$build/power.log")
idle_mw=$(sed -n 's/^idle_power_mw //p' "$build/power.log")
[ -n "$full_mw" ] && [ -n "$idle_mw" ] || fail "no power figure in $build/power.log"
echo "idle_power_mw $idle_mw"
echo "full_power_mw $full_mw"
python3 - "$idle_mw" "$full_mw" "$limit_pct" "$period_ps" "$netlist" <<'CHECK' || fail "idle power is over ${limit_pct}% of full load"
import sys
idle, full, limit = (float(value) for value in sys.argv[1:4])
if full <= 0:
    sys.exit("full-load power is not positive")
ratio = 100.0 * idle / full
print(f"idle_ratio_pct {ratio:.2f}")
print(f"power: idle {idle:.3f} mW is {ratio:.2f}% of full load {full:.3f} mW (limit {limit:g}%) "
      f"at a core period of {sys.argv[4]} ps on {sys.argv[5]}")
sys.exit(0 if ratio <= limit else 1)
CHECK
echo "power: PASS after $((SECONDS - started)) s"
