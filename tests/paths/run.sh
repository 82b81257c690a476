#!/usr/bin/env bash
# Worst paths, clock insertion and SRAM clock arrival of a final layout

set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-4}

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: $0 [--selftest] FINAL_DIR OUT_DIR"
  exit 2
fi
final=$1
out=$2

# Time one corner in a session of its own, and pass only with its closing line
time_corner() {
  local corner=$1 def=$2 spef=$3 raw=$4
  local log=$raw/$corner.log
  echo "paths: $corner session, log in $log"
  set +e
  CORNER=$corner PATHS_OUT=$raw FINAL_DEF=$def FINAL_SPEF=$spef SDC=constraints/ceq_engine_func.sdc THREADS=$threads \
    openroad -no_init -no_splash -threads "$threads" -exit flow/report_paths.tcl > "$log" 2>&1
  local status=$?
  set -e
  grep -E "^paths $corner: |ERROR|Error" "$log" || true
  [ $status -eq 0 ] && grep -q "^paths $corner: PASS" "$log"
}

# Make the record of one layout folder
record() {
  local folder=$1 target=$2
  local def=$folder/ceq_engine.def
  local spef=$folder/ceq_engine.spef
  local spefs=("$spef" "$spef" "$spef")

  # Take each corner's own parasitics instead where SPEF_DIR holds SS.spef, TT.spef and FF.spef
  if [ -n "${SPEF_DIR:-}" ]; then
    spefs=("$SPEF_DIR/SS.spef" "$SPEF_DIR/TT.spef" "$SPEF_DIR/FF.spef")
  fi
  for file in "$def" "${spefs[@]}" constraints/ceq_engine_func.sdc; do
    if [ ! -s "$file" ]; then
      echo "paths: FAIL, $file is missing or empty"
      return 1
    fi
  done
  local layout
  layout=$(sha256sum "$def" | cut -c1-8)
  echo "paths: layout $layout from $def"
  local raw=$target/raw
  rm -rf "$raw"
  mkdir -p "$raw"

  # Run the slow and fast corners side by side, then the typical one
  time_corner SS "$def" "${spefs[0]}" "$raw" & local slow=$!
  time_corner FF "$def" "${spefs[2]}" "$raw" & local fast=$!
  local failed=0
  wait $slow || failed=1
  wait $fast || failed=1
  time_corner TT "$def" "${spefs[1]}" "$raw" || failed=1
  if [ $failed -ne 0 ]; then
    echo "paths: FAIL, a timer session failed"
    return 1
  fi
  python3 flow/report_paths.py --layout "$layout" --final "$folder" "$raw" "$target/paths.txt"
}

if [ $selftest -eq 0 ]; then
  mkdir -p "$out"
  record "$final" "$out"
  echo "paths: PASS, record in $out/paths.txt"
  exit
fi

# Make the real record first, since the planted faults start from its reports
mkdir -p "$out"
record "$final" "$out"
cases=$out/selftest
rm -rf "$cases"
mkdir -p "$cases"

# Give a layout folder without its parasitics, and expect the record to stop
echo "selftest: layout folder without SPEF"
mkdir -p "$cases/no_spef/final"
ln -s "$(realpath "$final/ceq_engine.def")" "$cases/no_spef/final/ceq_engine.def"
if record "$cases/no_spef/final" "$cases/no_spef"; then
  echo "selftest: FAIL, the record was made without parasitics"
  exit 1
fi

# Point the timer itself at missing parasitics, and expect it to stop before any figure
echo "selftest: timer session with missing parasitics"
mkdir -p "$cases/timer/raw"
if time_corner FF "$final/ceq_engine.def" "$cases/timer/missing.spef" "$cases/timer/raw"; then
  echo "selftest: FAIL, the timer session passed without parasitics"
  exit 1
fi
if [ -e "$cases/timer/raw/FF_hold.json" ]; then
  echo "selftest: FAIL, paths were reported without parasitics"
  exit 1
fi

# Plant faults in copies of the real reports, and expect the summary to refuse each one
layout=$(sha256sum "$final/ceq_engine.def" | cut -c1-8)
plant() {
  local name=$1 expected=$2
  shift 2
  rm -rf "$cases/$name"
  cp -r "$out/raw" "$cases/$name"
  (cd "$cases/$name" && eval "$@")
  echo "selftest: $name"
  if python3 flow/report_paths.py --layout "$layout" --final "$final" "$cases/$name" "$cases/$name.txt" > "$cases/$name.log"; then
    echo "selftest: FAIL, the record was made from $name"
    exit 1
  fi
  if ! grep -q "$expected" "$cases/$name.log"; then
    echo "selftest: FAIL, $name stopped without '$expected'"
    cat "$cases/$name.log"
    exit 1
  fi
  tail -1 "$cases/$name.log"
}
plant unparsed_line "unparsed line" 'echo "stray words" >> FF_summary.tsv'
plant short_row "fields, expected" 'printf "core_clk\tregister\t1.0\n" >> SS_clock.tsv'
plant missing_section "FF_hold.json is missing" 'rm FF_hold.json'
plant empty_paths "holds no path" "echo '{\"checks\": []}' > SS_setup.json"
plant cut_summary "closing line" "sed -i '\$d' TT_summary.tsv"
plant no_launch_flops "has no launching flop" 'sed -i "/^u_bin_buf\[2\]\.u_macro\/clk\tlaunch\t/d" TT_sram_flops.tsv'
plant no_gating_check "no hold check at" "sed -i '\$d' FF_gating.tsv"
plant no_gate_delay "is not a number" 'awk -F "\t" -v OFS="\t" "NR == 2 { \$10 = \"-\" } 1" SS_sram_clock.tsv > cut.tsv && mv cut.tsv SS_sram_clock.tsv'
echo "selftest: PASS, the record stopped on a layout without SPEF, a timer without parasitics and eight planted faults"
