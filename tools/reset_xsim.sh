#!/usr/bin/env bash
# Four-state reset simulation in poppy

set -euo pipefail
cd "$(dirname "$0")/.."
build=${CHECKS_DIR:-build/checks}/reset
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tests/reset/ceq_reset_xsim_tb.sv
mkdir -p "$build"

seed=1
netlist=""
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "reset xsim: unknown argument $1"; exit 2 ;;
  esac
done

# List the RTL in the order of design.json, with the SRAM models
rtl_list() {
  local folder=$1
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s#^rtl/#$folder/#"
  ls tb/macros/*.sv
}

# Build one library of the kit's cell models in every flavour, each primitive once
cell_models() {
  local library=$build/asap7_cells.v
  for flavour in R L SL; do
    for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
      awk -v flavour="$flavour" '
        /^primitive/ { name = $2; sub(/\(.*/, "", name); keep = (flavour == "R" && !(name in seen)); seen[name] = 1; inside = 1 }
        inside { if (keep) print; if (/^endprimitive/) inside = 0; next }
        { print }
      ' "$file" | sed -E "s/_ASAP7_75t_R([^A-Za-z0-9_]|$)/_ASAP7_75t_${flavour}\1/g"
    done
  done > "$library"
  echo "$library"
}

# Run one simulation and keep its log
simulate() {
  local name=$1
  shift
  local log=$build/$name.log
  echo "reset xsim: $name, seed $seed"
  set +e
  poppy sim "$@" --top ceq_reset_xsim_tb --seed "$seed" > "$log" 2>&1
  local status=$?
  set -e
  grep -E '^(reset xsim|PASS|FAIL|ERROR)' "$log" | head -20 || true
  return $status
}

if [ -n "$netlist" ]; then
  { cell_models; ls tb/macros/*.sv; echo "$netlist"; echo "$bench"; } > "$build/netlist.f"
  simulate netlist -f "$build/netlist.f" -nospecify
  exit
fi

if [ $selftest -eq 0 ]; then
  { rtl_list rtl; echo "$bench"; } > "$build/rtl.f"
  simulate rtl -f "$build/rtl.f" -v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  exit
fi

# Copy the RTL with the reset of the result head flop removed, and expect m_res_tvalid to be caught unknown
bad=$build/bad_rtl
rm -rf "$bad"
mkdir -p "$bad"
cp rtl/*.sv "$bad/"
sed -i '/^ *head_valid <= 1.b0;$/d' "$bad/ceq_result.sv"
if cmp -s rtl/ceq_result.sv "$bad/ceq_result.sv"; then
  echo "reset xsim selftest: FAIL, the head flop's reset was not found in ceq_result.sv"
  exit 1
fi
{ rtl_list "$bad"; echo "$bench"; } > "$build/bad.f"
if simulate selftest -f "$build/bad.f" -v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"; then
  echo "reset xsim selftest: FAIL, the copy without the head flop's reset passed"
  exit 1
fi
if ! grep -q 'unknown output: .*m_res_tvalid x' "$build/selftest.log"; then
  echo "reset xsim selftest: FAIL, the run failed without reporting m_res_tvalid unknown"
  exit 1
fi
echo "reset xsim selftest: PASS, m_res_tvalid was reported unknown"
