#!/usr/bin/env bash
# Commands of the four tools
set -u
status=0
for command in gatesyn laypnr poppy eqcheck; do
  if command -v "$command" > /dev/null; then
    echo "found: $command $("$command" --version 2>&1 | head -1)"
  else
    echo "missing: $command"
    status=1
  fi
done
exit "$status"
