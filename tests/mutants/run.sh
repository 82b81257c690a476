#!/usr/bin/env bash
# Cone proofs of the surviving mutants

set -euo pipefail
cd "$(dirname "$0")/../.."

out=$(realpath -m "${MUTANTS_DIR:-build/mutants}")
solver=${PROOF_SOLVER:-yices}
wall=${PROOF_WALL:-1800}
lane_depth=${LANE_DEPTH:-40}
fetch_depth=${FETCH_DEPTH:-8}
harness=tests/mutants
lane_rtl="rtl/ceq_pkg.sv rtl/ceq_lane_booth.sv rtl/ceq_lane_csa.sv rtl/ceq_lane_dot.sv rtl/ceq_lane_product.sv rtl/ceq_lane_round.sv rtl/ceq_lane_slicer.sv rtl/ceq_lane.sv"

# Pick the patches: every survivor, or the planted faults under --selftest
selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
if [ $# -gt 0 ]; then
  patches=("$@")
elif [ $selftest = 1 ]; then
  patches=(tests/cases/survivors/killed.patch tests/cases/survivors/lane_fault.patch tests/cases/survivors/fetch_fault.patch)
else
  patches=(tests/cases/survivors/survivor_*.patch)
fi
if [ ${#patches[@]} = 0 ] || [ ! -f "${patches[0]}" ]; then
  echo "no patches to prove"
  exit 1
fi
for tool in yosys sby "yosys-smtbmc"; do
  if ! command -v $tool > /dev/null; then
    echo "$tool is not installed"
    exit 1
  fi
done
mkdir -p "$out"

# Run one sby job and print its verdict: PASS, FAIL (a counterexample) or anything else
run_sby() {
  local job=$1
  local start=$SECONDS
  local verdict
  (cd "$(dirname "$job")" && timeout $((wall + 60)) sby -f "$(basename "$job")" > "${job%.sby}.log" 2>&1) || true
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "${job%.sby}.log" | tail -1)
  echo "${verdict:-NONE} $((SECONDS - start))"
}

# List the registers of the two lanes that are equal by induction from one power-up state
# Every register of the mutated lane is first taken to equal its namesake, and its readers are moved over. A pair
# stays only while both registers then have one next-state net, so the pairs that remain hold in every cycle. The
# registers named in the second argument are moved over as well, without being checked.
pair_registers() {
  local base=$1 moved=$2 work=$3
  local iteration register
  mkdir -p "$work"
  {
    cat "$base"
    echo 'tee -q -o registers.txt select -list t:$*dff* %x:+[Q] t:$*dff* %d'
    echo 'tee -q -o cells.txt select -list t:$*dff*'
  } > "$work/list.ys"
  (cd "$work" && yosys -q list.ys > list.log 2>&1) || { tail -5 "$work/list.log"; return 1; }
  sed -n 's|^lane_cone/u_original\.||p' "$work/registers.txt" | sort > "$work/original.txt"
  sed -n 's|^lane_cone/u_mutant\.||p' "$work/registers.txt" | sort > "$work/mutant.txt"
  comm -12 "$work/original.txt" "$work/mutant.txt" | grep -vxF -f <(echo "$moved" | tr ' ' '\n' | grep .) > "$work/pairs.txt" || true

  # Make sure that every register is found by its cell name, since the merges are read by name
  sed -n 's|^lane_cone/\$driver\$u_original\.\([A-Za-z0-9_]*\).*|\1|p' "$work/cells.txt" | sort -u > "$work/original_cells.txt"
  sed -n 's|^lane_cone/\$driver\$u_mutant\.\([A-Za-z0-9_]*\).*|\1|p' "$work/cells.txt" | sort -u > "$work/mutant_cells.txt"
  if [ ! -s "$work/pairs.txt" ] || [ -n "$(comm -23 "$work/pairs.txt" "$work/original_cells.txt")" ] || [ -n "$(comm -23 "$work/pairs.txt" "$work/mutant_cells.txt")" ]; then
    echo "  the register cells are not named after their registers, so the pairs cannot be judged"
    return 1
  fi
  sed -n 's|^lane_cone/\$driver\$u_mutant\.||p' "$work/cells.txt" | sort -u > "$work/mutant_flops.txt"
  for iteration in $(seq 1 20); do
    {
      cat "$base"
      for register in $(cat "$work/pairs.txt") $moved; do
        echo "connect -set u_mutant.$register u_original.$register"
      done
      echo "debug opt_merge"
    } > "$work/merge.ys"
    (cd "$work" && yosys merge.ys > merge.log 2>&1) || { tail -5 "$work/merge.log"; return 1; }

    # Keep a register only if each of its flops merged with its namesake in the original
    sed -n "s/^ *Cell \`\(.*\)' is identical to cell \`\(.*\)'\.$/\1 \2/p" "$work/merge.log" |
      awk '{
        original = $1; mutant = $2
        if (original ~ /^\$driver\$u_mutant\./) { original = $2; mutant = $1 }
        if (sub(/^\$driver\$u_original\./, "", original) && sub(/^\$driver\$u_mutant\./, "", mutant) && original == mutant) print mutant
      }' | sort -u > "$work/merged.txt"
    comm -23 "$work/mutant_flops.txt" "$work/merged.txt" | sed 's/[.[].*//' | sort -u > "$work/apart.txt"
    comm -23 "$work/pairs.txt" "$work/apart.txt" > "$work/kept.txt"
    if cmp -s "$work/kept.txt" "$work/pairs.txt"; then
      return 0
    fi
    cp "$work/kept.txt" "$work/pairs.txt"
  done
  echo "the register pairs did not settle"
  return 1
}

# Write an sby job for the lane harness
write_lane_job() {
  local job=$1 mode=$2 depth=$3 parameters=$4 pairs=$5 engine=$6
  local file register
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo "timeout $wall"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_slang ceq_pkg.sv ceq_lane_booth.sv ceq_lane_csa.sv ceq_lane_dot.sv ceq_lane_product.sv ceq_lane_round.sv ceq_lane_slicer.sv ceq_lane.sv ceq_lane_mutant.sv lane_cone.sv --top lane_cone $parameters"
    echo "prep -top lane_cone"
    echo "flatten"
    echo "memory_map"
    echo "opt_clean"
    for register in $(cat "$pairs"); do
      echo "connect -set u_mutant.$register u_original.$register"
    done
    echo "opt_merge"
    echo "select -assert-count 2 w:u_original.rounded_real w:u_original.rounded_imag"
    echo "cutpoint w:u_original.rounded_real w:u_original.rounded_imag"
    echo "opt_clean"
    echo "stat"
    echo
    echo "[files]"
    for file in $lane_rtl; do
      echo "$PWD/$file"
    done
    echo "$dir/cone/ceq_lane_mutant.sv"
    echo "$PWD/$harness/lane_cone.sv"
  } > "$job"
}

