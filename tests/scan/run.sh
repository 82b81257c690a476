#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist

set -uo pipefail
cd "$(dirname "$0")/../.."
build=${SCAN_BUILD:-build/scan}
mkdir -p "$build"

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
netlist=${1:-build/ceq_engine/place/place.v}
record=${2:-build/ceq_engine/place/place.log}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
started=$SECONDS

for input in "$netlist" "$record"; do
  [ -r "$input" ] || { echo "scan: FAIL, cannot read $input"; exit 1; }
done

# Take one flop out of chain 3 and expect that chain alone to fail. The copy first gets every clock gate's test
# enable on scan_en, so that the other chains can shift even where synthesis tied it low.
if [ $selftest -eq 1 ]; then
  cases=$build/selftest
  mkdir -p "$cases"
  echo "selftest: making a copy of $netlist with chain 3 cut"
  python3 tests/cases/scan/gates_on_scan_en.py "$netlist" "$cases/gates.v" || exit 1
  python3 tests/cases/scan/cut_chain.py "$cases/gates.v" "$cases/cut.v" 3 || exit 1
  if SCAN_BUILD=$cases tests/scan/run.sh "$cases/cut.v" "$record" > "$cases/run.log" 2>&1; then
    echo "selftest: FAIL, the check passed a cut chain"
    exit 1
  fi
  grep -E 'MISS|chain [0-9]+ FAIL|passed,|scan: (PASS|FAIL)' "$cases/run.log"
  if grep -q '^trace: MISS chain 3 has' "$cases/run.log" && grep -q '^scan: chain 3 FAIL' "$cases/run.log" \
     && grep -q '^15 passed, 1 failed' "$cases/run.log"; then
    echo "selftest: PASS, chain 3 alone failed"
    exit 0
  fi
  echo "selftest: FAIL, the check did not fail on chain 3 alone (see $cases/run.log)"
  exit 1
fi

echo "scan: netlist $netlist, stitched lengths from $record"

# Trace the chains and hold them to the layout record
python3 tests/scan/trace_chains.py "$netlist" --record "$record" --out "$build/chains.txt" | tee "$build/trace.log"
traced=${PIPESTATUS[0]}

# Map the LVT and SLVT cells onto the kit's models, which exist for RVT alone and have the same function
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$build/netlist.v"
printf '%s\n' "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cell_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cell_models"/empty.v tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv "$build/netlist.v" tests/scan/scan_tb.sv \
  > "$build/files.f"

# Shift from an unknown start, so that a flop that never loads shows as x at its chain's output
echo "scan: shifting"
tools/netlist_sim.sh scan_tb "$build/files.f" unknown +chains="$build/chains.txt" +seed=${SEED:-1} > "$build/shift.log" 2>&1
simulated=$?
grep -E '^(scan:|[0-9]+ passed)' "$build/shift.log"

if [ $traced -ne 0 ] || [ $simulated -ne 0 ] || ! grep -q '^16 passed, 0 failed' "$build/shift.log"; then
  echo "scan: FAIL after $((SECONDS - started)) s (trace exit $traced, simulation exit $simulated)"
  exit 1
fi
echo "scan: PASS after $((SECONDS - started)) s"
