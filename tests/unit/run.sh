#!/usr/bin/env bash
# run one unit testbench in Verilator: tests/unit/run.sh NAME (for example ire_refcount_tb)
set -eu -o pipefail
cd "$(dirname "$0")/../.."

name=$1
out=build/unit/$name
rm -rf "$out"
mkdir -p "$out"

packages="rtl/ire_pkg.sv rtl/ire_slice_pkg.sv"
units=$(ls rtl/*.sv | grep -v -e rtl/ire_pkg.sv -e rtl/ire_slice_pkg.sv)
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module "$name" -Mdir "$out/obj" -o sim \
  $packages $units models/*.sv "tests/unit/$name.sv" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

"$out/obj/sim" > "$out/run.log" 2>&1 || { tail -n 30 "$out/run.log"; exit 1; }
tail -n 5 "$out/run.log"
if grep -qE 'FAIL|%Error|Assertion failed' "$out/run.log"; then
  echo "$name: failed"
  exit 1
fi
grep -qE '^(TEST|BENCH|UNIT) PASS' "$out/run.log" || { echo "$name: no pass line"; exit 1; }
echo "$name: pass"
