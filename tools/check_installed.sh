#!/usr/bin/env bash
# the tools that the flow calls must be on the path
status=0
for command in signoff gatesyn laypnr poppy eqcheck openroad; do
  if ! command -v "$command" > /dev/null; then
    echo "ci: $command is not installed"
    status=1
  fi
done
exit $status
