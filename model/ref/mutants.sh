#!/bin/sh
# Plants one bug at a time in a copy of the model and expects the unit tests to fail.
# usage: model/ref/mutants.sh [build directory], run from the repository root
set -u

source_dir=model/ref
work=${1:-build/refmodel}/mutants
status=0

# unmutated objects
mkdir -p "$work/base"
for unit in mce_model mce_checker mce_integrity test_model test_integrity; do
  g++ -std=c++17 -O2 -I$source_dir -c $source_dir/$unit.cpp -o "$work/base/$unit.o" || exit 1
done

mutant() {
  name=$1 file=$2 from=$3 to=$4
  unit=${file%.cpp}
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp $source_dir/$file "$work/$name/"

  if ! python3 -c '
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
' "$work/$name/$file" "$from" "$to"; then
    echo "not applied  $name"
    status=1
    return
  fi

  objects=""
  for other in mce_model mce_checker mce_integrity; do
    [ "$other" = "$unit" ] || objects="$objects $work/base/$other.o"
  done
  if ! g++ -std=c++17 -O2 -I$source_dir -c "$work/$name/$file" -o "$work/$name/$unit.o" ||
     ! g++ "$work/$name/$unit.o" $objects "$work/base/test_model.o" -o "$work/$name/test_model" ||
     ! g++ "$work/$name/$unit.o" $objects "$work/base/test_integrity.o" -o "$work/$name/test_integrity"; then
    echo "no build     $name"
    status=1
    return
  fi

  if "$work/$name/test_model" > "$work/$name/test_model.log" 2>&1 &&
     "$work/$name/test_integrity" > "$work/$name/test_integrity.log" 2>&1; then
    echo "MISSED       $name"
    status=1
  else
    echo "caught       $name  ($(grep -h '^FAIL' "$work/$name"/*.log | head -1))"
  fi
}

mutant cancel-quantity mce_model.cpp \
  "  uint32_t quantity = order.remaining;" \
  "  uint32_t quantity = order.quantity;"
mutant prorata-remainder-last mce_model.cpp \
  "        second[i] = 1;" \
  "        second[level.queue.size() - 1 - i] = 1;"
mutant fill-at-limit-price mce_model.cpp \
  "fill_level(order, book, opposite[size_t(step.index)], step.price, step.quantity);" \
  "fill_level(order, book, opposite[size_t(step.index)], item.price, step.quantity);"
mutant gap-detail mce_model.cpp \
  "reject(s, RJ_SEQ_GAP, client_ref, session.expected);" \
  "reject(s, RJ_SEQ_GAP, client_ref, session.expected + 1);"
mutant band-move-unchecked mce_model.cpp \
  "      if (blocked) {" \
  "      if (false) {"
mutant ioc-rests mce_model.cpp \
  "  if (order.ioc) {" \
  "  if (false) {"
mutant journal-missed mce_model.cpp \
  "  if (killing) passive.traded_after_barrier = true;" \
  ""
mutant checker-order-free mce_checker.cpp \
  "      if (queue->second.front() != entry.first) {" \
  "      if (false) {"
mutant checker-word12-ignored mce_checker.cpp \
  "x.reason != r.reason || r.byte3 != 0 || x.word12 != r.word12)" \
  "x.reason != r.reason || r.byte3 != 0)"
mutant walk-total-unchecked mce_integrity.cpp \
  "    if (sum != total)" \
  "    if (false)"
mutant walk-back-link-unchecked mce_integrity.cpp \
  'add("queue", lane, level, n, "previous link "' \
  'if (false) add("queue", lane, level, n, "previous link "'
mutant walk-chain-link-unchecked mce_integrity.cpp \
  "        if (node.w0.chain_prev != previous)" \
  "        if (false)"
mutant silent-from-kill mce_model.cpp \
  "  if (in_lane_ && session.dropping && lane_ >= 0 && session.lane_killing[size_t(lane_)]) return;" \
  "  if (in_lane_ && session.dropping) return;"
mutant lane-bits-ignored mce_model.cpp \
  "  if (options_.tag_names_lane && int(id & 3) != geometry_.lane_of(item.instrument)) {" \
  "  if (false) {"
mutant checker-login-consumes mce_checker.cpp \
  "      if (r.word12 != r.sequence)" \
  "      if (r.word12 != r.sequence + 1)"
mutant walk-tag-lane-unchecked mce_integrity.cpp \
  "      if (int(node.w0.tag & 3) != lane)" \
  "      if (false)"
mutant completion-at-login mce_model.cpp \
  "      session.journal_reads = LANES;
      return;" \
  "      session.journal_reads = LANES;
      complete(s);
      return;"
mutant checker-completion-order-free mce_checker.cpp \
  "          if (other.second.summary && other.first < entry.first)" \
  "          if (false)"
mutant checker-pair-second-unchecked mce_checker.cpp \
  "match_walker_cancel(s, r.word8, r.reason, context) && match_walker_cancel(s, r.word12, r.reason, context);" \
  "match_walker_cancel(s, r.word8, r.reason, context);"
mutant checker-pair-any-cancel mce_checker.cpp \
  "    if (!e.walker || e.record.reason != reason) continue;" \
  "    if (e.record.type != REC_CANCEL) continue;"
mutant checker-block-last-unchecked mce_checker.cpp \
  "    for (size_t k = 0; k < count; k++)" \
  "    for (size_t k = 0; k + 1 < count; k++)"
mutant checker-block-gap-taken mce_checker.cpp \
  "      if (ids[k] != 0) return fail" \
  "      if (false) return fail"
mutant record-block-short mce_model.cpp \
  "    for (size_t k = 0; k < 4; k++) r.more[k] = be32(bytes + 16 + 4 * k);" \
  "    for (size_t k = 0; k < 4; k++) r.more[k] = 0;"

exit $status
