#!/bin/bash
# Runs each model with one ordering rule broken and requires the stated failure.
set -u
out=${1:-../build/model/broken}
mkdir -p "$out"
failures=0

# expect_failure MODEL NAME SED-EXPRESSION MESSAGE
# The pipeline variants also cut the budget of requests to the fewest that
# still show the failure, which keeps each run short.
expect_failure() {
  local model=$1 name=$2 expression=$3 message=$4
  local source=$out/$name.m
  sed -e "$expression" "$model.m" > "$source"
  if cmp -s "$model.m" "$source"; then
    echo "$name: the edit changed nothing"
    failures=$((failures + 1))
    return
  fi
  rumur --threads 4 --deadlock-detection stuttering --pack-state off \
    --output "$out/$name.c" "$source" > /dev/null \
    && cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    || { echo "$name: does not build"; failures=$((failures + 1)); return; }
  if "$out/$name" > "$out/$name.log" 2>&1; then
    echo "$name: passed, but must fail"
    failures=$((failures + 1))
  elif grep -A2 "error trace for the error" "$out/$name.log" | grep -q "$message"; then
    echo "$name: fails as expected:$(grep -A2 "error trace for the error" "$out/$name.log" | tail -n 1)"
  else
    echo "$name: fails with another error:"
    grep -A2 "error trace for the error" "$out/$name.log" | tail -n 1
    failures=$((failures + 1))
  fi
}

data="read returned data other than the latest earlier write"
drained="drained MRAM holds the latest writes"
written_back="drained MRAM holds every corrected line written back"

# message model
expect_failure ldc_messages write-hold "s/^  WRITE_HOLD: true;/  WRITE_HOLD: false;/" "$data"
expect_failure ldc_messages read-hold-header "s/^  READ_HOLD_HEADER: true;/  READ_HOLD_HEADER: false;/" "$data"
expect_failure ldc_messages read-hold-bus "s/^  READ_HOLD_BUS: true;/  READ_HOLD_BUS: false;/" "$data"
expect_failure ldc_messages same-cycle-write-first "s/^  SAME_CYCLE_READ_FIRST: true;/  SAME_CYCLE_READ_FIRST: false;/" "$data"
# The restore check relies on this rule too, and the verifier's threads can
# reach either error first.
expect_failure ldc_messages drain-past-missed-read "s/^  MISSED_READ_BLOCKS_DRAIN: true;/  MISSED_READ_BLOCKS_DRAIN: false;/" "$data\|$written_back"
expect_failure ldc_messages restore-not-exempt "s/^  RESTORE_EXEMPT: true;/  RESTORE_EXEMPT: false;/" "deadlock"
expect_failure ldc_messages restore-supersedes-unread "s/^  RESTORE_COVERS_UNREAD: true;/  RESTORE_COVERS_UNREAD: false;/" "$written_back"
expect_failure ldc_messages supersede-after-issue "s/^  SUPERSEDE_FROM_ARRIVAL: true;/  SUPERSEDE_FROM_ARRIVAL: false;/" "restore would replace a later write\|restore overwrites a later write\|$drained"
expect_failure ldc_messages retire-frees-pinned "s/^  RETIRE_FREES_PINNED: false;/  RETIRE_FREES_PINNED: true;/" "forward from a freed entry\|$data"
expect_failure ldc_messages retire-frees-staged "s/^  RETIRE_FREES_STAGED: false;/  RETIRE_FREES_STAGED: true;/" "staged entry freed before its write command\|$drained"
expect_failure ldc_messages merge-into-restore "s/^  MERGE_INTO_RESTORE: false;/  MERGE_INTO_RESTORE: true;/" "restore overwrites a later write\|$data"
expect_failure ldc_messages retire-keeps-credit "s/^  RETIRE_RETURNS_CREDIT: true;/  RETIRE_RETURNS_CREDIT: false;/" "write-buffer credits conserved"
expect_failure ldc_messages free-pinned-at-command "s/^  FREE_PINNED_AT_COMMAND: false;/  FREE_PINNED_AT_COMMAND: true;/" "forward from a freed entry"
expect_failure ldc_messages declined-write-kept "s/^  DECLINED_DROPPED: true;/  DECLINED_DROPPED: false;/" "$drained"
expect_failure ldc_messages decline-keeps-credit "s/^  DECLINE_RETURNS_CREDIT: true;/  DECLINE_RETURNS_CREDIT: false;/" "ingress credits conserved"
expect_failure ldc_messages scrub-hit-keeps-credit "s/^  SCRUB_HIT_RETURNS_CREDIT: true;/  SCRUB_HIT_RETURNS_CREDIT: false;/" "read-queue credits conserved"
expect_failure ldc_messages no-restore-reserve "s/^  BUFFER_CREDITS: BUFFER_ENTRIES - RESTORE_RESERVE;/  BUFFER_CREDITS: BUFFER_ENTRIES;/" "write buffer overflow"

# pipeline model
budget() {
  echo "s/^  WRITE_BUDGET: [0-9]*;/  WRITE_BUDGET: $1;/;s/^  READ_BUDGET: [0-9]*;/  READ_BUDGET: $2;/"
}
expect_failure ldc_pipeline drain-during-beat-gap "$(budget 2 0);s/^  DRAIN_WAITS_FOR_BEAT1: true;/  DRAIN_WAITS_FOR_BEAT1: false;/" "ingress SRAM read and written in one cycle"
expect_failure ldc_pipeline read-hold-header "$(budget 1 1);s/^  READ_HOLD_HEADER: true;/  READ_HOLD_HEADER: false;/" "$data"
expect_failure ldc_pipeline same-cycle-write-first "$(budget 1 3);s/^  SAME_CYCLE_WRITE_HELD: true;/  SAME_CYCLE_WRITE_HELD: false;/" "$data"
expect_failure ldc_pipeline short-hold-delay "$(budget 1 1);s/^  HOLD_DELAY: 2;/  HOLD_DELAY: 1;/" "a read and a write of one line reach the CAM in one cycle"
expect_failure ldc_pipeline staged-after-second-read "$(budget 2 0);s/^  STAGED_AT_FIRST_READ: true;/  STAGED_AT_FIRST_READ: false;/" "$drained\|drain read from a freed entry"
expect_failure ldc_pipeline free-pinned-at-command "$(budget 1 1);s/^  FREE_PINNED_AT_COMMAND: false;/  FREE_PINNED_AT_COMMAND: true;/" "forward from a freed entry"
expect_failure ldc_pipeline restore-not-exempt "$(budget 0 3);s/^  READ_QUEUE_ENTRIES: 2;/  READ_QUEUE_ENTRIES: 3;/;s/^  RESTORE_EXEMPT: true;/  RESTORE_EXEMPT: false;/" "deadlock"
expect_failure ldc_pipeline retire-frees-pinned "$(budget 2 3);s/^  RETIRE_FREES_PINNED: false;/  RETIRE_FREES_PINNED: true;/" "forward from a freed entry\|$data"
expect_failure ldc_pipeline restore-supersedes-unread "$(budget 0 3);s/^  READ_QUEUE_ENTRIES: 2;/  READ_QUEUE_ENTRIES: 3;/;s/^  RESTORE_COVERS_UNREAD: true;/  RESTORE_COVERS_UNREAD: false;/" "$written_back"
expect_failure ldc_pipeline restore-handed-at-start "$(budget 1 1);s/^  RESTORE_HELD_UNTIL_VISIBLE: true;/  RESTORE_HELD_UNTIL_VISIBLE: false;/" "restore would replace a later write"

echo "$failures variant(s) did not fail as required"
[ "$failures" -eq 0 ]
