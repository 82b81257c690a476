#!/bin/bash
# Build and run the engine smoke testbench; extra source files and +plusargs may be given as arguments
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/top/smoke
mkdir -p "$build"

sources=(rtl/ceq_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/ceq_pkg.sv ]; then
    sources+=("$file")
  fi
done
plusargs=()
for argument in "$@"; do
  case "$argument" in
    +*) plusargs+=("$argument") ;;
    *) sources+=("$argument") ;;
  esac
done
sources+=(tb/macros/*.sv tests/smoke/ceq_smoke_tb.sv)

if ! grep -qs "module ICGx1_ASAP7_75t_R" "${sources[@]}"; then
  echo "smoke: no simulation model of the clock gate cell; give one as an argument"
  exit 1
fi

echo "smoke: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ceq_smoke_tb --Mdir "$build/obj" "${sources[@]}" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

echo "smoke: running"
"$build/obj/Vceq_smoke_tb" "${plusargs[@]}" | tee "$build/smoke.log"
grep -q '^PASS smoke' "$build/smoke.log"
