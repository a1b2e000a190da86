#!/bin/bash
# Proof that the control mutants 96, 100 and 103 change no port of bwl_top
# Usage: formal/survivor_proof.sh [WORK_FOLDER]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$(mktemp -d)}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"
status=0
limit=3600

fail() {
  echo "FAIL $1"
  status=1
}

# Mutants, each in its own folder under the file name it replaces
mutate() {
  local name=$1 source=$2 expression=$3
  mkdir -p "$work/$name"
  sed -e "$expression" "$source" > "$work/$name/$(basename "$source")"
  local changed
  changed=$(diff "$source" "$work/$name/$(basename "$source")" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "mutant $name: expected 1 changed line, found $changed"
}

mutate m96 rtl/octave_interpolator.sv 's/fire\[2\] || fire\[3\] ||/fire[2] || !fire[3] ||/'
mutate m100 rtl/long_fir.sv "/^    if (halt) begin\$/,/^    end else begin\$/ s/sum_capture <= 1'b0;/sum_capture <= 1'b1;/"
mutate m103 rtl/long_fir.sv "s/^    if (total_valid)\$/    if (1'b1)/"

# Jobs, at most four at once
launch() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  mkdir -p "$work/$name"
  (timeout $limit "$@" > "$work/$name.out" 2>&1; echo $? > "$work/$name.rc") &
}

equivalence() {
  local name=$1 mutant=$2 script=$3
  shift 3
  launch "$name" env WORK="$work/$name" MUTANT="$mutant" "$@" \
    yosys -q -l "$work/$name/equivalence.log" -c "formal/$script.tcl"
}

launch fill_flush4 sby -f -d "$work/fill_flush4/run" formal/channel_fill.sby flush4
launch fill_flush3 sby -f -d "$work/fill_flush3/run" formal/channel_fill.sby flush3
for m in m96 m100 m103; do
  file=$(ls "$work/$m")
  equivalence "$m" "$work/$m/$file" channel_masking
  equivalence "${m}_unmasked" "$work/$m/$file" channel_masking UNMASKED=1
done
equivalence top "" top_masking
equivalence top_unmasked "" top_masking UNMASKED=1
for task in flush2 flush1 flush0 flush_short hold while_running; do
  launch "fill_$task" sby -f -d "$work/fill_$task/run" formal/channel_fill.sby $task
done
wait

# Verdicts in a fixed order
check_equivalence() {
  local name=$1 expected=$2 text=$3
  local rc log=$work/$name/equivalence.log
  rc=$(cat "$work/$name.rc" 2>/dev/null || echo 255)
  if [ "$expected" = PASS ] && [ "$rc" -eq 0 ] && grep -q "Equivalence successfully proven" "$log"; then
    echo "pass $text"
  elif [ "$expected" = FAIL ] && [ "$rc" -ne 0 ] && [ "$rc" -ne 124 ] \
       && grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$log"; then
    echo "pass $text"
  else
    fail "$text, see $log"
  fi
}

check_sby() {
  local task=$1 expected=$2 text=$3
  if grep -q "DONE ($expected" "$work/fill_$task.out"; then
    echo "pass $text"
  else
    fail "$text, see $work/fill_$task.out"
  fi
}

for m in 96 100 103; do
  check_equivalence m$m PASS "mutant $m matches the channel up to the taint record"
  check_equivalence m${m}_unmasked FAIL "mutant $m differs at out_data without the record"
done
check_sby hold PASS "a settled record holds for the run and out_valid needs it"
check_sby while_running FAIL "the record is not clear from the start of a run"
for rate in 0 1 2 3 4; do
  check_sby flush$rate PASS "the record settles within the flush bound at rate $rate"
done
check_sby flush_short FAIL "the record does not settle within 128 cycles at rate 0"
check_equivalence top PASS "the top shows no partition word while its out_valid is low"
check_equivalence top_unmasked FAIL "the top shows a partition word that differs while valid"

[ $status -eq 0 ] && echo "PROOF PASS" || echo "PROOF FAIL"
exit $status
