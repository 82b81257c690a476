#!/usr/bin/env bash
# DRC window summary on a small design

set -euo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/drc_windows
build=build/checks/drc_windows
rm -rf "$build"
mkdir -p "$build"

summary() {
  python3 flow/drc_windows.py --def "$1" --lef $cases/test_ram.lef --settings $cases/settings.tcl --out "$build/$2" "${@:3}"
}

# Expect a run to fail with a given message
refuse() {
  local name=$1 message=$2
  shift 2
  echo "drc windows test: $name"
  if "$@" > "$build/$name.log" 2>&1; then
    echo "drc windows test: FAIL, $name was accepted"
    exit 1
  fi
  if ! grep -q -- "$message" "$build/$name.log"; then
    tail -3 "$build/$name.log"
    echo "drc windows test: FAIL, $name did not say '$message'"
    exit 1
  fi
  grep '^drc windows:' "$build/$name.log"
}

# Draw two samples of the test die
echo "drc windows test: writing windows"
python3 $cases/make_windows.py "$build/draw_a" --die 42 32 --window 0 0 --window 1 0
python3 $cases/make_windows.py "$build/draw_b" --die 42 32 --window 1 0 --window 3 2

# Class and count the windows of both draws
echo "drc windows test: summary of two draws"
summary $cases/tiny.def good "$build/draw_a" "$build/draw_b" | tee "$build/good.log"
for expected in \
  'windows judged in total: 3 of 20' \
  'rule V4.M5.AUX.2: 4' \
  '^macro +195 +3 +1 +2 +0 +0 +0 +0$' \
  '^channel +78 +2 +1 +1 +4 +0 +2 +0$' \
  '^cells +927 +15 +1 +14 +6 +17 +1 +3$' \
  'logic cells placed in each class.s area: macro 0, channel 1, cells 2'; do
  if ! grep -Eq "$expected" "$build/good.log"; then
    echo "drc windows test: FAIL, no line matching '$expected'"
    exit 1
  fi
done
if [ "$(grep -c ',' "$build/good/windows.csv")" -ne 21 ]; then
  echo "drc windows test: FAIL, windows.csv does not hold 20 windows"
  exit 1
fi

# Break each input in turn
python3 $cases/make_windows.py "$build/straddle" --die 42 32 --window 0 0 --window 2 1 --straddle > /dev/null
python3 $cases/make_windows.py "$build/wide" --die 52 32 --window 0 0 > /dev/null
sed 's/( 42000 32000 )/( 52000 32000 )/' $cases/tiny.def > "$build/wide.def"
mkdir -p "$build/garbled" "$build/unmarked" "$build/other_run/layout"
cp -r "$build/draw_a" "$build/other_run/drc"
cp "$build/wide.def" "$build/other_run/layout/final.def"
cp "$build/draw_a/violations.txt" "$build/garbled/"
echo "not a stream file" > "$build/garbled/window0.gds"
cp "$build/draw_a/window0.gds" "$build/unmarked/"
refuse missing_def "cannot read DEF" summary "$build/none.def" bad "$build/draw_a"
refuse missing_folder "no drc folder" summary $cases/tiny.def bad "$build/none"
refuse garbled_window "cannot read $build/garbled/window0.gds" summary $cases/tiny.def bad "$build/garbled"
refuse no_markers "cannot read markers" summary $cases/tiny.def bad "$build/unmarked"
refuse other_die "not the DEF's die area" summary $cases/tiny.def bad "$build/wide"
refuse other_layout "which differs from" summary $cases/tiny.def bad "$build/other_run/drc"
refuse straddling_window "vias well inside 2 windows" summary $cases/tiny.def bad "$build/straddle"
refuse classless_window "holds no core area" summary "$build/wide.def" bad "$build/wide"
echo "drc windows test: PASS, the summary is right on the test die and fails on each broken input"