# Write the yosys front end that the pairing reads
write_lane_base() {
  local base=$1 parameters=$2
  local file files=""
  for file in $lane_rtl; do
    files="$files $PWD/$file"
  done
  {
    echo "read_slang$files $dir/cone/ceq_lane_mutant.sv $PWD/$harness/lane_cone.sv --top lane_cone $parameters"
    echo "prep -top lane_cone"
    echo "flatten"
    echo "memory_map"
    echo "opt_clean"
  } > "$base"
}

# Prove a mutant of the lane on the lane's own ports
prove_lane() {
  local cone=$dir/cone
  sed 's/^module ceq_lane$/module ceq_lane_mutant/' "$dir/rtl/ceq_lane.sv" > "$cone/ceq_lane_mutant.sv"
  if ! grep -q '^module ceq_lane_mutant$' "$cone/ceq_lane_mutant.sv" || ! grep -q 'parameter bit MUTANT' "$cone/ceq_lane_mutant.sv"; then
    echo "  the mutated lane has no MUTANT parameter to select it"
    return 3
  fi

  # Pair the registers of the mutated lane with the original's
  local parameters="-G MUTANT=1 -G EVERY_OUTPUT=0"
  write_lane_base "$cone/base.ys" "$parameters"
  pair_registers "$cone/base.ys" "" "$cone/pairs" || return 3
  echo "  registers shared by induction: $(wc -l < "$cone/pairs/pairs.txt"), apart: $(tr '\n' ' ' < "$cone/pairs/apart.txt")"

  # Check that the products are the same logic of their operands in both lanes
  write_lane_base "$cone/products.ys" "-G MUTANT=1 -G EVERY_OUTPUT=1"
  pair_registers "$cone/products.ys" "cross_real_digits cross_imag_digits gram_first_level gram_second_level" "$cone/products" || return 3
  if grep -qxE 'cross_product|gram_product' "$cone/products/apart.txt"; then
    echo "  the products are not the same logic of their operands: $(tr '\n' ' ' < "$cone/products/apart.txt")"
    return 1
  fi
  echo "  products: the same logic of their operands in both lanes"

  # Prove the outputs that the engine reads by induction
  write_lane_job "$cone/lane.sby" prove "$lane_depth" "$parameters" "$cone/pairs/pairs.txt" "smtbmc $solver"
  read -r verdict seconds <<< "$(run_sby "$cone/lane.sby")"
  echo "  lane 0, mutated: $verdict in $seconds s (k-induction, depth $lane_depth, $solver)"
  results+=("$name lane-0 $verdict $seconds")
  case $verdict in
    PASS) ;;
    FAIL) grep -m 3 'failed assertion' "$cone/lane.log" | sed 's/^.*summary: */  /' || true; return 1 ;;
    *) return 2 ;;
  esac

  # Show that the assumptions leave traffic and the mutation reachable
  write_lane_job "$cone/cover.sby" cover 48 "$parameters" "$cone/pairs/pairs.txt" "smtbmc $solver"
  read -r verdict seconds <<< "$(run_sby "$cone/cover.sby")"
  echo "  lane 0, covers: $verdict in $seconds s"
  results+=("$name cover $verdict $seconds")
  [ "$verdict" = PASS ] || return 2

  # Check lanes 1 and 2, which take the patched module with MUTANT low
  parameters="-G MUTANT=0 -G EVERY_OUTPUT=1"
  write_lane_base "$cone/plain.ys" "$parameters"
  pair_registers "$cone/plain.ys" "" "$cone/plain" || return 3
  if [ -s "$cone/plain/apart.txt" ]; then
    echo "  the patched lane with MUTANT low differs from the original: $(tr '\n' ' ' < "$cone/plain/apart.txt")"
    return 1
  fi
  write_lane_job "$cone/plain.sby" prove 4 "$parameters" "$cone/plain/pairs.txt" "smtbmc $solver"
  read -r verdict seconds <<< "$(run_sby "$cone/plain.sby")"
  echo "  lanes 1 and 2, MUTANT low: $verdict in $seconds s, every register shared"
  results+=("$name lanes-1-2 $verdict $seconds")
  case $verdict in
    PASS) return 0 ;;
    FAIL) return 1 ;;
    *) return 2 ;;
  esac
}

