#!/usr/bin/env bash
# engine testbench at another copy lane count: tests/lanes/run.sh N (1, 2 or 3 copy lanes per slice)
set -u -o pipefail
cd "$(dirname "$0")/../.."

lanes=$1
out=build/lanes/$lanes
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c 'import json; d = json.load(open("designs/ire_engine.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  +define+IRE_COPY_LANES=$lanes --top-module ire_engine_tb -Mdir "$out/obj" -o sim \
  models/fakeram*.sv models/fakeregfile*.sv $files > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; echo "lanes $lanes: build failed"; exit 1; }

# a run passes only when its last line is BENCH PASS; a crash, an assertion or a hang fails it
failed=0
for args in "+test=lists" "+test=lists +seed=2" "+test=workload" "+test=latency" "+test=throughput"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  timeout 600 "$out/obj/sim" $args +period_ns=0.6779 > "$out/$name.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$out/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE '%Error|Assertion failed|BENCH FAIL' "$out/$name.log"; then
    echo "lanes $lanes $args: pass"
  else
    failed=1
    echo "lanes $lanes $args: FAIL (exit $status)"
    grep -E 'ERROR|%Error|Assertion|BENCH|errors,' "$out/$name.log" | head -n 12
  fi
done
[ $failed -eq 0 ] && echo "lanes $lanes: pass" || echo "lanes $lanes: failed"
exit $failed
