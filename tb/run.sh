#!/usr/bin/env bash
# Build the engine testbench and run its runs

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

# Runs, the same list as the sign-off bench entry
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
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Sources: package, model, the rest of the RTL with the memory models, and the bench
model=${MODEL:-model/ceq_model.sv}
if [ -n "${RTL:-}" ]; then
  read -r -a rtl <<< "$RTL"
else
  rtl=()
  for file in rtl/*.sv; do
    [ "$file" = rtl/ceq_pkg.sv ] || rtl+=("$file")
  done
  rtl+=(tb/macros/*.sv)
fi

# The clock gate wrapper names a kit cell, whose model comes from the kit's sequential cell library
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if grep -qs "ICGx1_ASAP7_75t_R" "${rtl[@]}"; then
  rtl+=("$kit_cells")
fi

echo "building the testbench in $build/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module ceq_tb -Mdir "$build/obj" -o ceq_tb \
  rtl/ceq_pkg.sv "$model" "${rtl[@]}" tb/ceq_tb_pkg.sv tb/ceq_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "build failed"
  exit 1
}

# Run each entry; the verdict is the last line before the simulator's own report
failed=0
cpu_total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  read -r -a arguments <<< "$entry"
  timeout 300 "$build/obj/ceq_tb" +verilator+seed+1 "${arguments[@]}" +period_ns=0.889 > "$log" 2>&1 || true
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  cpu=${cpu:-0}
  cpu_total=$(echo "$cpu_total + $cpu" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "^%Error" -e "^%Fatal" "$log"; then
    printf "%-26s pass  %6.2f s\n" "$name" "$cpu"
  else
    printf "%-26s FAIL  %6.2f s  (%s)\n" "$name" "$cpu" "$log"
    grep -m 1 "BENCH FAIL" "$log" || tail -n 3 "$log"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" || true
done
printf "%d runs, %d failed, %.2f s of processor time\n" "${#runs[@]}" "$failed" "$cpu_total"
[ "$failed" -eq 0 ]
