#!/bin/bash
# steps.sh LOG_FOLDER NAME[@AFTER[,AFTER...]]=COMMAND...
# steps.sh --table LOG_FOLDER NAME...
# Runs every step whatever the ones before gave, prints each verdict as it ends and a table at the end, and exits 1
# naming the steps that failed. A sign-off run counts by its last line, so that SIGNOFF OPEN is not taken for a pass.
# A step named with @ first waits until each step after it has ended, here or in another run of this script on the
# same log folder, so that two runs can go side by side. --table prints the verdicts of steps that have ended.
set -u

table() {
  local logs=$1
  shift
  local failed=()
  echo
  echo "step verdicts (logs in $logs)"
  for name in "$@"; do
    if [ -f "$logs/ended/$name" ]; then
      read -r status seconds verdict < "$logs/ended/$name"
      printf '  %-28s %s in %s s\n' "$name" "$verdict" "$seconds"
    else
      status=1
      printf '  %-28s %s\n' "$name" "did not end"
    fi
    [ "$status" -eq 0 ] || failed+=("$name")
  done
  if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
    return 1
  fi
  echo "every step passed"
}

if [ "${1:-}" = "--table" ]; then
  shift
  table "$@"
  exit
fi

logs=$1
shift
mkdir -p "$logs/ended"

names=()
for step in "$@"; do
  head=${step%%=*}
  command=${step#*=}
  name=${head%%@*}
  after=
  [ "$head" = "$name" ] || after=${head#*@}
  if [ -z "$name" ] || [ "$head" = "$step" ]; then
    echo "steps: '$step' is not NAME[@AFTER]=COMMAND"
    exit 2
  fi
  # a step that another run never ends would wait for ever, so the wait has a bound
  missing=
  deadline=$(( $(date +%s) + ${STEPS_WAIT_SECONDS:-36000} ))
  for other in ${after//,/ }; do
    until [ -f "$logs/ended/$other" ] || [ "$(date +%s)" -ge $deadline ]; do sleep ${STEPS_POLL_SECONDS:-20}; done
    [ -f "$logs/ended/$other" ] || missing="$missing $other"
  done
  log=$logs/$name.log
  start=$(date +%s)
  if [ -n "$missing" ]; then
    echo "== $name: not run, since$missing did not end"
    echo "not run, since$missing did not end" > "$log"
    status=1
    verdict="fail (waited for$missing)"
  else
    echo "== $name: $command"
    bash -c "$command" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    if [ -n "$verdict" ]; then
      case "$verdict" in "SIGNOFF PASS"|"SIGNOFF PASS "*) ;; *) status=1 ;; esac
    else
      verdict=$([ $status -eq 0 ] && echo pass || echo "fail (exit $status)")
    fi
  fi
  seconds=$(( $(date +%s) - start ))
  tail -n 3 "$log"
  echo "== $name: $verdict in $seconds s"
  echo "$status $seconds $verdict" > "$logs/ended/$name"
  names+=("$name")
done

table "$logs" "${names[@]}"
