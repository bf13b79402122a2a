#!/bin/sh
# usage: run.sh OUTDIR
set -e
out=${1:?usage: run.sh OUTDIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"

for build in clean planted; do
  define=
  [ $build = planted ] && define="-D PLANT"
  yosys -q -p "read_slang $define --top reset_plant $root/rtl/common/mce_sync.sv $root/rtl/common/mce_reset_sync.sv \
    $here/reset_plant.sv; hierarchy -top reset_plant; proc; flatten; opt_clean; memory_collect; \
    write_json $out/$build.json"
done

# the clean build must pass and the planted one fail with exactly its rows
python3 "$root/flow/reset_check.py" "$out/clean.json" --root u_core_reset --report "$out/clean.txt"
status=0
python3 "$root/flow/reset_check.py" "$out/planted.json" --root u_core_reset --report "$out/planted.txt" || status=$?
if [ $status -ne 1 ]; then
  echo "reset_plant: the planted build ended with exit $status, expected 1"
  exit 1
fi
diff -u "$here/planted.expected" "$out/planted.txt"
echo "reset_plant: clean build passed, planted build failed on its rows"
