#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
base_tree=$(cd "$2" && pwd)
final_tree=$(cd "$3" && pwd)
held_bits=$4
depth=$5
expect=$6
drop=${7:-}
limit=${PROOF_TIMEOUT:-1800}
miter="python3 $here/miter.py"

# smtbmc names its solver last, and Yices's binary has its own name; ABC's counterexamples are replayed with z3
engine=${PROOF_INDUCTION_ENGINE:-smtbmc yices}
solver=z3
[[ $engine == smtbmc* ]] && solver=${engine##* }
for tool in yosys yosys-abc sby verilator ${solver/#yices/yices-smt2}; do
  command -v $tool > /dev/null || { echo "prove: $tool not found"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
cd "$work"
start=$(date +%s)

# elaborate and cut each revision
for side in base final; do
  tree=$base_tree
  [ $side = final ] && tree=$final_tree
  $miter elaborate --tree "$tree" --script $side.ys --macros $side.macros --out $side.json
  yosys -q -l $side.elaborate.log $side.ys > /dev/null
  $miter cut --json $side.json --module lane_$side $(printf -- '--macro %s ' $(cat $side.macros)) \
    --out $side.cut.json --list $side.list.json
done

# random runs of both copies side by side, for the pairs and the settling
$miter pair --base base.list.json --final final.list.json --out pair.sv
$miter stimulus --base base.list.json --final final.list.json --held-bits "$held_bits" --out stimulus.sv
$miter bench --base base.list.json --final final.list.json --out bench.v
cat > netlist.ys <<EOF
read_json base.cut.json
read_json final.cut.json
read_verilog -sv pair.sv stimulus.sv
hierarchy -check -top stimulus
proc
flatten
opt_clean
write_verilog -noattr netlist.v
EOF
yosys -q -l netlist.log netlist.ys > /dev/null
verilator --binary --timing -j 1 -O1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module bench bench.v netlist.v -Mdir simulation > simulation.log 2>&1 || { tail -20 simulation.log; exit 1; }

# seed bits 0 and 1 are the straps, so the four runs cover every pair of them
traces=""
for seed in 1 2 3 4; do
  simulation/Vbench +verilator+rand+reset+0 +seed=$seed +cycles=2000 +trace=pair$seed.txt > /dev/null
  traces="$traces --trace pair$seed.txt"
done
for seed in $(seq 1 16); do
  simulation/Vbench +verilator+rand+reset+0 +seed=$((100 + seed)) +quiet=100 +cycles=120 +trace=zero$seed.txt > /dev/null
  simulation/Vbench +verilator+rand+reset+2 +verilator+seed+$seed +seed=$((100 + seed)) +quiet=100 +cycles=120 \
    +trace=random$seed.txt > /dev/null
  traces="$traces --power-up zero$seed.txt --power-up random$seed.txt"
done

$miter invariants --base base.list.json --final final.list.json --base-netlist base.cut.json \
  --final-netlist final.cut.json $traces --held-bits "$held_bits" ${drop:+--drop "$drop"} --report pairs.json \
  --reduced-netlist final.reduced.json --out miter.sv --settled-out settled.sv --settled-step settled.step \
  --step-out step.sv --depth "$depth" \
  | tee invariants.log
rm -f pair*.txt zero*.txt random*.txt

$miter sby --base "$PWD/base.cut.json" --reduced "$PWD/final.reduced.json" \
  --miter "$PWD/miter.sv" --settled "$PWD/settled.sv" --step "$PWD/step.sv" --settled-step "$(cat settled.step)" \
  --depth "$depth" --basecase-steps "${PROOF_BASECASE_STEPS:-0}" --engine "$engine" \
  --basecase-engine "${PROOF_BASECASE_ENGINE:-abc bmc3}" --out lane.sby
prepared=$(date +%s)

# pass: both halves hold; counterexample: the base case fails from reset; open: the induction step fails;
# step-counterexample: the base case holds and the induction step fails on an assertion; step-pass: the
# induction step alone holds, for a second engine
case $expect in
  pass|step-counterexample) tasks="induction basecase" ;;
  counterexample) tasks="basecase" ;;
  open|step-pass) tasks="induction" ;;
  *) echo "unknown expectation $expect"; exit 2 ;;
esac

# one half after the other, so that a run holds one solver at a time
for task in $tasks; do
  begun=$(date +%s)
  code=0
  timeout "$limit" sby -f -d $task lane.sby $task > $task.log 2>&1 || code=$?
  echo $code > $task.status
  echo $(( $(date +%s) - begun )) > $task.seconds
done
finished=$(date +%s)

# each half reports its own status line; anything else (time-out, crash, undecided) is no result
status() {
  local found
  found=$(grep -o "Status returned by engine for $1: [A-Za-z]*" $1.log 2>/dev/null | tail -1 | awk '{print $NF}')
  if [ -z "$found" ] && grep -q "^$1: mode bmc" lane.sby; then
    found=$(grep -o "DONE ([A-Z]*" $1.log 2>/dev/null | tail -1 | cut -c7- | sed 's/^PASS$/pass/')
  fi
  echo "${found:-none}"
}
basecase=skipped
induction=skipped
for task in $tasks; do
  printf -v $task '%s (%s s)' "$(status $task)" "$(cat $task.seconds)"
done
[ "$induction" = skipped ] || induction="${induction%)}, $engine)"

summary="preparation $((prepared - start)) s, solvers $((finished - prepared)) s; base case $basecase, induction $induction"
case $expect in
  pass) [ "${basecase% (*}" = pass ] && [ "${induction% (*}" = pass ] ;;
  counterexample) [ "${basecase% (*}" = FAIL ] && grep -q "failed assertion" basecase.log ;;
  open) [ "${induction% (*}" = FAIL ] ;;
  step-counterexample) [ "${basecase% (*}" = pass ] && [ "${induction% (*}" = FAIL ] && grep -q "failed assertion" induction.log ;;
  step-pass) [ "${induction% (*}" = pass ] ;;
esac && verdict=expected || verdict=UNEXPECTED
echo "$(basename "$work"): $summary ($verdict for '$expect')" | tee verdict.txt

# the failed assertions with the registers they compare
for task in basecase induction; do
  failed=$(grep -o "failed assertion miter\.[A-Za-z0-9_]*.*" $task.log 2>/dev/null | head -4 || true)
  while read -r _ _ name _ _ step; do
    [ -n "$name" ] || continue
    name=${name#miter.}
    register=$(grep -h " $name: .*// " miter.sv | sed 's#.*// ##' || true)
    echo "  $task: $name${step:+ at $step}${register:+ ($register)}" | tee -a verdict.txt
  done <<< "$failed"
done
[ $verdict = expected ]
