#!/usr/bin/env bash
# RTL freeze: every file of rtl/ and the reference model must equal its hash in rtl/freeze.sha256,
# and no file may be missing from it or added beside it. A later RTL change updates the list in the
# same commit, whose message names the report, review finding or failing test that calls for it.
# Seen to fail: a list with one hash altered, or an RTL file added.
set -euo pipefail
cd "$(dirname "$0")/.."
list=${1:-rtl/freeze.sha256}
test -s "$list" || { echo "FAIL rtl-freeze: $list is missing or empty"; exit 1; }
if ! sha256sum --check --strict --quiet "$list"; then
  echo "FAIL rtl-freeze: a frozen file differs from $list"
  exit 1
fi
if ! diff <(ls rtl/*.sv model/*.sv | sort) <(awk '{print $2}' "$list" | sort); then
  echo "FAIL rtl-freeze: the RTL files and $list name different files"
  exit 1
fi
echo "PASS rtl-freeze: $(wc -l < "$list") files equal $list"
