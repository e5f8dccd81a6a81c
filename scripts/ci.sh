#!/bin/bash
# runs each check of the continuous integration and counts the results
set -u
out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" > "$out/$name.result"
  else
    echo "FAIL $name" > "$out/$name.result"
  fi
  cat "$out/$name.result"
}

# the verdict line must say PASS, PARTIAL or OPEN with nothing failing
# The sign-off command can fail to start a bench that it has just written while it starts another
# ("Text file busy", a race of its own between writing a script and running it): such a run has
# judged nothing, so it is run once more, and both logs are kept. Any other failure stands.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.raw" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "the bench did not start: .*Text file busy" "$log.raw"; then
    mv "$log.raw" "$log.busy.raw"
    echo "the sign-off command did not start a bench (Text file busy): run again; first log in $log.busy.raw"
    signoff run "$@" > "$log.raw" 2>&1
    status=$?
  fi
  cat "$log.raw"
  [ $status -eq 0 ] && tail -1 "$log.raw" | grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

# The benches, coverage and mutants of each level and the layout flow share no files, so they run
# side by side. The top's mutants take most of the run: they start at once, with more jobs.
{
  step lane-function signoff_step "$out/lane-function" signoff/lane.toml --only lock,design,bench --out "$out/signoff-lane"
  step lane-mutants signoff_step "$out/lane-mutants" signoff/lane.toml --only coverage,mutants --out "$out/signoff-lane-mutants" -j 4
} &
step txffe-function signoff_step "$out/txffe-function" signoff/txffe.toml --only lock,design,bench --out "$out/signoff-txffe" &
# the final revision's lane: bench, coverage and mutants on its patched sources; then hand mutants of
# every RTL line that revision B adds to release 1.1, in both revisions
{
  step final-sources make build/final/lane.json build/final/txffe.json
  step lane-final-function signoff_step "$out/lane-final-function" signoff/lane_final.toml --only design,bench \
    --out "$out/signoff-lane-final"
  step lane-final-mutants signoff_step "$out/lane-final-mutants" signoff/lane_final.toml --only coverage,mutants \
    --out "$out/signoff-lane-final-mutants" -j 4
  step new-line-mutants make new-line-mutants
} &
# the 112G grade's design descriptions, with every bench run at its period
{
  step grade-designs make GRADE=112g build/designs/lane_112g.json build/designs/txffe_112g.json
  step lane-112g-function signoff_step "$out/lane-112g-function" signoff/lane_112g.toml --only lock,design,bench \
    --out "$out/signoff-lane-112g"
  step txffe-112g-function signoff_step "$out/txffe-112g-function" signoff/txffe_112g.toml --only lock,design,bench \
    --out "$out/signoff-txffe-112g"
} &
step txffe-mutants signoff_step "$out/txffe-mutants" signoff/txffe.toml --only coverage,mutants --out "$out/signoff-txffe-mutants" -j 8 &
{
  step lane-flow make ci-flow lane-early-def
  step lane-equivalence make lane-equivalence
  step lane-early signoff_step "$out/lane-early" signoff/lane.toml --early build/lane/placed.def --out "$out/signoff-lane-early"
  step floorplan make check-floorplan
  step txffe-synthesis make txffe-early-synth
  step txffe-early signoff_step "$out/txffe-early" signoff/txffe.toml --early build/txffe_early/synth.v --out "$out/signoff-txffe-early"
  step final-flow make check-floorplan-final build/final/lane.json
} &
wait

# a step that left no result failed
steps="lane-function lane-mutants txffe-function txffe-mutants lane-flow lane-equivalence lane-early floorplan
  txffe-synthesis txffe-early final-flow final-sources lane-final-function lane-final-mutants
  new-line-mutants grade-designs lane-112g-function txffe-112g-function"
passed=0
failed=0
failures=""
for name in $steps; do
  if grep -q "^PASS" "$out/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name"
    tail -30 "$out/$name.log" 2>/dev/null
  fi
done

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
