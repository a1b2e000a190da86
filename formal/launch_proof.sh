#!/bin/bash
# Proof that the sequencer mutant "launch never rises" changes no port of bwl_top
# Usage: formal/launch_proof.sh [WORK_FOLDER]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$(mktemp -d)}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"
status=0

fail() {
  echo "FAIL $1"
  status=1
}

# Mutated sequencer: the launch branch leaves launch low
sed -e 's/^module channel_sequencer /module channel_sequencer_mutant /' \
    -e "/end else if (pending && phase == 8'hff) begin/,/end else if/ s/launch     <= 1'b1;/launch     <= 1'b0;/" \
    rtl/channel_sequencer.sv > "$work/channel_sequencer_mutant.sv"
changed=$(diff rtl/channel_sequencer.sv "$work/channel_sequencer_mutant.sv" | grep -c '^>')
[ "$changed" -eq 2 ] || fail "mutant: expected 2 changed lines, found $changed"

# Sequencer and long FIR, original against mutant
if WORK=$work yosys -q -l "$work/equivalence.log" -c formal/launch_equivalence.tcl > /dev/null 2>&1 \
   && grep -q "Equivalence successfully proven" "$work/equivalence.log"; then
  echo "pass equivalence of sequencer and long FIR under the strobe bound"
else
  fail "equivalence of sequencer and long FIR, see $work/equivalence.log"
fi

# The same with the FIR strobe left free, which must fail
if ANY_STROBE=1 WORK=$work yosys -q -l "$work/equivalence_any_strobe.log" -c formal/launch_equivalence.tcl > /dev/null 2>&1; then
  fail "equivalence held with a free FIR strobe"
elif grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$work/equivalence_any_strobe.log"; then
  echo "pass equivalence fails with a free FIR strobe"
else
  fail "equivalence with a free FIR strobe did not run, see $work/equivalence_any_strobe.log"
fi

# sby task, its expected verdict
check_sby() {
  local config=$1 task=$2 expected=$3
  sby -f -d "$work/${config}_$task" "formal/$config.sby" "$task" > "$work/${config}_$task.out" 2>&1
  if grep -q "DONE ($expected" "$work/${config}_$task.out"; then
    echo "pass $config $task: $expected"
  else
    fail "$config $task: expected $expected, see $work/${config}_$task.out"
  fi
}

check_sby launch_strobe proof PASS
check_sby launch_strobe any_rate FAIL
check_sby config_rate proof PASS
check_sby config_rate refusal_off FAIL

[ $status -eq 0 ] && echo "PROOF PASS" || echo "PROOF FAIL"
exit $status
