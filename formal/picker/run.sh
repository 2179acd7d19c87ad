#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/picker"
rm -rf "$out"
mkdir -p "$out/src"
cp "$root/rtl/rrd_lsb_pick_isolate.sv" "$root/formal/picker/picker_equal.sv" "$root/formal/picker/picker_equal.sby" "$out/src/"
# an argument replaces the cascade form, to show the proof failing on a broken picker
cp "${1:-$root/rtl/rrd_lsb_pick_cascade.sv}" "$out/src/rrd_lsb_pick_cascade.sv"
# a second one replaces the prefix form
cp "${2:-$root/rtl/rrd_lsb_pick_prefix.sv}" "$out/src/rrd_lsb_pick_prefix.sv"
sed -i 's#\.\./\.\./rtl/##' "$out/src/picker_equal.sby"
cd "$out/src"
if ! timeout 600 sby -f --prefix "$out/proof" picker_equal.sby >"$out/sby.log" 2>&1; then
  tail -5 "$out/sby.log"
  echo "picker proof: FAIL"
  exit 1
fi
for task in width16 width48 width128; do
  if ! grep -q "^PASS" "$out/proof_$task/status"; then
    echo "picker proof: $task did not pass"
    exit 1
  fi
done
echo "picker proof: PASS (widths 16, 48, 128)"
