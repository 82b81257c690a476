#!/usr/bin/env bash
# RTL mutations against the engine testbench

set -uo pipefail
cd "$(dirname "$0")/../.."

# Options: the sources to mutate (a folder with rtl/, model/, tb/ and tests/ring/), the cases and the build folder
cases=tests/cases/bench_mutations
out=build/bench_mutations
source=.
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1; shift ;;
    --source) source=${2:?--source needs a folder}; shift 2 ;;
    --cases) cases=${2:?--cases needs a folder}; shift 2 ;;
    --out) out=${2:?--out needs a folder}; shift 2 ;;
    --*) echo "unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
    *) break ;;
  esac
done
if [ $selftest -eq 1 ]; then
  cases=$cases/selftest
  out=$out/selftest
fi
for folder in "$source/rtl" "$source/model" "$source/tb" "$source/tests/ring" "$cases"; do
  if [ ! -d "$folder" ]; then
    echo "no folder $folder"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Mutations named on the command line, or every one
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  for file in "$cases"/*.txt; do
    names+=("$(basename "$file" .txt)")
  done
  mapfile -t names < <(printf '%s\n' "${names[@]}" | sort -V)
fi
mkdir -p "$out"

field() {
  sed -n "s/^$2: *//p" "$1" | head -n 1
}

# Copy the sources that both benches read
copy_sources() {
  rm -rf "$1"
  mkdir -p "$1/tests"
  cp -r "$source/rtl" "$source/model" "$source/tb" "$1/"
  cp -r "$source/tests/ring" "$1/tests/"
}

# Replace the original text with the mutated text, and print how often the original stood in the file
apply_mutation() {
  python3 - "$1" "$2" <<'PYTHON'
import sys

case, scratch = sys.argv[1], sys.argv[2]
lines = open(case).read().split("\n")
if lines[-1] == "":
    lines.pop()
fields = {}
for index, line in enumerate(lines):
    if line == "original:":
        break
    key, _, value = line.partition(":")
    fields[key] = value.strip()
middle = lines.index("mutated:")
original = "\n".join(lines[index + 1:middle])
mutated = "\n".join(lines[middle + 1:])
path = scratch + "/" + fields["file"]
text = open(path).read()
count = text.count(original)
if count == 1:
    open(path, "w").write(text.replace(original, mutated))
print(count)
PYTHON
}

# Run the top testbench in a copy and print the runs that failed, or "build"
top_failures() {
  "$1/tb/run.sh" > "$1/top.log" 2>&1
  if grep -q '^build failed' "$1/top.log"; then
    echo build
    return
  fi
  if ! grep -q '^[0-9]* runs, [0-9]* failed' "$1/top.log"; then
    echo "no-summary"
    return
  fi
  sed -n 's/^test=\([a-z_]*\)[^ ]* *FAIL .*/\1/p' "$1/top.log" | paste -sd ' ' -
}

# Add the phase in which each failing run stopped, for runs that have phases
with_phases() {
  local scratch=$1 run log phase
  shift
  for run in "$@"; do
    log=$(ls "$scratch"/build/bench/test_"$run"*.log 2>/dev/null | head -n 1)
    phase=$(sed -n 's/^\[[0-9]*\] phase \([a-z_]*\)$/\1/p' "${log:-/dev/null}" | tail -n 1)
    printf '%s%s\n' "$run" "${phase:+ ($phase)}"
  done | paste -sd ',' - | sed 's/,/, /g'
}

# Run the ring unit bench in a copy and print how many of its items failed
ring_failures() {
  "$1/tests/ring/run.sh" > "$1/ring.log" 2>&1
  local counts items_passed items_failed
  counts=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$1/ring.log" | tail -n 1)
  if [ -z "$counts" ]; then
    echo "no-summary"
    return
  fi
  read -r items_passed items_failed <<< "$counts"
  echo "$items_failed of $((items_passed + items_failed))"
}

# Check the unchanged sources first, since a run that fails there says nothing about a mutation
if [ $selftest -eq 0 ]; then
  echo "unmutated sources: top testbench and ring unit bench"
  copy_sources "$out/unmutated"
  clean_top=$(top_failures "$out/unmutated")
  clean_ring=$(ring_failures "$out/unmutated")
  if [ -n "$clean_top" ] || [ "${clean_ring%% *}" != 0 ]; then
    echo "unmutated sources fail: top runs '${clean_top}', ring unit bench ${clean_ring} items"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "unmutated sources: every top run and ring unit bench item passes"
fi

summary=$out/summary.txt
printf '%-8s %-26s %-48s %s\n' mutation file "top runs that fail" "ring unit bench" > "$summary"
passed=0
failed=0
for name in "${names[@]}"; do
  case_file=$cases/$name.txt
  if [ ! -f "$case_file" ]; then
    echo "$name: no case file $case_file"
    failed=$((failed + 1))
    continue
  fi
  file=$(field "$case_file" file)
  must_fail=$(field "$case_file" "must fail")
  ring_bench=$(field "$case_file" "ring bench")
  scratch=$out/$name
  echo "$name: $(field "$case_file" change) ($file)"

  # Apply the mutation to a fresh copy
  copy_sources "$scratch"
  count=$(apply_mutation "$case_file" "$scratch")
  if [ "$count" != 1 ]; then
    echo "  MUTATION FAIL: the original text stands ${count:-no} times in $file, not once"
    printf '%-8s %-26s %-48s %s\n' "$name" "$file" "not applied (${count:-?} matches)" "-" >> "$summary"
    failed=$((failed + 1))
    continue
  fi

  # Run the benches
  top=$(top_failures "$scratch")
  shown=${top:-none}
  if [ -n "$top" ] && [ "$top" != build ] && [ "$top" != no-summary ]; then
    shown=$(with_phases "$scratch" $top)
  fi
  echo "  top runs that fail: $shown"
  ring="not run"
  if [ "$ring_bench" = yes ]; then
    ring=$(ring_failures "$scratch")
    echo "  ring unit bench items that fail: $ring"
  fi
  printf '%-8s %-26s %-48s %s\n' "$name" "$file" "$shown" "$ring" >> "$summary"

  # Judge: caught by some run, by every run that must fail, and by the ring bench where it must
  problems=""
  if [ "$top" = no-summary ] || [ "$ring" = no-summary ]; then
    problems="a bench gave no summary; "
  fi
  if [ -z "$top" ] && { [ "$ring" = "not run" ] || [ "${ring%% *}" = 0 ]; }; then
    problems="${problems}no run caught it; "
  fi
  if [ "$top" != build ]; then
    for run in $must_fail; do
      case " $top " in
        *" $run "*) ;;
        *) problems="${problems}run $run passed; " ;;
      esac
    done
  fi
  if [ "$ring_bench" = yes ] && [ "${ring%% *}" = 0 ]; then
    problems="${problems}the ring unit bench passed; "
  fi
  if [ -z "$problems" ]; then
    echo "  MUTATION PASS"
    passed=$((passed + 1))
  else
    echo "  MUTATION FAIL: ${problems%; }"
    failed=$((failed + 1))
  fi
done

echo "summary in $summary"
cat "$summary"

# The self-test passes when every planted case is reported as a failure
if [ $selftest -eq 1 ]; then
  if [ $passed -eq 0 ] && [ $failed -eq ${#names[@]} ]; then
    echo "SELFTEST PASS: all $failed planted cases were reported"
    exit 0
  fi
  echo "SELFTEST FAIL: $passed of ${#names[@]} planted cases were accepted"
  exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
