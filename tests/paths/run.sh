#!/usr/bin/env bash
# Worst paths, clock insertion, SRAM clock arrival and hold against sign-off of a final layout

set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-4}

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 [--selftest] FINAL_DIR OUT_DIR [SIGNOFF_RUN]"
  exit 2
fi
final=$1
out=$2
signoff=${3:-${SIGNOFF_RUN:-}}

# Time one corner in a session of its own, and pass only with its closing line
# A session named other than its corner times hold at FF alone, on the parasitics given.
time_corner() {
  local corner=$1 def=$2 spef=$3 raw=$4 session=${5:-$1}
  local log=$raw/$session.log
  local scope=all
  [ "$session" = "$corner" ] || scope=hold
  echo "paths: $session session, log in $log"
  set +e
  CORNER=$corner PATHS_SESSION=$session PATHS_SCOPE=$scope PATHS_OUT=$raw FINAL_DEF=$def FINAL_SPEF=$spef \
    SDC=constraints/ceq_engine_func.sdc THREADS=$threads \
    openroad -no_init -no_splash -threads "$threads" -exit flow/report_paths.tcl > "$log" 2>&1
  local status=$?
  set -e
  grep -E "^paths $session: |ERROR|Error" "$log" || true
  [ $status -eq 0 ] && grep -q "^paths $session: PASS" "$log"
}

# Make the record of one layout folder, with hold on a sign-off run's parasitics where one is given
record() {
  local folder=$1 target=$2 run=${3:-}
  local def=$folder/ceq_engine.def
  local spef=$folder/ceq_engine.spef
  local spefs=("$spef" "$spef" "$spef")

  # Take each corner's own parasitics instead where SPEF_DIR holds SS.spef, TT.spef and FF.spef
  if [ -n "${SPEF_DIR:-}" ]; then
    spefs=("$SPEF_DIR/SS.spef" "$SPEF_DIR/TT.spef" "$SPEF_DIR/FF.spef")
  fi
  local checked=("$def" "${spefs[@]}" constraints/ceq_engine_func.sdc)
  if [ -n "$run" ]; then
    checked+=("$run/parasitics/FF.spef")
    echo "paths: hold at FF also on the parasitics of sign-off run $run"
  else
    echo "paths: no sign-off run given, so hold is not compared with sign-off"
  fi
  for file in "${checked[@]}"; do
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

  # Run the slow and fast corners side by side, then the typical one beside hold on sign-off's parasitics
  time_corner SS "$def" "${spefs[0]}" "$raw" & local slow=$!
  time_corner FF "$def" "${spefs[2]}" "$raw" & local fast=$!
  local failed=0
  wait $slow || failed=1
  wait $fast || failed=1
  local compared=()
  if [ -n "$run" ]; then
    time_corner FF "$def" "$run/parasitics/FF.spef" "$raw" FF_signoff & local signoff_session=$!
    compared=(--signoff "$run")
  fi
  time_corner TT "$def" "${spefs[1]}" "$raw" || failed=1
  if [ -n "$run" ]; then
    wait $signoff_session || failed=1
  fi
  if [ $failed -ne 0 ]; then
    echo "paths: FAIL, a timer session failed"
    return 1
  fi
  python3 flow/report_paths.py --layout "$layout" --final "$folder" "${compared[@]}" "$raw" "$target/paths.txt"
}

if [ $selftest -eq 0 ]; then
  mkdir -p "$out"
  record "$final" "$out" "$signoff"
  echo "paths: PASS, record in $out/paths.txt"
  exit
fi

# Make the real record first, since the planted faults start from its reports
mkdir -p "$out"
record "$final" "$out" "$signoff"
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

# Expect a command to stop, with the given words in its output
expect_stop() {
  local name=$1 expected=$2 log=$3
  shift 3
  echo "selftest: $name"
  if "$@" > "$log"; then
    echo "selftest: FAIL, $name was accepted"
    exit 1
  fi
  if ! grep -qF "$expected" "$log"; then
    echo "selftest: FAIL, $name stopped without '$expected'"
    cat "$log"
    exit 1
  fi
  tail -1 "$log"
}

# Plant faults in copies of the real reports, and expect the summary to refuse each one
layout=$(sha256sum "$final/ceq_engine.def" | cut -c1-8)
plant() {
  local name=$1 expected=$2
  shift 2
  rm -rf "$cases/$name"
  cp -r "$out/raw" "$cases/$name"
  (cd "$cases/$name" && eval "$@")
  expect_stop "$name" "$expected" "$cases/$name.log" \
    python3 flow/report_paths.py --layout "$layout" --final "$final" "$cases/$name" "$cases/$name.txt"
}
plant unparsed_line "unparsed line" 'echo "stray words" >> FF_summary.tsv'
plant short_row "fields, expected" 'printf "core_clk\tregister\t1.0\n" >> SS_clock.tsv'
plant missing_section "FF_hold.json is missing" 'rm FF_hold.json'
plant empty_paths "holds no path" "echo '{\"checks\": []}' > SS_setup.json"
plant cut_summary "closing line" "sed -i '\$d' TT_summary.tsv"
plant no_launch_flops "has no launching flop" 'sed -i "/^u_bin_buf\[2\]\.u_macro\/clk\tlaunch\t/d" TT_sram_flops.tsv'
plant no_gating_check "no hold check at" "sed -i '\$d' FF_gating.tsv"
plant no_gate_delay "is not a number" 'awk -F "\t" -v OFS="\t" "NR == 2 { \$10 = \"-\" } 1" SS_sram_clock.tsv > cut.tsv && mv cut.tsv SS_sram_clock.tsv'

