#!/bin/bash
# every check of a landing, each run to the end; prints one summary line
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/check
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/check/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# the verdict of a partial sign-off run is its last line
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "build/signoff/$out" -j 8 | tee "build/check/$out.verdict"
  tail -n 1 "build/check/$out.verdict" | grep -q '^SIGNOFF PARTIAL'
}

vectors_current() {
  rm -rf build/check/cases
  python3 model/generate.py --out build/check/cases
  for file in tests/cases/*.vec; do cmp "$file" "build/check/cases/$(basename "$file")" || return 1; done
  [ "$(ls build/check/cases/*.vec | wc -l)" -eq "$(ls tests/cases/*.vec | wc -l)" ]
}

step tools make check-tools
step model python3 model/check_model.py
step vectors vectors_current
step lane-clock make check-lane-clock check-lane-clock-bad
step flush-clock make check-flush-clock check-flush-clock-bad
step rob-compare make check-rob-compare check-rob-compare-bad
step lone-dispatch make check-lone-dispatch check-lone-dispatch-bad
step release-compare make check-release-compare check-release-compare-bad
step ieu-function signoff_step ci-ieu-function signoff/ieu.toml --only lock,design,bench,coverage,mutants
step ieu-1ghz-function signoff_step ci-ieu-1ghz-function signoff/ieu_1ghz.toml --only lock,design
step lane-function signoff_step ci-lane-function signoff/ieu_lane.toml --only lock,design
step lane-1ghz-function signoff_step ci-lane-1ghz-function signoff/ieu_lane_1ghz.toml --only lock,design
step lane-flow bash .ci/flow.sh
step lane-early signoff_step ci-lane-early signoff/ieu_lane.toml --early build/ieu_lane/3_place.def
step lane-1ghz-early signoff_step ci-lane-1ghz-early signoff/ieu_lane_1ghz.toml --early build/ieu_lane/3_place.def
step top-synthesis make synth-top
step top-floorplan make views-lane check-top-floorplan check-top-floorplan-bad
step top-early signoff_step ci-top-early signoff/ieu.toml --early build/ieu/1_synth.v
step top-1ghz-early signoff_step ci-top-1ghz-early signoff/ieu_1ghz.toml --early build/ieu/1_synth.v

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