# Write the fetch enables as a module, from the engine's own lines
write_enables() {
  local source=$1 side=$2 file=$3
  local fetch_line bin_line
  fetch_line=$(grep -E '^\s*assign fetch_enable = .*;$' "$source" || true)
  bin_line=$(grep -E '^\s*assign bin_enable = .*;$' "$source" || true)
  if [ "$(echo "$fetch_line" | grep -c .)" != 1 ] || [ "$(echo "$bin_line" | grep -c .)" != 1 ]; then
    echo "  $source has no single line for each fetch enable"
    return 1
  fi
  cat > "$file" <<MODULE
// Fetch enables of the $side engine

module fetch_enables_$side (
  input  logic fetch_active,
  input  logic stall,
  input  logic rst_n,
  input  logic bin_write,
  input  logic fetch_read,
  output logic fetch_enable,
  output logic bin_enable
);

$fetch_line
$bin_line

endmodule
MODULE
}

# Write an sby job for the fetch harness
write_fetch_job() {
  local job=$1 mode=$2 depth=$3
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo "multiclock on"
    echo "timeout $wall"
    echo
    echo "[engines]"
    echo "smtbmc $solver"
    echo
    echo "[script]"
    echo "read_verilog -formal clock_steps.v"
    echo "read_slang ceq_pkg.sv ceq_clock_gate.sv clock_gate_cell.sv bin_buffer_read.sv ceq_bin_fetch.sv ceq_bin_fetch_mutant.sv fetch_enables_original.sv fetch_enables_mutant.sv fetch_cone.sv --top fetch_cone --extern-modules"
    echo "prep -top fetch_cone"
    echo "flatten"
    echo "opt_clean"
    echo "stat"
    echo
    echo "[files]"
    echo "$PWD/$harness/clock_steps.v"
    echo "$PWD/rtl/ceq_pkg.sv"
    echo "$PWD/rtl/ceq_clock_gate.sv"
    echo "$PWD/$harness/clock_gate_cell.sv"
    echo "$PWD/$harness/bin_buffer_read.sv"
    echo "$PWD/rtl/ceq_bin_fetch.sv"
    echo "$dir/cone/ceq_bin_fetch_mutant.sv"
    echo "$dir/cone/fetch_enables_original.sv"
    echo "$dir/cone/fetch_enables_mutant.sv"
    echo "$PWD/$harness/fetch_cone.sv"
  } > "$job"
}

