#!/bin/bash
# Build and run the reference model self-test
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/model
mkdir -p "$build"

# Build once as usual and once without optimization, and require the same
# output, so that a simulator optimization fault in the model would show.
echo "model self-test: building in $build"
for variant in optimized plain; do
  options=()
  [ "$variant" = plain ] && options=(-O0)
  verilator --binary --timing -j 2 "${options[@]}" -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module ceq_model_test --Mdir "$build/$variant" \
    model/ceq_model.sv tests/model/ceq_model_test.sv > "$build/$variant.build.log" 2>&1 &
done
status=0
wait -n || status=1
wait -n || status=1
if [ $status -ne 0 ]; then
  cat "$build"/*.build.log
  echo "model self-test: 0 passed, 1 failed"
  exit 1
fi

echo "model self-test: running"
"$build/optimized/Vceq_model_test" > "$build/optimized.log" 2>&1 || true
"$build/plain/Vceq_model_test" > "$build/plain.log" 2>&1 || true
grep -v '^- \|passed, .* failed' "$build/optimized.log" || true

# Count the checks of the run, and the comparison as one more
passed=$(sed -n 's/^\([0-9]*\) passed, [0-9]* failed$/\1/p' "$build/optimized.log")
failed=$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$/\1/p' "$build/optimized.log")
if [ -z "$passed" ]; then
  passed=0
  failed=1
fi

echo "comparing the optimized and unoptimized builds"
if diff <(grep -v '^- ' "$build/optimized.log") <(grep -v '^- ' "$build/plain.log") > "$build/compare.log"; then
  echo "  pass: both builds give the same beats and checks"
  passed=$((passed + 1))
else
  head -20 "$build/compare.log"
  echo "  FAIL: the builds differ"
  failed=$((failed + 1))
fi

echo "model self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
