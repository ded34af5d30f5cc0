#!/bin/bash
# Usage: BUILD=ECO_BUILD RELEASE_BUILD=TOP_BUILD flow/eco_layout.sh, from make.
set -euo pipefail
eco=$BUILD
log=$eco/11_eco.log

# EDITS AND PLACEMENT
openroad -threads "$THREADS" -exit -no_init flow/eco_function.tcl 2>&1 | tee "$log"

# ROUTING
# Each round holds every routed net but those that it must route. The first routes the nets
# that the edits touched and those over the new cells. The routed wires are spliced into the
# round's own database, whose held nets keep theirs, and the whole layout is checked. A later
# round routes the nets of every marker that the router or the check left.
# The router applies corner spacing and end-of-line rules only between its own wires, so a
# round leaves markers against held wires. Further rounds did not converge: after the first
# the check found 1,461 markers on 1,264 nets, and after the second 1,302 on 1,319. One
# round is made, and the markers that it leaves stand at sign-off.
rounds=1
input=$eco/11_1_placed.odb
new_cells=$eco/11_new_cells.txt
: > "$eco/11_free.txt"
for round in $(seq 1 "$rounds"); do
  echo "ECO route round $round" | tee -a "$log"
  openroad -python -exit flow/eco_hold.py "$input" "$new_cells" "$eco/11_free.txt" "$eco/11_2_held.odb" \
    "$eco/11_held.txt" "$eco/11_freed.txt" 2>&1 | tee -a "$log"
  status=0
  openroad -threads "$THREADS" -exit -no_init flow/eco_route.tcl 2>&1 | tee -a "$log" || status=$?
  [ "$status" = 0 ] || [ "$status" = 3 ] || exit "$status"
  [ "$status" = 0 ] && : > "$eco/11_marker_nets.txt"
  openroad -python -exit flow/eco_splice.py "$eco/11_3_routed.odb" "$input" "$eco/11_routed_nets.txt" \
    "$eco/11_4_spliced.odb" 2>&1 | tee -a "$log"
  openroad -threads "$THREADS" -exit -no_init flow/eco_check.tcl 2>&1 | tee -a "$log"
  if [ "$status" = 0 ] && [ "$(cat "$eco/11_check_count.txt")" = 0 ]; then
    break
  fi
  if [ "$round" = "$rounds" ]; then
    echo "ECO route leaves $(cat "$eco/11_check_count.txt") markers of the check after round $round" | tee -a "$log"
    break
  fi
  cp "$eco/11_4_spliced.odb" "$eco/11_5_round.odb"
  input=$eco/11_5_round.odb
  : > "$eco/11_no_cells.txt"
  new_cells=$eco/11_no_cells.txt
  sort -u "$eco/11_marker_nets.txt" "$eco/11_check_nets.txt" > "$eco/11_free.txt"
done

# THRESHOLD VOLTAGE SWAPS
# The release's own last stage mends what the ECO's loads and clock sinks moved, by cell
# swaps that change no wire, on the routed ECO as it did on the routed release.
cp "$eco/11_4_spliced.odb" "$eco/9_route.odb"
openroad -threads "$THREADS" -exit -no_init flow/eco.tcl 2>&1 | tee -a "$log"
