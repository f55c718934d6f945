#!/usr/bin/env bash
# the machine's own tools, which no registry has
set -u
status=0
for command in signoff gatesyn laypnr eqcheck poppy openroad verilator klayout; do
  if ! command -v "$command" > /dev/null; then
    echo "ci: $command is not installed" >&2
    status=1
  fi
done
exit $status
