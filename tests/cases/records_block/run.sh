#!/bin/sh
# usage: run.sh OUTDIR
set -e
out=${1:?usage: run.sh OUTDIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"

g++ -std=c++17 -O2 -Wall -Wextra -I"$root/tb" -I"$root/model/ref" -o "$out/block_check" \
  "$here/block_check.cpp" "$root/tb/walk_records.cpp" \
  "$root/model/ref/mce_model.cpp" "$root/model/ref/mce_checker.cpp" "$root/model/ref/mce_integrity.cpp"
"$out/block_check" "$here"/*.stream
