#!/bin/sh
# runs the walker testbench on copies of the rtl with one planted bug each, and once on a corrupted chain word;
# every run must fail with the message given
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/walker
out=${WALKER_OUT:-$root/build/walker}
status=0

plant() {
  name=$1 expect=$2 from=$3 to=$4
  dir=$out/plant/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  if ! grep -qF -- "$from" "$dir/rtl/core/mce_walker.sv"; then
    echo "$name: line not found"
    status=1
    return
  fi
  python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" \
    "$dir/rtl/core/mce_walker.sv" "$from" "$to"
  judge "$name" "$expect" env WALKER_RTL="$dir/rtl" WALKER_BUILD="$dir/obj" sh "$here/run.sh"
}

judge() {
  name=$1 expect=$2
  shift 2
  log=$out/plant/$name.log
  mkdir -p "$out/plant"
  if "$@" > "$log" 2>&1; then
    echo "$name: not detected"
    status=1
  elif ! grep -q "WALKER TESTS FAILED" "$log"; then
    echo "$name: did not build or run"
    status=1
  elif ! grep -qF -- "$expect" "$log"; then
    echo "$name: failed, but not with \"$expect\" (first: $(grep -m1 FAIL "$log" | cut -c1-100))"
    status=1
  else
    echo "$name: detected ($(grep -c FAIL "$log") failures, first: $(grep -m1 FAIL "$log" | cut -c1-100))"
  fi
}

plant read_limit_off_by_one "walker cancels read or being read and not taken" \
  "4'(queue_count[k]) + 4'(reads[k]) < 4'(QUEUE)" "4'(queue_count[k]) + 4'(reads[k]) <= 4'(QUEUE)"
plant end_before_answers "unanswered" \
  "if (unanswered[k] != '0 || queue_valid[k] || reads[k] != '0) lanes_quiet = 1'b0;" \
  "if (queue_valid[k] || reads[k] != '0) lanes_quiet = 1'b0;"
plant end_while_chain_active "cancels of chain" \
  "&& mode == '0 && inflight == '0" "&& inflight == '0"
plant no_backward_finish "cancels of chain" \
  "        next_mode   = M_BACKWARD;" "        next_mode   = M_IDLE;"
plant other_walkers_answers "on no chain" \
  "assign answered[k]    = busy && wa_valid[k] && wa[k].walker == WALKER;" \
  "assign answered[k]    = busy && wa_valid[k];"

# a chain word whose next link names a node of another chain
judge corrupt_chain_word "out of order on chain" env WALKER_PLANT=1 "$out/tb_0/tb_walker"
exit $status
