#!/bin/bash
# Usage: make signoff (or scripts/signoff.sh), from a clean checkout. Logs go to build/make_signoff/.
# A changed or untracked file stops it before any build, with "FAIL checkout" and exit 1.
set -uo pipefail
cd "$(dirname "$0")/.."
THREADS=${THREADS:-4}
# The sign-off configurations read both levels under build/.
BUILD_ROOT=build
export THREADS BUILD_ROOT
logs=build/make_signoff
tile_out=build/signoff/signoff_srm_tile
tile_mx_out=build/signoff/signoff_srm_tile_mx
top_out=build/signoff/signoff_srm_top
results=()
failed=0

record() {
  results+=("$1 $2: $3")
  [ "$1" = PASS ] || failed=$((failed + 1))
  echo "$1 $2: $3"
}

finish() {
  echo
  printf '%s\n' "${results[@]}"
  echo "make signoff at $(git rev-parse --short HEAD): $((${#results[@]} - failed)) passed, $failed failed, logs in $logs"
  [ "$failed" = 0 ]
  exit
}

# Each step has its own log and a time limit, and a step that runs out of time fails.
step() {
  local name=$1 limit=$2
  shift 2
  echo "$(date +%H:%M) $name"
  timeout "$limit" "$@" > "$logs/$name.log" 2>&1
  local code=$?
  [ $code = 124 ] && echo "timed out after $limit" >> "$logs/$name.log"
  return $code
}

last_line() {
  grep -E "$1" "$2" | tail -n 1
}

first_error() {
  grep -m 1 -E '^(Error|\[ERROR|ERROR)' "$1" || tail -n 1 "$1"
}

# CHECKOUT AND TOOLS
mkdir -p "$logs"
changes=$(git status --porcelain | wc -l)
if [ "$changes" != 0 ]; then
  record FAIL checkout "$changes changed or untracked files, so the build would not be the commit's"
  finish
fi
for tool in make yosys openroad sta verilator iverilog vvp signoff python3; do
  command -v "$tool" > /dev/null || record FAIL tools "$tool is not installed"
done
for setting in FLOW_HOME PYTHON_EXE; do
  [ -n "${!setting:-}" ] || record FAIL tools "$setting is not set"
done
[ "$failed" = 0 ] || finish

# BUILD
# Both levels are built from nothing, the tile first, because the top reads its views.
rm -rf build/srm_tile build/srm_top
built_tile=0
built_top=0
if step build_srm_tile 6h make LEVEL=srm_tile THREADS="$THREADS" gds abstract; then
  built_tile=1
  record PASS build_srm_tile "GDS and views written"
else
  record FAIL build_srm_tile "$(first_error "$logs/build_srm_tile.log")"
fi
if [ $built_tile = 1 ] && step build_srm_top 6h make LEVEL=srm_top THREADS="$THREADS" gds; then
  built_top=1
  record PASS build_srm_top "GDS written"
elif [ $built_tile = 1 ]; then
  record FAIL build_srm_top "$(first_error "$logs/build_srm_top.log")"
else
  record FAIL build_srm_top "not built, since the tile was not"
fi