# Prove a mutant of the fetch or its enables on the fetch's ports and the bin buffers' accesses
prove_fetch() {
  local cone=$dir/cone
  sed 's/^module ceq_bin_fetch$/module ceq_bin_fetch_mutant/' "$dir/rtl/ceq_bin_fetch.sv" > "$cone/ceq_bin_fetch_mutant.sv"
  write_enables rtl/ceq_engine.sv original "$cone/fetch_enables_original.sv" || return 3
  write_enables "$dir/rtl/ceq_engine.sv" mutant "$cone/fetch_enables_mutant.sv" || return 3
  echo "  fetch enable, original: $(grep 'assign fetch_enable' "$cone/fetch_enables_original.sv" | sed 's/^ *assign //')"
  echo "  fetch enable, mutant:   $(grep 'assign fetch_enable' "$cone/fetch_enables_mutant.sv" | sed 's/^ *assign //')"

  # Prove by induction, then show the covers
  write_fetch_job "$cone/fetch.sby" prove "$fetch_depth"
  read -r verdict seconds <<< "$(run_sby "$cone/fetch.sby")"
  echo "  fetch: $verdict in $seconds s (k-induction, depth $fetch_depth half cycles, $solver)"
  results+=("$name fetch $verdict $seconds")
  case $verdict in
    PASS) ;;
    FAIL) grep -m 3 'failed assertion' "$cone/fetch.log" | sed 's/^.*summary: */  /' || true; return 1 ;;
    *) return 2 ;;
  esac
  write_fetch_job "$cone/cover.sby" cover 24
  read -r verdict seconds <<< "$(run_sby "$cone/cover.sby")"
  echo "  fetch, covers: $verdict in $seconds s"
  results+=("$name cover $verdict $seconds")
  [ "$verdict" = PASS ] || return 2
  return 0
}

results=()
proved=()
refuted=()
undecided=()
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  dir=$out/$name
  echo "$name: $(head -1 "$patch" | sed 's/^# *//')"

  # Copy the RTL and plant the mutant
  rm -rf "$dir"
  mkdir -p "$dir/cone"
  cp -r rtl "$dir/rtl"
  if ! patch -d "$dir" -p1 --batch --forward --no-backup-if-mismatch --quiet < "$patch" > "$dir/patch.log" 2>&1; then
    cat "$dir/patch.log"
    echo "  the patch does not apply"
    undecided+=("$name")
    continue
  fi
  changed=$(diff -rq rtl "$dir/rtl" | awk '{print $2}' | xargs -r -n 1 basename | sort | tr '\n' ' ' || true)
  engine_lines=$(diff rtl/ceq_engine.sv "$dir/rtl/ceq_engine.sv" | grep '^[<>]' | sed 's/^[<>] *//' || true)
  echo "  changed: ${changed:-nothing}"

  # Choose the cone that holds the change
  cone=none
  case "$changed" in
    "ceq_engine.sv ceq_lane.sv " | "ceq_lane.sv ")
      if [ -z "$engine_lines" ] || ! echo "$engine_lines" | grep -qvE '^ceq_lane (#\(\.MUTANT\(l == 0\)\) )?u_lane \($'; then
        cone=lane
      fi
      ;;
    "ceq_engine.sv " | "ceq_bin_fetch.sv " | "ceq_bin_fetch.sv ceq_engine.sv ")
      if [ -z "$engine_lines" ] || ! echo "$engine_lines" | grep -qvE '^assign (fetch_enable|bin_enable) = '; then
        cone=fetch
      fi
      ;;
  esac
  if [ $cone = none ]; then
    echo "  $name: the change lies outside the lane and fetch cones, so it is not proved here"
    undecided+=("$name")
    continue
  fi

  # Prove it on its cone
  echo "  cone: $cone"
  status=0
  if [ $cone = lane ]; then
    prove_lane || status=$?
  else
    prove_fetch || status=$?
  fi
  case $status in
    0) echo "  $name: proved equivalent on the $cone cone"; proved+=("$name") ;;
    1) echo "  $name: not equivalent on the $cone cone"; refuted+=("$name") ;;
    *) echo "  $name: no proof"; undecided+=("$name") ;;
  esac
done

# Print the results
echo
printf '%-14s %-10s %-8s %6s\n' patch job verdict time
for line in "${results[@]}"; do
  read -r name job verdict seconds <<< "$line"
  printf '%-14s %-10s %-8s %5ss\n' "$name" "$job" "$verdict" "$seconds"
done
echo "proved ${#proved[@]}, not equivalent ${#refuted[@]}, undecided ${#undecided[@]}"

# Pass a self-test only when each cone fault has a counterexample and nothing is proved
if [ $selftest = 1 ]; then
  faults=0
  for name in "${refuted[@]}"; do
    case $name in
      lane_fault | fetch_fault) faults=$((faults + 1)) ;;
    esac
  done
  if [ ${#proved[@]} = 0 ] && [ $faults = 2 ]; then
    echo "SELFTEST PASS: both cone faults have counterexamples, and no planted fault was proved"
    exit 0
  fi
  echo "SELFTEST FAIL: a planted fault was proved or was not refuted"
  exit 1
fi
if [ ${#proved[@]} = ${#patches[@]} ]; then
  echo "PROOFS PASS"
  exit 0
fi
echo "PROOFS FAIL: ${refuted[*]:-} ${undecided[*]:-}"
exit 1
