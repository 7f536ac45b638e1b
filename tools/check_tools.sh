#!/usr/bin/env bash
# tools of the machine that no package registry serves
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
