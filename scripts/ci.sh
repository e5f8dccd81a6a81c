#!/bin/bash
# runs each check of the continuous integration and counts the results
set -u
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
    tail -30 "$out/$name.log"
  fi
}

# the verdict line must say PASS, PARTIAL or OPEN with nothing failing
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.raw" 2>&1
  local status=$?
  cat "$log.raw"
  [ $status -eq 0 ] && tail -1 "$log.raw" | grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

step lane-function signoff_step "$out/lane-function" signoff/lane.toml --only lock,design,bench --out "$out/signoff-lane"
step txffe-function signoff_step "$out/txffe-function" signoff/txffe.toml --only lock,design,bench --out "$out/signoff-txffe"
step lane-mutants signoff_step "$out/lane-mutants" signoff/lane.toml --only coverage,mutants --out "$out/signoff-lane-mutants" -j 4
step txffe-mutants signoff_step "$out/txffe-mutants" signoff/txffe.toml --only coverage,mutants --out "$out/signoff-txffe-mutants" -j 4
step lane-flow make ci-flow lane-early-def
step lane-equivalence make lane-equivalence
step lane-early signoff_step "$out/lane-early" signoff/lane.toml --early build/lane/placed.def --out "$out/signoff-lane-early"
step txffe-synthesis make txffe-early-synth
step txffe-early signoff_step "$out/txffe-early" signoff/txffe.toml --early build/txffe_early/synth.v --out "$out/signoff-txffe-early"
step floorplan make check-floorplan

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