# SIGN-OFF
# Only SIGNOFF PASS counts. OPEN means that every failure is on the pending list.
signoff_level() {
  local level=$1 out=$2 built=$3
  if [ "$built" != 1 ]; then
    record FAIL "signoff_$level" "not run, since the level was not built"
    return
  fi
  step "signoff_$level" 8h signoff run "signoff/$level.toml" --out "$out"
  local verdict
  verdict=$(last_line '^SIGNOFF ' "$logs/signoff_$level.log")
  local failing
  failing=$(python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
print(" ".join(name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")))' \
    "$out/report.json" 2>/dev/null)
  # The verdict line goes on with the level's counts, as in "SIGNOFF PASS srm_tile: 28 passed".
  case $verdict in
    "SIGNOFF PASS" | "SIGNOFF PASS "*)
      record PASS "signoff_$level" "$verdict" ;;
    *)
      record FAIL "signoff_$level" "${verdict:-no verdict} ${failing:+(not passed: $failing)}" ;;
  esac
}
signoff_level srm_tile "$tile_out" $built_tile
signoff_level srm_top "$top_out" $built_top

# Feed points of the tile copies and the drop of the whole top, on one top database.
ir_checks() {
  local suffix=$1 database=$2
  step "tile_ir_sources$suffix" 30m openroad -python scripts/tile_ir_sources.py --check "$database"
  local line
  line=$(last_line '^(PASS|FAIL) tile_ir_sources' "$logs/tile_ir_sources$suffix.log")
  [ -n "$line" ] || line="FAIL tile_ir_sources: no result line"
  record "${line%% *}" "tile_ir_sources$suffix" "${line#*: }"

  step "ir_drop$suffix" 2h env -u TILE_VIEWS ODB="$database" IR_WORK=build/checks/ir_drop$suffix \
    TILE_IR="r0=$tile_out/report.json mx=$tile_mx_out/report.json" openroad -no_init -exit scripts/ir_drop.tcl
  local misses
  misses=$(grep -c '^IR FAIL' "$logs/ir_drop$suffix.log")
  if grep -qx 'IR PASS' "$logs/ir_drop$suffix.log"; then
    record PASS "ir_drop$suffix" "top cells and landings within 2%, each tile copy within 3%"
  elif [ "$misses" != 0 ]; then
    record FAIL "ir_drop$suffix" "$misses misses, first: $(grep -m 1 '^IR FAIL' "$logs/ir_drop$suffix.log" | sed 's/^IR FAIL: //')"
  else
    record FAIL "ir_drop$suffix" "no result line"
  fi
}

# TILE FEED POINTS AND IR DROP
# The tile's whole run is fed at the south row's landings, and the north row's run judges the
# drop alone. The top's stacks must land on those points, and each tile copy's drop at the top
# and in the tile must add up to the specification's 3%.
if [ $built_tile = 1 ] && [ $built_top = 1 ]; then
  step signoff_srm_tile_mx 2h signoff run signoff/srm_tile.toml -D orientation=mx --only ir --out "$tile_mx_out"
  status=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["ir"]["status"])' \
    "$tile_mx_out/report.json" 2>/dev/null)
  # The command prints passed items only with -v, so the drops come from its report.
  drops=$(python3 -c 'import json, sys
items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]
print("; ".join(item["name"] + " " + item["text"].split(" (")[0] for item in items))' \
    "$tile_mx_out/report.json" 2>/dev/null)
  if [ "$status" = pass ]; then
    record PASS signoff_srm_tile_mx "$drops"
  else
    record FAIL signoff_srm_tile_mx "ir ${status:-not run}${drops:+: $drops}"
  fi

  ir_checks "" build/srm_top/10_final.odb
else
  record FAIL ir_drop "not run, since a level was not built"
fi

# SCAN SHIFT
scan_level() {
  local name=$1 level=$2
  shift 2
  if step "$name" 2h env BUILD_DIR="$PWD/build/checks/$name" tests/scan/run "$level" "$@"; then
    record PASS "$name" "$(grep -c '^scan_in.* PASS$' "$logs/$name.log") chains shifted"
  else
    local chains
    chains=$(grep -c '^scan_in.* FAIL$' "$logs/$name.log")
    record FAIL "$name" "$chains chains failed, $(last_line '^scan: ' "$logs/$name.log")"
  fi
}
scan_level scan_srm_tile srm_tile build/srm_tile/10_final.odb
scan_level scan_srm_top srm_top build/srm_top/10_final.odb build/srm_tile/10_final.odb

# FLAT TIMING
# File overrides that a shell may hold are cleared here and below, so that every check reads
# this run's files. Rows of the result table give mode, corner, setup WNS, setup TNS and hold WNS.
flat_timing() {
  local suffix=$1 out=$2
  step "flat_timing$suffix" 3h env TILE_OUT="$tile_out" TOP_OUT="$out" TILE_NETLIST= TOP_NETLIST= TILE_SPEF= TOP_SPEF= \
    FLAT_WORK=build/checks/flat_timing$suffix sta -no_init -exit scripts/flat_timing.tcl
  local flat
  flat=$(awk '$1 ~ /^(func|shift)$/ && NF == 8 {
      if ($2 == "SS" && (setup == "" || $3 < setup)) setup = $3
      if (hold == "" || $5 < hold) hold = $5
    } END { if (setup != "") printf "setup WNS %s ps at SS, hold WNS %s ps", setup, hold }' "$logs/flat_timing$suffix.log")
  if grep -qx 'PASS flat timing' "$logs/flat_timing$suffix.log"; then
    record PASS "flat_timing$suffix" "$flat"
  else
    local fault
    fault=$(last_line '^FAIL ' "$logs/flat_timing$suffix.log")
    fault=${fault:-FAIL no result line}
    record FAIL "flat_timing$suffix" "${flat:+$flat, }${fault#FAIL }"
  fi
}

