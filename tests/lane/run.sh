#!/bin/sh
# Lane, broadcast and accumulator bench
set -e
cd "$(dirname "$0")/../.."

build=build/lane
lanes_rtl="rtl/ceq_lane_csa.sv rtl/ceq_lane_booth.sv rtl/ceq_lane_product.sv rtl/ceq_lane_dot.sv rtl/ceq_lane_round.sv rtl/ceq_lane_slicer.sv rtl/ceq_lane.sv rtl/ceq_coef_bcast.sv rtl/ceq_accum.sv"
package=${PACKAGE:-rtl/ceq_pkg.sv}
mkdir -p $build

# Lint the units
echo "lint"
for top in ceq_lane ceq_coef_bcast ceq_accum; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM $package $lanes_rtl --top-module $top > /dev/null
done

# Build the bench
echo "build"
verilator --binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-UNUSEDPARAM -Wno-INITIALDLY \
  --top-module lane_tb -Mdir $build/obj $package $lanes_rtl tests/lane/lane_tb.sv > $build/build.log

# Run the regular seeds
failed=0
run() {
  echo "run $*"
  $build/obj/Vlane_tb "$@" > $build/run.log 2>&1 || true
  grep -E "^(checked|covered)" $build/run.log
  if ! tail -n 5 $build/run.log | grep -q "^LANE BENCH PASS"; then
    grep -E "ERROR|FAIL" $build/run.log | head -n 5
    failed=1
  fi
}

run +seed=1 +groups=12
run +seed=2 +groups=20 +stall=40 +grant=20
run +seed=3 +groups=30 +reset=50
run +seed=4 +groups=20 +stall=0 +grant=100
run +seed=5 +groups=40 +stall=25 +grant=50 +reset=30

# Run the other lane counts with a copy of the package
for lanes in 3 5 6; do
  echo "lanes $lanes"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/ceq_pkg.sv > $build/ceq_pkg_$lanes.sv
  verilator --binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-UNUSEDPARAM -Wno-INITIALDLY \
    --top-module lane_tb -Mdir $build/obj$lanes $build/ceq_pkg_$lanes.sv $lanes_rtl tests/lane/lane_tb.sv > $build/build$lanes.log
  $build/obj$lanes/Vlane_tb +seed=7 +groups=14 +stall=20 +grant=50 +reset=20 > $build/run.log 2>&1 || true
  grep -E "^checked" $build/run.log
  if ! tail -n 5 $build/run.log | grep -q "^LANE BENCH PASS"; then
    grep -E "ERROR|FAIL" $build/run.log | head -n 5
    failed=1
  fi
done

# Show that each check fails on a wrong expectation
for fault in half_up slice_nearest no_conjugate sum_offset; do
  echo "fault $fault"
  $build/obj/Vlane_tb +seed=1 +groups=12 +fault=$fault > $build/fault.log 2>&1 || true
  if tail -n 5 $build/fault.log | grep -q "^LANE BENCH PASS"; then
    echo "  not detected"
    failed=1
  else
    echo "  detected: $(grep -m 1 ERROR $build/fault.log)"
  fi
done

if [ $failed -ne 0 ]; then
  echo "LANE BENCH RUNS FAILED"
  exit 1
fi
echo "LANE BENCH RUNS PASSED"
