#!/usr/bin/env bash
# ============================================================================
# signoff_step.sh : one step of make signoff
# ============================================================================
#
# Usage: signoff_step.sh MAKE LOG_DIR STEP "GOALS" [NEEDED_STEP ...]
#
# Runs MAKE GOALS with its output in LOG_DIR/STEP.log and writes the step's
# result to LOG_DIR/STEP.result: "pass", or "fail" and its reason. A step
# whose needed step did not pass is not run, and fails: two steps that
# built the same failed stage at once would garble it.
#
# A whole sign-off run that reads SIGNOFF OPEN exits 0, so a step whose
# name starts with "signoff-" passes only when its log holds a line
# "SIGNOFF PASS ...".
#
# The script always exits 0, so that make goes on with the steps that do
# not need this one; the make target signoff reads the results.

set -u

make_cmd=$1
log_dir=$2
step=$3
goals=$4
shift 4

log=$log_dir/$step.log
result=$log_dir/$step.result
rm -f "$result"
mkdir -p "$log_dir"

write_result() {
  echo "$1" >"$result"
  echo "=== $step: $1 (log $log)"
}

for needed in "$@"; do
  if [ "$(head -n 1 "$log_dir/$needed.result" 2>/dev/null)" != "pass" ]; then
    echo "not run: step $needed did not pass" >"$log"
    write_result "fail: not run, step $needed did not pass"
    exit 0
  fi
done

echo "=== $step: make $goals ($(date -u '+%Y-%m-%d %H:%M UTC'))"
# GOALS is a list of make goals, split on purpose
# shellcheck disable=SC2086
$make_cmd --no-print-directory $goals >"$log" 2>&1
status=$?

if [ $status -ne 0 ]; then
  write_result "fail: make exited $status"
  exit 0
fi

case $step in
  signoff-*)
    verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
      write_result "fail: no verdict in the log"
    elif [ "${verdict#SIGNOFF PASS }" != "$verdict" ]; then
      write_result "pass"
      echo "    $verdict"
    else
      write_result "fail: $verdict"
    fi
    ;;
  *)
    write_result "pass"
    ;;
esac
exit 0
