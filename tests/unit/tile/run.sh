#!/bin/bash
# Builds and runs the tile unit testbench: tests/unit/tile/run.sh [BUILD_DIR] [+test=NAME]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_tile}
shift || true
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module tile_tb -Mdir "$build" -o tile_tb \
  rtl/srm_pkg.sv tests/unit/tile/tile_ref_pkg.sv \
  rtl/srm_clock_gate.sv rtl/srm_sram_256x64.sv rtl/srm_regfile_64x64.sv \
  rtl/srm_bank.sv rtl/srm_fetcher.sv rtl/srm_sequencer.sv rtl/srm_tile.sv \
  rtl/srm_merger.sv rtl/srm_merge_*.sv rtl/srm_bf16_mul.sv rtl/srm_fp32_add.sv rtl/srm_fp_prefix_add.sv \
  models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v \
  tests/unit/tile/tile_tb.sv $EXTRA > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
# The bench prints PASS on its last verdict line, and a FAIL line for every miss.
"$build/tile_tb" "$@" | tee "$build/tile_tb.log"
grep -q '^PASS tile_tb' "$build/tile_tb.log" && ! grep -q '^FAIL' "$build/tile_tb.log"