# PORT BUDGETS
# The top's leg at every pin of the eight tile copies against the tile's budgets, setup at SS
# and hold at FF, with the tile views that the top was built against.
port_budgets() {
  local suffix=$1 out=$2
  step "port_budgets$suffix" 1h env OUT="$out" ODB= SPEF= TILE_VIEWS= TILE_CONFIG= \
    BUDGET_WORK=build/checks/port_budgets$suffix openroad -no_init -exit scripts/port_budgets.tcl
  local line
  line=$(last_line '^(PASS|FAIL) port budgets' "$logs/port_budgets$suffix.log")
  if [ -z "$line" ]; then
    local fault
    fault=$(last_line '^FAIL' "$logs/port_budgets$suffix.log")
    fault=${fault#FAIL }
    line="FAIL port budgets: ${fault:-no result line}"
  fi
  record "${line%% *}" "port_budgets$suffix" "${line#*: }"
}

# CLOCK TREES, OUTLINES AND THRESHOLD VOLTAGE
layout_checks() {
  local level=$1 suffix=$2 out=$3 database=$4
  step "clock_report_$level$suffix" 2h env LEVEL=$level OUT="$out" ODB= SPEF= TILE_VIEWS= PARASITICS=extracted \
    CLOCK_WORK=build/checks/clock_report/$level$suffix openroad -no_init -exit scripts/clock_report.tcl
  local line
  line=$(last_line '^(PASS|FAIL) clock report' "$logs/clock_report_$level$suffix.log")
  if [ -z "$line" ]; then
    line=$(last_line '^FAIL' "$logs/clock_report_$level$suffix.log")
    line="FAIL clock report $level: ${line#FAIL }"
  fi
  record "${line%% *}" "clock_report_$level$suffix" "${line#*: }"

  step "check_level_$level$suffix" 30m env LEVEL=$level openroad -python scripts/check_level.py "$database"
  line=$(last_line '^(PASS|FAIL) check_level' "$logs/check_level_$level$suffix.log")
  [ -n "$line" ] || line="FAIL check_level $level: no result line"
  record "${line%% *}" "check_level_$level$suffix" "${line#*: }"
}

flat_timing "" "$top_out"
port_budgets "" "$top_out"
layout_checks srm_tile "" "$tile_out" build/srm_tile/10_final.odb
layout_checks srm_top "" "$top_out" build/srm_top/10_final.odb

# OWN SIMULATIONS
own_simulations() {
  local suffix=$1 root=$2
  if step "latency$suffix" 1h env BUILD_DIR="$PWD/build/checks$suffix" "$root/tests/latency/run"; then
    record PASS "latency$suffix" "$(grep '^FIGURE' "$logs/latency$suffix.log" | cut -d' ' -f2- | paste -sd, | sed 's/,/, /g')"
  else
    record FAIL "latency$suffix" "$(last_line '^latency: ' "$logs/latency$suffix.log")"
  fi
  local resets
  if step "xcheck$suffix" 1h env BUILD_DIR="$PWD/build/checks$suffix" "$root/tests/xcheck/run"; then
    resets=$(sed -n 's/^xcheck: //p' "$logs/xcheck$suffix.log" | paste -sd ';')
    record PASS "xcheck$suffix" "resets released together and apart: $resets"
  else
    resets=$(sed -n 's/^xcheck: //p' "$logs/xcheck$suffix.log" | paste -sd ';')
    record FAIL "xcheck$suffix" "resets released together and apart: $resets"
  fi
}
own_simulations "" .

finish
