#!/bin/bash
# Runs the checks of every landing, side by side where they share nothing, and
# ends on one line of counts. Logs go to build/ci/.
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-4}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
names=()

start() {
  local name=$1
  shift
  names+=("$name")
  ( "$@" > "$LOGS/$name.log" 2>&1; echo $? > "$LOGS/$name.rc" ) &
}

# MODEL, OWN SIMULATIONS
start model /usr/bin/python3 -m pytest -q tests/test_model.py
start latency tests/latency/run
start xcheck tests/xcheck/run

# UNIT BENCHES
units() {
  make -C tests/unit/merger || return 1
  bash tests/unit/tile/run.sh build/unit/tile || return 1
  make -C tests/unit/top
}
start units units

# FUNCTION AT BOTH LEVELS
start tile_bench signoff run signoff/srm_tile.toml --only lock,design,bench --out build/signoff/ci_tile_bench
start top_bench signoff run signoff/srm_top.toml --only lock,design,bench --out build/signoff/ci_top_bench
start tile_mutants signoff run signoff/srm_tile.toml --only mutants --out build/signoff/ci_tile_mutants
start top_mutants signoff run signoff/srm_top.toml --only mutants --out build/signoff/ci_top_mutants
start tile_coverage signoff run signoff/srm_tile.toml --only coverage --out build/signoff/ci_tile_coverage
start top_coverage signoff run signoff/srm_top.toml --only coverage --out build/signoff/ci_top_coverage

# TILE THROUGH GLOBAL PLACEMENT, TOP SYNTHESIS
flow() {
  make LEVEL=srm_tile THREADS="$THREADS" gpl || return 1
  LEVEL=srm_tile openroad -python scripts/check_floorplan.py build/srm_tile/5_gpl.odb || return 1
  openroad -python scripts/check_placed.py build/srm_tile/5_gpl.odb || return 1
  signoff run signoff/srm_tile.toml --early build/srm_tile/5_gpl.odb --out build/signoff/ci_tile_early || return 1
  make LEVEL=srm_top THREADS="$THREADS" synth || return 1
  signoff run signoff/srm_top.toml --early build/srm_top/1_synth.v --out build/signoff/ci_top_early
}
start flow flow

wait

for name in "${names[@]}"; do
  rc=$(cat "$LOGS/$name.rc" 2>/dev/null || echo 1)
  verdict=$(grep -h -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$LOGS/$name.log" | tail -n 1)
  if [ "$rc" = 0 ] && ! grep -q -E '^SIGNOFF (FAIL|ERROR)' "$LOGS/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name ${verdict}"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $rc) ${verdict}"
    tail -n 25 "$LOGS/$name.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" = 0 ]
