#!/usr/bin/env bash
# Bench runs that check the cone proofs' assumptions

set -euo pipefail
cd "$(dirname "$0")/../.."

out=$(realpath -m "${MUTANTS_DIR:-build/mutants}")/environment
runs=(
  "+test=workload"
  "+test=ready_high"
  "+test=backpressure"
  "+test=qam"
  "+test=passes"
  "+test=short"
  "+test=malformed"
  "+test=ring"
  "+test=resets"
  "+test=idle_wake"
  "+test=singular"
  "+test=random +seed=7"
)

# Under --selftest, plant a fault that lets the lanes run through a stall
selftest=0
rtl_dir=rtl
if [ "${1:-}" = --selftest ]; then
  selftest=1
  out=$out/selftest
  rm -rf "$out/rtl_copy"
  mkdir -p "$out/rtl_copy"
  cp -r rtl "$out/rtl_copy/rtl"
  patch -d "$out/rtl_copy" -p1 --batch --forward --quiet < tests/cases/survivors/environment_fault.patch
  rtl_dir=$out/rtl_copy/rtl
  runs=("+test=backpressure")
fi
mkdir -p "$out"

# Build the bench with the checks bound into the lanes and the engine
rtl=()
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = ceq_pkg.sv ] || rtl+=("$file")
done
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
echo "building the bench with the environment checks in $out/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module ceq_tb -Mdir "$out/obj" -o ceq_tb \
  "$rtl_dir/ceq_pkg.sv" model/ceq_model.sv "${rtl[@]}" tb/macros/*.sv "$kit_cells" \
  tb/ceq_tb_pkg.sv tb/ceq_tb.sv tests/mutants/environment_check.sv > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "build failed"
  exit 1
}

# Run each entry and count the checks
failed=0
violations=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[=,]/_/g')
  log=$out/$name.log
  read -r -a arguments <<< "$entry"
  timeout 300 "$out/obj/ceq_tb" +verilator+seed+1 "${arguments[@]}" +period_ns=0.889 > "$log" 2>&1 || true
  found=$(grep -c '^ENVIRONMENT VIOLATION' "$log" || true)
  lane_edges=$(sed -n 's/^ENVIRONMENT .*lane_environment.*: \([0-9]*\) lane edges, \([0-9]*\) with.*/\2/p' "$log" | paste -sd+ | bc)
  reads=$(sed -n 's/^ENVIRONMENT .*fetch_environment.*, \([0-9]*\) fetch reads.*/\1/p' "$log")
  if [ $selftest = 1 ]; then
    echo "$name: ${found} violations"
  elif ! grep -q '^BENCH PASS' "$log"; then
    echo "$name: the bench failed ($log)"
    failed=$((failed + 1))
  elif [ -z "$lane_edges" ] || [ -z "$reads" ]; then
    echo "$name: no counts from the checks ($log)"
    failed=$((failed + 1))
  else
    echo "$name: ${lane_edges} lane edges with a vector, ${reads} fetch reads, ${found} violations"
  fi
  violations=$((violations + found))
done

# Pass when every run checked its edges with no violation, or the self-test when its fault was flagged
if [ $selftest = 1 ]; then
  if [ $violations -gt 0 ]; then
    echo "SELFTEST PASS: the planted stall fault was flagged $violations times"
    exit 0
  fi
  echo "SELFTEST FAIL: the planted stall fault was not flagged"
  exit 1
fi
if [ $failed = 0 ] && [ $violations = 0 ]; then
  echo "ENVIRONMENT PASS: ${#runs[@]} runs, no violation"
  exit 0
fi
echo "ENVIRONMENT FAIL: $failed runs failed, $violations violations"
exit 1
