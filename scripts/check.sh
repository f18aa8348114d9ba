#!/usr/bin/env bash
# the project's test command (make check): the RTL freeze, the testbench, its coverage and its mutants on
# the RTL, the SRAM model's own test, the tile's flow through global placement with its equivalence and floorplan
# checks, and sign-off's early run on both levels; then release 1.2's testbench, coverage and mutants on its
# patched copies, and its early run on the patched RTL's netlist; then the 1.0 GHz grade's testbench, coverage
# and mutants on its patched copies, its bench's runs with a drifting pclk, its tile's flow through global
# placement with the same checks, and the early run on the grade's placed tile and on its top's netlist;
# then release 3.0's and then release 4.0's testbench, coverage and mutants on its patched copies, its
# bench's runs with a drifting pclk, and the early run on its top's netlist
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/check
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -40 "$out/$name.log"
  fi
  grep -h '^SIGNOFF \|^PASS \|^FAIL \|^figures:' "$out/$name.log" || true
}

step rtl_freeze scripts/check_freeze.sh
step function signoff run signoff/dfe_top.toml --only lock,design,bench,coverage,mutants --out "$out/function"
step tile_design signoff run signoff/dfe_tile.toml --only lock,design --out "$out/tile_design"
step sram_model make sram-model-test
step tile_flow make ci-dfe_tile
step tile_early signoff run signoff/dfe_tile.toml --early build/dfe_tile/global/dfe_tile.def --out "$out/tile_early"
step top_synth make eco_synth-dfe_top
step top_early signoff run signoff/dfe_top.toml --early build/dfe_top/eco_synth/dfe_top.v --out "$out/top_early"
step r1_2_source make source-dfe_top_r1_2
step r1_2_function signoff run signoff/dfe_top_r1_2.toml --only lock,design,bench,coverage,mutants --out "$out/r1_2_function"
step r1_2_synth make synth-dfe_top_r1_2
step r1_2_early signoff run signoff/dfe_top_r1_2.toml --early build/dfe_top_r1_2/synth/dfe_top.v --out "$out/r1_2_early"
step grade_source make source-dfe_top_1ghz
step grade_function signoff run signoff/dfe_top_1ghz.toml --only lock,design,bench,coverage,mutants --out "$out/grade_function"
step grade_pclk_drift make check-pclk-drift
step grade_tile_design signoff run signoff/dfe_tile_1ghz.toml --only lock,design --out "$out/grade_tile_design"
step grade_tile_flow make ci-dfe_tile_1ghz
step grade_tile_early signoff run signoff/dfe_tile_1ghz.toml --early build/dfe_tile_1ghz/global/dfe_tile.def --out "$out/grade_tile_early"
step grade_top_synth make synth-dfe_top_1ghz
step grade_top_early signoff run signoff/dfe_top_1ghz.toml --early build/dfe_top_1ghz/synth/dfe_top.v --out "$out/grade_top_early"
step r3_0_freeze make check-r3_0-freeze
step r3_0_source make source-dfe_top_r3_0
step r3_0_function signoff run signoff/dfe_top_r3_0.toml --only lock,design,bench,coverage,mutants --out "$out/r3_0_function"
step r3_0_pclk_drift make check-pclk-drift-dfe_top_r3_0
step r3_0_sram_clock make check-sram-clock-edges
step r3_0_top_synth make synth-dfe_top_r3_0
step r3_0_top_early signoff run signoff/dfe_top_r3_0.toml --early build/dfe_top_r3_0/synth/dfe_top.v --out "$out/r3_0_top_early"
step r4_0_freeze make check-r4_0-freeze
step r4_0_source make source-dfe_top_r4_0
step r4_0_function signoff run signoff/dfe_top_r4_0.toml --only lock,design,bench,coverage,mutants --out "$out/r4_0_function"
step r4_0_pclk_drift make check-pclk-drift-dfe_top_r4_0
step r4_0_sram_clock make check-sram-clock-edges SRAM_CLOCK_LEVEL=dfe_top_r4_0
step r4_0_top_synth make synth-dfe_top_r4_0
step r4_0_top_early signoff run signoff/dfe_top_r4_0.toml --early build/dfe_top_r4_0/synth/dfe_top.v --out "$out/r4_0_top_early"

echo "check: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
