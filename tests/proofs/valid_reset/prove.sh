#!/bin/bash
# Usage: prove.sh proofs|controls OUT_DIR
set -euo pipefail

set_name=$1
out=$2
here=$(dirname "$(realpath "$0")")
root=$(realpath "$here/../../..")

case "$set_name" in
  proofs)
    parts="joins tile tile_clocks tile_valids tile_cover reset reset_zero reset_cover tree tree_cover"
    ;;
  controls)
    parts="joins_read tile_cover_held tile_clocks_short tile_valids_short tile_core_short tile_free_window reset_short reset_window_core tree_free_valid"
    ;;
  *)
    echo "unknown set $set_name"
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out/src"
out=$(realpath "$out")

# SOURCES
for file in mimo_pkg.sv clock_gate.sv sync_2ff.sv reset_ctrl.sv input_stage.sv gradient_tree.sv tile_control.sv; do
  cp "$root/rtl/$file" "$out/src/"
done
cp "$root/tests/cells/clock_gates.v" "$here/clock.v" "$here/tile.sv" "$here/reset.sv" "$here/tree.sv" "$out/src/"
cp "$here/valid_reset.sby" "$out/"

# MUTATED COPY
patch --quiet -o "$out/src/tile_control_patched.sv" "$root/rtl/tile_control.sv" < "$here/valid_unreset.patch"
sed 's/^module tile_control (/module tile_control_mutant (/' "$out/src/tile_control_patched.sv" > "$out/src/tile_control_mutant.sv"
rm "$out/src/tile_control_patched.sv"
grep -q '^module tile_control_mutant (' "$out/src/tile_control_mutant.sv"
if cmp -s "$root/rtl/tile_control.sv" <(sed 's/tile_control_mutant/tile_control/' "$out/src/tile_control_mutant.sv"); then
  echo "the patch changed nothing"
  exit 1
fi

# TOP CONNECTIONS
# The top is read with its hierarchy, as written or with a second reader of the gradient valid.
top_files=$(python3 "$root/scripts/design_json.py" "$root/designs/satinwood_mimo.json" files | tr '\n' ' ')
join_parts() {
  local name=$1
  local directory=$out/$name
  mkdir -p "$directory/rtl"
  for file in $top_files; do
    cp "$root/$file" "$directory/rtl/"
  done
  if [ "$name" = joins_read ]; then
    patch --quiet -d "$directory" -p1 < "$here/gradient_valid_read.patch"
  fi
  (cd "$directory" && yosys -q -l yosys.log -p "read_slang --keep-hierarchy $(for file in $top_files; do echo -n "rtl/$(basename "$file") "; done) \
    $root/tests/cells/clock_gates.v --top satinwood_mimo; hierarchy -top satinwood_mimo; write_json top.json")
  python3 "$here/joins.py" "$directory/top.json"
}

# PARTS
# A proof part passes only on the prover's PASS line and a control only on a counterexample, so a
# time-out, an error or an undecided run fails either way.
failed=0
printf '%-20s %-8s %s\n' part result seconds > "$out/results.txt"
for part in $parts; do
  start=$(date +%s)
  status=0
  case "$part" in
    joins*)
      join_parts "$part" > "$out/$part.log" 2>&1 || status=$?
      if grep -q '^JOINS PASS$' "$out/$part.log"; then
        result=PASS
      elif grep -q '^JOINS FAIL$' "$out/$part.log"; then
        result=FAIL
      else
        result=ERROR
      fi
      ;;
    *)
      (cd "$out" && timeout 1800 sby -f valid_reset.sby "$part") > "$out/$part.log" 2>&1 || status=$?
      if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/$part.log"; then
        result=PASS
      elif [ "$status" -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' "$out/$part.log" \
          && grep -q 'failed assertion\|unreached cover statement' "$out/$part.log"; then
        result=FAIL
      else
        result=ERROR
      fi
      ;;
  esac
  seconds=$(( $(date +%s) - start ))
  printf '%-20s %-8s %s\n' "$part" "$result" "$seconds" >> "$out/results.txt"
  echo "$part: $result in $seconds s"
  grep -h 'failed assertion\|unreached cover statement' "$out/$part.log" | sed 's/^.*summary: *//' | sort -u || true
  if { [ "$set_name" = proofs ] && [ "$result" != PASS ]; } || { [ "$set_name" = controls ] && [ "$result" != FAIL ]; }; then
    failed=1
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "VALID RESET $set_name PASS"
else
  echo "VALID RESET $set_name FAIL"
  exit 1
fi
