#!/usr/bin/env bash
# Fails, naming each one, when a program that the build or its checks call is not on the path.
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
