#!/usr/bin/env bash
# Ring node, crossing and SRAM wrapper tests

set -u
cd "$(dirname "$0")/../.."
build=build/ring
mkdir -p "$build"
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilate="verilator -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -j 4"
passed=0
failed=0

ring_sources="rtl/ceq_pkg.sv rtl/ceq_sync.sv rtl/ceq_reset_sync.sv rtl/ceq_ring_node.sv rtl/ceq_cdc_config.sv rtl/ceq_cdc_status.sv"
sram_sources="tests/ring/kit_models.vlt $kit_cells rtl/ceq_clock_gate.sv rtl/ceq_sram_256x128.sv rtl/ceq_sram_64x64_2p.sv tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv"

record() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (see $3)"
  fi
}

# Lint every module with all warnings on
for top in ceq_sync ceq_reset_sync ceq_ring_node ceq_cdc_config ceq_cdc_status ceq_clock_gate ceq_sram_256x128 ceq_sram_64x64_2p; do
  log=$build/lint_$top.log
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ns/1ps --top-module $top $ring_sources $sram_sources >"$log" 2>&1; then
    record "lint $top" pass
  else
    record "lint $top" fail "$log"
  fi
done

# Build both benches
echo "building ring_tb"
rm -f $build/obj_ring/Vring_tb
$verilate --binary --timing --top-module ring_tb -Mdir $build/obj_ring $ring_sources tests/ring/ring_tb.sv >$build/build_ring.log 2>&1 || record "build ring_tb" fail $build/build_ring.log
echo "building sram_tb"
rm -f $build/obj_sram/Vsram_tb
$verilate --binary --timing --top-module sram_tb -Mdir $build/obj_sram $sram_sources tests/ring/sram_tb.sv >$build/build_sram.log 2>&1 || record "build sram_tb" fail $build/build_sram.log

# Run each bench at several clock pairs
run() {
  local binary=$1
  shift
  local name="$(basename $binary) $*"
  local log=$build/run_$(basename $binary)_$(echo "$*" | tr -c 'a-z0-9' '_').log
  echo "running $name"
  if [ -x "$binary" ] && timeout 120 "$binary" "$@" >"$log" 2>&1 && [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ]; then
    record "$name" pass
  else
    record "$name" fail "$log"
  fi
}

run $build/obj_ring/Vring_tb +ring_ps=4000 +core_ps=889 +seed=1
run $build/obj_ring/Vring_tb +ring_ps=1300 +core_ps=3700 +seed=2
run $build/obj_ring/Vring_tb +ring_ps=10000 +core_ps=10000 +seed=3
run $build/obj_ring/Vring_tb +ring_ps=2500 +core_ps=2600 +seed=4
run $build/obj_sram/Vsram_tb +core_ps=889 +seed=1
run $build/obj_sram/Vsram_tb +core_ps=10000 +seed=2
run $build/obj_sram/Vsram_tb +core_ps=889 +seed=3 +registered

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
