#!/usr/bin/env bash
# every landing: function, flow at full size, early sign-off, own checks and equivalence at both levels
# Two lanes run side by side: the function checks on the RTL, and the flow with the checks of its results.
set -u -o pipefail
cd "$(dirname "$0")/.."

# the thread count of the documented builds, which is part of every stage's inputs, so that CI reads the same layouts
export THREADS=8
rm -rf build/ci
mkdir -p build/ci/result

# a step whose name signoff/pending lists is an open item: its failure is printed and counted apart,
# and it must still fail, or the row is stale
listed() {
  grep -q "^$1 " signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    if listed "$name"; then
      verdict="fail"
      echo "--- $name: FAIL, passes but signoff/pending lists it ($((SECONDS - start)) s)"
    else
      verdict="pass"
      echo "--- $name: pass ($((SECONDS - start)) s)"
    fi
  elif listed "$name"; then
    verdict="open"
    echo "--- $name: open, listed in signoff/pending ($((SECONDS - start)) s)"
  else
    verdict="fail"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
  echo "$verdict" > "build/ci/result/$name"
  tail -n 12 "$log"
}

# a check of the project's own must refuse a bad input
refuses() {
  ! "$@"
}

function_lane() {
  # unit testbenches
  for unit in tests/unit/*_tb.sv; do
    name=$(basename "$unit" .sv)
    step "unit_$name" tests/unit/run.sh "$name"
  done

  # the engine testbench at the other copy lane counts that the architecture accepts
  step lanes_1 tests/lanes/run.sh 1
  step lanes_3 tests/lanes/run.sh 3

  # function at both levels: design description, the engine testbench, coverage and mutants on the RTL
  step function_slice signoff run signoff/ire_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/function_slice
  step function_engine signoff run signoff/ire_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/function_engine
}

flow_lane() {
  # the slice: flow at full size through routing, the ECO and the GDS, its hand-off views, then its checks
  step final_slice make final-ire_slice views-ire_slice
  step route_slice python3 scripts/check_route.py --level ire_slice --stage eco --slack build/ire_slice/eco/slack.rpt --drc build/ire_slice/eco/drc_count.rpt
  step route_cases_unparsed refuses python3 scripts/check_route.py --level ire_slice --slack tests/cases/route_unparsed/slack.rpt --drc tests/cases/route_unparsed/drc_count.rpt --pending /dev/null
  step route_cases_miss refuses python3 scripts/check_route.py --level ire_slice --slack tests/cases/route_miss/slack.rpt --drc tests/cases/route_miss/drc_count.rpt --pending /dev/null
  step floorplan_slice make check-floorplan-slice
  step floorplan_cases make check-floorplan-cases
  step slack_slice python3 scripts/check_place_slack.py --level ire_slice --report build/ire_slice/place/setup_wns.rpt
  step slack_cases_miss refuses python3 scripts/check_place_slack.py --level ire_slice --report tests/cases/place_slack_miss.rpt --pending /dev/null
  step slack_cases_unparsed refuses python3 scripts/check_place_slack.py --level ire_slice --report tests/cases/place_slack_unparsed.rpt
  step early_slice make early-slice
  step equivalence_slice make equiv-ire_slice
  step scan_slice make scan-sim-ire_slice
  step scan_slice_broken make scan-sim-ire_slice-broken
  step reset_slice make reset-sim-ire_slice reset-sim-ire_slice-netlist
  step reset_slice_broken make reset-sim-ire_slice-broken

  # the engine top, with the routed slice's views
  step place_engine make place-ire_engine
  step floorplan_engine make check-floorplan-engine
  step floorplan_engine_cases make check-floorplan-engine-cases
  step slack_engine python3 scripts/check_place_slack.py --level ire_engine --report build/ire_engine/place/setup_wns.rpt
  step early_engine make early-engine
  step equivalence_engine make equiv-ire_engine
  step route_engine make route-ire_engine eco-ire_engine final-ire_engine
  step route_engine_check python3 scripts/check_route.py --level ire_engine --stage eco --slack build/ire_engine/eco/slack.rpt --drc build/ire_engine/eco/drc_count.rpt
  step scan_engine make scan-sim-ire_engine
  step reset_engine make reset-sim-ire_engine reset-sim-ire_engine-netlist

  # the project's own figures and flat timing refuse their bad inputs; the bump plan refuses a DEF without supplies
  step flat_cases make flat-cases
  step bump_plan_cases refuses python3 scripts/bump_plan.py --def tests/cases/floorplan_engine_unreadable.def
  step bus_repeaters_cases refuses python3 scripts/bus_repeaters.py --def tests/cases/bus_repeaters_unreadable.def
}

# the function lane's simulations take few cores, the flow takes THREADS
start=$SECONDS
function_lane > build/ci/function_lane.out 2>&1 &
function_pid=$!
flow_lane > build/ci/flow_lane.out 2>&1 &
flow_pid=$!
wait "$function_pid"
wait "$flow_pid"
cat build/ci/function_lane.out build/ci/flow_lane.out
echo "both lanes took $((SECONDS - start)) s"

# tally
passed=0
failed=0
open=0
failures=()
for result in build/ci/result/*; do
  case $(cat "$result") in
    pass) passed=$((passed + 1)) ;;
    open) open=$((open + 1)) ;;
    *) failed=$((failed + 1)); failures+=("$(basename "$result")") ;;
  esac
done
if [ "$passed" -eq 0 ]; then
  failed=$((failed + 1))
  failures+=("no step ran")
fi

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "open items: $open"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
