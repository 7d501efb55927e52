#!/bin/bash
# steps.sh LOG_FOLDER NAME=COMMAND...
# Runs every step whatever the ones before gave, prints each verdict as it ends and a table at the end, and exits 1
# naming the steps that failed. A sign-off run counts by its last line, so that SIGNOFF OPEN is not taken for a pass.
set -u
logs=$1
shift
mkdir -p "$logs"

names=()
verdicts=()
failed=()
for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  if [ -z "$name" ] || [ "$name" = "$step" ]; then
    echo "steps: '$step' is not NAME=COMMAND"
    exit 2
  fi
  log=$logs/$name.log
  echo "== $name: $command"
  start=$(date +%s)
  bash -c "$command" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  if [ -n "$verdict" ]; then
    case "$verdict" in "SIGNOFF PASS"|"SIGNOFF PASS "*) ;; *) status=1 ;; esac
  else
    verdict=$([ $status -eq 0 ] && echo pass || echo "fail (exit $status)")
  fi
  tail -n 3 "$log"
  echo "== $name: $verdict in $(( $(date +%s) - start )) s"
  names+=("$name")
  verdicts+=("$verdict")
  [ $status -eq 0 ] || failed+=("$name")
done

echo
echo "step verdicts (logs in $logs)"
for index in "${!names[@]}"; do
  printf '  %-28s %s\n' "${names[$index]}" "${verdicts[$index]}"
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "every step passed"
