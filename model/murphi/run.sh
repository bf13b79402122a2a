#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool is not installed" >&2
    exit 1
  fi
done

mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
summary=$build/summary.txt
: > "$summary"
failures=0

# model and deadlock mode; the planted bugs are listed in each model
models=${MODELS:-"ownership:stuck pipeline:off link:stuck"}

# further settings that must pass, as model:constant:value
settings="ownership:MARK_AT_COMMIT:1 pipeline:QUARANTINE:1 pipeline:PARK:1"

# the verifiers run two threads, so the first error reported can be any of the
# listed consequences of a planted bug
expected() {
  case "$1:$2" in
    ownership:1) echo 'barrier acknowledgement the session does not expect|walker fault|walk done for a session that is not killing' ;;
    ownership:2) echo 'write granted to a node the lane does not hold|node freed twice' ;;
    ownership:3) echo 'walker read a (stale chain word|chain word that was never written)' ;;
    ownership:4) echo 'chase past the end of its price queue|level total negative|invariant "level totals" failed' ;;
    ownership:5) echo 'barrier acknowledgement the session does not expect|walk done for a session that is not killing' ;;
    ownership:6) echo 'walker read a (stale chain word|chain word that was never written)|invariant "ownership" failed' ;;
    ownership:7) echo '^deadlock$' ;;
    pipeline:1) echo 'invariant "queues, chains and totals" failed|chase past the end of its price queue|level total negative' ;;
    pipeline:2) echo 'stale image used|invariant "cache holds the latest image" failed' ;;
    pipeline:3) echo 'invariant "queues, chains and totals" failed|level total negative|chase past the end of its price queue' ;;
    pipeline:4) echo 'read response for an entry not waiting for it|stale image used|invariant "cache holds the latest image" failed' ;;
    pipeline:5) echo 'stale image used|invariant "cache holds the latest image" failed' ;;
    pipeline:6) echo 'stale image used|invariant "cache holds the latest image" failed|invariant "sram image" failed' ;;
    pipeline:7) echo 'fill after the node.s cancel|level total negative|invariant "queues, chains and totals" failed' ;;
    pipeline:8) echo 'level total negative|invariant "queues, chains and totals" failed' ;;
    pipeline:9) echo 'fill after the node.s cancel|chase past the end of its price queue|invariant "queues, chains and totals" failed' ;;
    pipeline:10) echo 'invariant "queues, chains and totals" failed|stale image used|fill after the node.s cancel' ;;
    pipeline:11) echo 'fill after the node.s cancel|chase past the end of its price queue|invariant "queues, chains and totals" failed' ;;
    pipeline:12) echo 'live item waited for a walker cancel' ;;
    pipeline:13) echo 'item computed with a word that is not in the cache' ;;
    pipeline:14) echo 'invariant "cache holds the latest image" failed|stale image used' ;;
    pipeline:15) echo 'fill after the node.s cancel|chase past the end of its price queue|invariant "queues, chains and totals" failed|stale image used' ;;
    pipeline:16) echo 'uncorrectable word used|invariant "queues, chains and totals" failed' ;;
    pipeline:17) echo 'invariant "sram image" failed|invariant "cache holds the latest image" failed|stale image used' ;;
    pipeline:18) echo 'invariant "queues, chains and totals" failed|chase past the end of its price queue|fill after the node.s cancel|stale image used' ;;
    pipeline:19) echo 'uncorrectable word used' ;;
    pipeline:20) echo 'uncorrectable word used|invariant "queues, chains and totals" failed' ;;
    pipeline:21) echo 'invariant "cache holds the latest image" failed|stale image used' ;;
    link:1) echo 'record delivered out of order' ;;
    link:2) echo 'invariant "replay ring holds no counted cancel" failed' ;;
    link:3) echo 'replay skipped records that are no longer held' ;;
    link:4) echo 'inbound message processed twice' ;;
    link:5) echo 'record delivered out of order|replay skipped records that are no longer held' ;;
    link:6) echo 'replay read a record the ring no longer holds' ;;
    *) echo '' ;;
  esac
}

bugs() {
  sed -n 's/^  --   \([0-9][0-9]*\) .*/\1/p' "$here/$1.m"
}

# build and run one variant of a model with one constant changed
check() {
  model=$1 deadlock=$2 name=$3 constant=$4 value=$5
  source=$build/$name.m
  sed "s/^  $constant: [0-9]*;/  $constant: $value;/" "$here/$model.m" > "$source"
  if ! grep -q "^  $constant: $value;" "$source"; then
    echo "$name: no constant $constant to set" >&2
    return 1
  fi
  rumur -q --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$source" || return 1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 1
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  echo $? > "$build/$name.rc"
  echo $(( $(date +%s) - start )) > "$build/$name.seconds"
  return 0
}

# a setting that must pass: no error and a complete exploration
passes() {
  name=$3
  if ! check "$@"; then
    echo "FAIL $name: did not build" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  log=$build/$name.log
  rc=$(cat "$build/$name.rc")
  explored=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired in [0-9]*s\)\..*/\1/p' "$log" | tail -n 1)
  if [ "$rc" = 0 ] && grep -q 'No error found' "$log" && [ -n "$explored" ]; then
    echo "PASS $name: $explored, $(cat "$build/$name.seconds") s wall" | tee -a "$summary"
  else
    echo "FAIL $name: exit $rc, see $log" | tee -a "$summary"
    failures=$((failures + 1))
  fi
}

for entry in $models; do
  model=${entry%%:*}
  deadlock=${entry#*:}

  passes "$model" "$deadlock" "$model" BUG 0
  for setting in $settings; do
    case $setting in
      "$model":*)
        rest=${setting#*:}
        passes "$model" "$deadlock" "$model-${rest%%:*}" "${rest%%:*}" "${rest#*:}"
        ;;
    esac
  done

  for bug in $(bugs "$model"); do
    pattern=$(expected "$model" "$bug")
    if [ -z "$pattern" ]; then
      echo "FAIL $model bug $bug: no expected message listed" | tee -a "$summary"
      failures=$((failures + 1))
      continue
    fi
    if ! check "$model" "$deadlock" "$model-bug$bug" BUG "$bug"; then
      echo "FAIL $model bug $bug: did not build" | tee -a "$summary"
      failures=$((failures + 1))
      continue
    fi
    log=$build/$model-bug$bug.log
    rc=$(cat "$build/$model-bug$bug.rc")
    found=$(grep -A 2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    if [ "$rc" = 1 ] && printf '%s\n' "$found" | grep -Eq "$pattern"; then
      echo "PASS $model bug $bug caught: $found" | tee -a "$summary"
    else
      echo "FAIL $model bug $bug: exit $rc, found '$found', expected '$pattern'" | tee -a "$summary"
      failures=$((failures + 1))
    fi
  done
done

echo "rumur $(rumur --version 2>&1 | head -n 1)" >> "$summary"
if [ "$failures" -ne 0 ]; then
  echo "run.sh: $failures check(s) failed" >&2
  exit 1
fi
echo "run.sh: every model passed and every planted bug was caught"
