#!/bin/bash
# Equivalence proofs of mutants

set -euo pipefail
cd "$(dirname "$0")/.."

top=ceq_engine
sdc=constraints/${top}_func.sdc
out=${PROOFS_DIR:-build/proofs}
threads=${THREADS:-4}
wall=${EQCHECK_WALL:-600}
export EQCHECK_THREADS=$threads EQCHECK_WALL=$wall

# Pick the patches: every survivor, or the planted fault under --selftest
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
if [ $# -gt 0 ]; then
  patches=("$@")
elif [ $selftest = 1 ]; then
  patches=(tests/cases/survivors/killed.patch)
else
  patches=()
  for patch in tests/cases/survivors/*.patch; do
    if [ "$(basename "$patch")" != killed.patch ]; then
      patches+=("$patch")
    fi
  done
fi
if [ ${#patches[@]} = 0 ]; then
  echo "no patches to prove"
  exit 1
fi

# Synthesize one file list with the project's script and settings
synthesize() {
  local files=$1 dir=$2
  local start=$SECONDS
  mkdir -p "$dir"
  if ! gatesyn tools/synth.tcl $top "$files" $sdc "$dir" "$threads" > "$dir/synth.log" 2>&1; then
    tail -20 "$dir/synth.log"
    return 1
  fi
  echo "  synthesis in $((SECONDS - start)) s: $(grep -E '^cells [0-9]+ slvt' "$dir/synth.log")"
}

# Run one direction and keep its exit code, verdict and time in the results
results=()
compare() {
  local name=$1 direction=$2 reference=$3 synth=$4 check=$5
  local start=$SECONDS code=0
  echo "  $direction: reference $reference, netlist $synth/$top.v"
  REFERENCE_FILES="$reference" tools/eqcheck.sh $top "$synth" "$check" > "$check.log" 2>&1 || code=$?
  local verdict
  verdict=$(grep -ho 'Verdict: [^:]*' "$check/eqcheck.log" 2>/dev/null | tail -1 || true)
  if [ -z "$verdict" ]; then
    verdict="no verdict (see $check.log)"
  fi
  local why
  why=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why", ""))' "$check/report.json" 2>/dev/null || true)
  if [ $code != 0 ] && [ -n "$why" ]; then
    echo "  $direction: $why"
  fi
  echo "  $direction: exit $code in $((SECONDS - start)) s, ${verdict}"
  results+=("$name $direction $code $((SECONDS - start)) ${verdict}")
  return $code
}

# List the original RTL as synthesis reads it
mkdir -p $out
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $out/reference.f
echo "original RTL: $(wc -l < $out/reference.f) files"

# Synthesize the original once, for the reverse direction
echo "synthesis of the original RTL"
rm -rf $out/original
synthesize $out/reference.f $out/original/synth

proved=()
refuted=()
undecided=()
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  dir=$out/$name
  echo "$name: $(head -1 "$patch" | sed 's/^# *//')"

  # Copy the RTL and plant the mutant
  rm -rf "$dir"
  mkdir -p "$dir/synth"
  cp -r rtl "$dir/rtl"
  if ! patch -d "$dir" -p1 --batch --forward --no-backup-if-mismatch --quiet < "$patch" > "$dir/patch.log" 2>&1; then
    cat "$dir/patch.log"
    echo "  the patch does not apply"
    undecided+=("$name")
    continue
  fi
  if diff -rq rtl "$dir/rtl" > /dev/null; then
    echo "  the patch changes no file"
    undecided+=("$name")
    continue
  fi
  echo "  changed: $(diff -rq rtl "$dir/rtl" | awk '{print $2}' | tr '\n' ' ')"

  # Synthesize the mutant as make synth does
  sed "s|^rtl/|$dir/rtl/|" $out/reference.f > "$dir/synth/files.f"
  if ! synthesize "$dir/synth/files.f" "$dir/synth"; then
    echo "  synthesis of the mutant failed"
    undecided+=("$name")
    continue
  fi
  if cmp -s "$dir/synth/$top.v" $out/original/synth/$top.v; then
    echo "  note: the mutant's netlist is the original's, so only the reverse direction reads the mutant"
  fi

  # Check the mutant's netlist against the original RTL, then the original netlist against the mutant RTL
  forward=0
  reverse=0
  compare "$name" forward $out/reference.f "$dir/synth" "$dir/forward" || forward=$?
  compare "$name" reverse "$dir/synth/files.f" $out/original/synth "$dir/reverse" || reverse=$?
  if [ $forward = 0 ] && [ $reverse = 0 ]; then
    echo "  $name: equivalent at the ports, both ways"
    proved+=("$name")
  elif [ $forward = 1 ] || [ $reverse = 1 ]; then
    echo "  $name: not equivalent"
    refuted+=("$name")
  else
    echo "  $name: no proof"
    undecided+=("$name")
  fi
done

# Print the results
echo
printf '%-14s %-8s %4s %6s  %s\n' patch check exit time verdict
for line in "${results[@]}"; do
  read -r name direction code seconds verdict <<< "$line"
  printf '%-14s %-8s %4s %5ss  %s\n' "$name" "$direction" "$code" "$seconds" "$verdict"
done
echo "proved ${#proved[@]}, not equivalent ${#refuted[@]}, undecided ${#undecided[@]}"

# Pass a self-test only when every planted fault is found, and a proof run only when every mutant is proved
if [ $selftest = 1 ]; then
  if [ ${#refuted[@]} = ${#patches[@]} ]; then
    echo "SELFTEST PASS: every planted fault was found not equivalent"
    exit 0
  fi
  echo "SELFTEST FAIL: a planted fault was not found"
  exit 1
fi
if [ ${#proved[@]} = ${#patches[@]} ]; then
  echo "PROOFS PASS"
  exit 0
fi
echo "PROOFS FAIL: ${refuted[*]:-} ${undecided[*]:-}"
exit 1
