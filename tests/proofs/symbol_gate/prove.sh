#!/bin/bash
# Usage: prove.sh PATCH OUT_DIR TASK
set -euo pipefail

patch_file=$(realpath "$1")
out=$2
task=$3
here=$(dirname "$(realpath "$0")")
root=$(realpath "$here/../../..")

rm -rf "$out"
mkdir -p "$out/src"
out=$(realpath "$out")

# SOURCES
for file in mimo_pkg.sv clock_gate.sv tile_control.sv tile_filter.sv tile_error.sv tile_gradient.sv mimo_tile.sv; do
  cp "$root/rtl/$file" "$out/src/"
done
cp "$root/tests/cells/clock_gates.v" "$here/miter.sv" "$here/clock.v" "$out/src/"
cp "$here/symbol_gate.sby" "$out/"

# MUTATED COPY
# The copy keeps the tile's other modules and takes its own names for the top and the control.
patch --quiet -o "$out/src/tile_control_patched.sv" "$root/rtl/tile_control.sv" < "$patch_file"
sed 's/^module tile_control (/module tile_control_mutant (/' "$out/src/tile_control_patched.sv" > "$out/src/tile_control_mutant.sv"
sed -e 's/^module mimo_tile$/module mimo_tile_mutant/' -e 's/^  tile_control u_control (/  tile_control_mutant u_control (/' \
  "$root/rtl/mimo_tile.sv" > "$out/src/mimo_tile_mutant.sv"
rm "$out/src/tile_control_patched.sv"
grep -q '^module tile_control_mutant (' "$out/src/tile_control_mutant.sv"
grep -q '^module mimo_tile_mutant$' "$out/src/mimo_tile_mutant.sv"
grep -q '^  tile_control_mutant u_control (' "$out/src/mimo_tile_mutant.sv"
if cmp -s "$root/rtl/tile_control.sv" <(sed 's/tile_control_mutant/tile_control/' "$out/src/tile_control_mutant.sv"); then
  echo "the patch changed nothing"
  exit 1
fi

# CLOCK GATES AS ENABLES
# The enable tasks read a flat model in which each gated register loads on the free clock when its
# gate's enable was high, as the gate's latch passes the clock then. Every step is then one cycle.
files="mimo_pkg.sv clock_gates.v clock_gate.sv tile_control.sv tile_filter.sv tile_error.sv tile_gradient.sv mimo_tile.sv"
files="$files tile_control_mutant.sv mimo_tile_mutant.sv miter.sv"
for variant in bmc step; do
  defines="-D FREE_CLOCK -D FLUSHING_RESET"
  if [ "$variant" = step ]; then
    defines="$defines -D INDUCTION_STEP"
  fi
  (cd "$out/src" && yosys -q -l "../flat_$variant.log" -p "read_slang $defines --top symbol_gate_miter $files; \
    prep -flatten -top symbol_gate_miter; opt_clean -purge; write_rtlil ../flat_$variant.il")
  python3 "$here/gates_to_enables.py" "$out/flat_$variant.il" "$out/enabled_$variant.il"
done

# PROOF
# Only a PASS line from the prover counts, so a time-out, an error or an undecided induction fails.
# The tasks outputs and *_bmc are bounded searches and *_step an induction step without its base, so
# a pass of one of them alone is no proof.
cd "$out"
start=$(date +%s)
status=0
timeout 3600 sby -f symbol_gate.sby "$task" > sby.log 2>&1 || status=$?
echo "seconds: $(( $(date +%s) - start ))" >> sby.log
tail -n 4 sby.log
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' sby.log; then
  case "$task" in
    outputs|*_bmc|*_step)
      echo "PART PASS, NO PROOF ON ITS OWN"
      exit 2
      ;;
  esac
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
  exit 1
fi
