#!/usr/bin/env bash
message=$1
shift
output=$("$@" 2>&1)
status=$?
if [ $status -eq 0 ]; then
  printf '%s\n' "$output" | tail -20
  echo "selftest: FAIL, '$*' passed on a bad input"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -qF -- "$message"; then
  printf '%s\n' "$output" | tail -20
  echo "selftest: FAIL, '$*' failed without '$message'"
  exit 1
fi
echo "selftest: pass, failed as expected with '$message'"
