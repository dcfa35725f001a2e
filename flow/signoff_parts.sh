#!/usr/bin/env bash
set -u
make=$1
logs=$2
shift 2
releases=("$@")
mkdir -p "$logs"
rm -f "$logs"/*.status

part() {
  local name=$1
  if $make --no-print-directory "$name" > "$logs/$name.log" 2>&1; then
    echo pass > "$logs/$name.status"
  else
    echo fail > "$logs/$name.status"
  fi
}

skipped() {
  echo skip > "$logs/$1.status"
}

# BUILDS AND RUNS
# Builds go in the order given, because a later release starts from an earlier final layout. Each
# run waits for the one before it, so that only one sign-off runs at a time beside the builds.
previous_run=""
failed_build=""
for release in "${releases[@]}"; do
  if [ -n "$failed_build" ]; then
    skipped "$release-build"
    skipped "$release-run"
    continue
  fi
  part "$release-build"
  if [ "$(cat "$logs/$release-build.status")" != pass ]; then
    failed_build=$release
    skipped "$release-run"
    continue
  fi
  (
    if [ -n "$previous_run" ]; then
      while kill -0 "$previous_run" 2> /dev/null; do sleep 10; done
    fi
    part "$release-run"
  ) &
  previous_run=$!
done

# OWN CHECKS
for release in "${releases[@]}"; do
  if [ "$(cat "$logs/$release-build.status")" = pass ]; then
    part "$release-checks"
  else
    skipped "$release-checks"
  fi
done
wait

# SUMMARY
passed=0
count=0
for release in "${releases[@]}"; do
  for stage in build run checks; do
    status=$(cat "$logs/$release-$stage.status" 2> /dev/null || echo fail)
    count=$((count + 1))
    case $status in
      pass) echo "pass $release-$stage"; passed=$((passed + 1)) ;;
      skip) echo "skip $release-$stage" ;;
      *) echo "FAIL $release-$stage (see $logs/$release-$stage.log)" ;;
    esac
  done
done
for release in "${releases[@]}"; do
  grep -h '^SIGNOFF ' "$logs/$release-run.log" 2> /dev/null | tail -1
done
for release in "${releases[@]}"; do
  grep -h -e '^pass ' -e '^FAIL ' "$logs/$release-checks.log" 2> /dev/null
done
echo "signoff: $passed passed, $((count - passed)) failed"
[ "$passed" -eq "$count" ]