# Set the first macro clock pin at TT 1 ps after the median of its launching flops, and expect the schedule check to fail
late_pin=$(awk -F "\t" 'NR == 2 { print $3 }' "$out/raw/TT_sram_clock.tsv")
late_median=$(awk -F "\t" -v pin="$late_pin" '$1 == pin && $2 == "launch" { print $4 }' "$out/raw/TT_sram_flops.tsv" | sort -g |
  awk '{ arrival[NR] = $1 } END { if (NR) printf "%.4f", NR % 2 ? arrival[(NR + 1) / 2] : (arrival[NR / 2] + arrival[NR / 2 + 1]) / 2 }')
if [ -z "$late_pin" ] || [ -z "$late_median" ]; then
  echo "selftest: FAIL, no macro clock pin with launching flops in $out/raw/TT_sram_clock.tsv"
  exit 1
fi
echo "selftest: $late_pin at TT moved from its own arrival to $late_median + 1 ps"
plant late_macro_pin "$late_pin at TT is +1.0 ps" \
  'awk -F "\t" -v OFS="\t" -v pin="$late_pin" -v at="$late_median" "\$3 == pin { \$5 = \$6 = sprintf(\"%.4f\", at + 1) } 1" TT_sram_clock.tsv > cut.tsv && mv cut.tsv TT_sram_clock.tsv'
planted=9

# Read a small hold report in sign-off's format, then damaged copies of it
echo "selftest: sign-off hold report of tests/cases/paths"
python3 flow/report_paths.py --hold-report tests/cases/paths/hold.rpt | tail -1
damage() {
  local name=$1 expected=$2 edit=$3
  sed "$edit" tests/cases/paths/hold.rpt > "$cases/$name.rpt"
  expect_stop "$name" "$expected" "$cases/$name.log" python3 flow/report_paths.py --hold-report "$cases/$name.rpt"
}
damage report_number "unparsed number" 's/0\.0291    0\.0764/0.0z91    0.0764/'
damage report_sum "do not add up" 's/0\.0117    0\.0881/0.0127    0.0881/'
damage report_slack "not the arrival minus" 's/0\.0201   slack/0.0211   slack/'
damage report_cut "unparsed path line" '30,$d'
planted=$((planted + 4))

# Plant faults in a copy of the sign-off run and in the reports of the session on its parasitics
if [ -n "$signoff" ]; then
  plant_signoff() {
    local name=$1 expected=$2
    shift 2
    local copy=$cases/$name.run
    rm -rf "$cases/$name" "$copy"
    cp -r "$out/raw" "$cases/$name"
    mkdir -p "$copy/parasitics" "$copy/layout" "$copy/timing/func/FF"
    for file in parasitics/FF.spef layout/final.def timing/func/FF/sta.tcl; do
      ln -s "$(realpath "$signoff/$file")" "$copy/$file"
    done
    cp "$signoff/timing/func/FF/hold.rpt" "$copy/timing/func/FF/hold.rpt"
    (cd "$cases" && RAW=$name RUN=$name.run && eval "$@")
    expect_stop "$name" "$expected" "$cases/$name.log" \
      python3 flow/report_paths.py --layout "$layout" --final "$final" --signoff "$copy" "$cases/$name" "$cases/$name.txt"
  }

  # Shift the session's slack at the report's least critical endpoint, so that the worst hold stays put
  least=$(python3 flow/report_paths.py --hold-report "$signoff/timing/func/FF/hold.rpt" | awk '$3 ~ /^[-+]/ { print $3, $5 }' | sort -g | tail -1 | cut -d" " -f2)
  plant_signoff damaged_hold_report "unparsed path line" 'sed -i "0,/clock reconvergence pessimism/s//clock reconvergence pesimism/" "$RUN/timing/func/FF/hold.rpt"'
  plant_signoff cut_hold_report "end of file" 'sed -i "100,\$d" "$RUN/timing/func/FF/hold.rpt"'
  plant_signoff no_hold_report "hold.rpt is missing" 'rm "$RUN/timing/func/FF/hold.rpt"'
  plant_signoff signoff_disagrees "disagrees with" \
    'awk -F "\t" -v OFS="\t" -v pin="$least" "\$1 == pin { \$5 = sprintf(\"%.4f\", \$5 + 0.5) } 1" "$RAW/FF_signoff_hold_ends.tsv" > cut.tsv && mv cut.tsv "$RAW/FF_signoff_hold_ends.tsv"'
  plant_signoff other_layout "timed layout" 'rm "$RUN/layout/final.def" && echo other > "$RUN/layout/final.def"'
  planted=$((planted + 5))
else
  echo "selftest: no sign-off run given, so the comparison with sign-off was planted only in the report reader"
fi
echo "selftest: PASS, the record stopped on a layout without SPEF, a timer without parasitics and $planted planted faults"
