#!/usr/bin/env bash
# usage: run_proofs.sh pass|fail BUILD_DIR MUTANT...
# TASKS names the sby tasks to run, by default those the sby file marks default
set -u

sby=${SBY:-sby}
expect=$1
build=$2
shift 2
failed=0

for mutant in "$@"; do
  folder="$build/$mutant"
  tasks=${TASKS:-$(cd "$folder" && "$sby" --dumpdefaults "$mutant.sby")}
  if [ -z "$tasks" ]; then
    echo "$mutant: no proof tasks found"
    failed=1
  fi

  for task in $tasks; do
    start=$(date +%s)
    (cd "$folder" && "$sby" -f "$mutant.sby" "$task" > "$task.log" 2>&1)
    status=$(cut -d ' ' -f 1 "$folder/${mutant}_$task/status" 2>/dev/null || echo ERROR)
    echo "$mutant $task: $status in $(( $(date +%s) - start )) s"

    # An undecided proof fails as well. Its bounded run is only reported.
    if [ "$status" = UNKNOWN ] || [ "$status" = TIMEOUT ]; then
      (cd "$folder" && "$sby" -f "$mutant.sby" "${task}_bmc" > "${task}_bmc.log" 2>&1)
      bounded=$(cut -d ' ' -f 1 "$folder/${mutant}_${task}_bmc/status" 2>/dev/null || echo ERROR)
      echo "$mutant ${task}_bmc: $bounded (bounded run only)"
    fi

    if [ "$expect" = pass ] && [ "$status" != PASS ]; then
      failed=1
    fi
    if [ "$expect" = fail ] && [ "$status" != FAIL ]; then
      failed=1
    fi
  done
done

if [ "$failed" != 0 ]; then
  echo "mutant proofs: expected every task to $expect, see the logs under $build"
  exit 1
fi
echo "mutant proofs: every task ended as expected ($expect)"
