#!/usr/bin/env bash
# the machine's design tools, which no package provides: fail when one is missing
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator; do
  if ! command -v "$tool" >/dev/null; then
    echo "$tool is not installed" >&2
    missing=1
  fi
done
exit "$missing"
