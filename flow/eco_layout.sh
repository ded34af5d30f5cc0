#!/bin/bash
# Usage: BUILD=ECO_BUILD RELEASE_BUILD=TOP_BUILD flow/eco_layout.sh, from make.
set -euo pipefail
eco=$BUILD
log=$eco/11_eco.log

# EDITS AND PLACEMENT
openroad -threads "$THREADS" -exit -no_init flow/eco_function.tcl 2>&1 | tee "$log"

# ROUTING
# The nets whose pins changed lost their wires in the edit session, and the nets over the
# new cells lose theirs here, so that the global router gives them new guides. The other
# nets keep the released route's guides. With ECO_ROUTE=kept they keep their wires too,
# and the access points found on the ECO's placement are given the points where those
# wires meet their pins.
openroad -python -exit flow/eco_free.py "$eco/11_1_placed.odb" "$eco/11_new_cells.txt" "$eco/11_2_freed.odb" \
  "$eco/11_freed.txt" 2>&1 | tee -a "$log"
route=${ECO_ROUTE:-whole}
if [ "$route" = kept ] || [ "$route" = held ]; then
  openroad -threads "$THREADS" -exit -no_init flow/eco_pins.tcl 2>&1 | tee -a "$log"
  openroad -python -exit flow/eco_access.py "$eco/11_2_pins.odb" "$eco/11_2_access.odb" 2>&1 | tee -a "$log"
fi
# With ECO_ROUTE=held the released wires become of type FIXED for the route, so that the
# router cannot rip them up, and of type ROUTED again after it, each checked unchanged.
# The released nets of eco/route_unheld.txt stay free to move: they are the held nets in
# the markers that stopped falling when every net was held (about 1,600), and then when
# the first 671 of them were free (about 250).
if [ "$route" = held ]; then
  openroad -python -exit flow/eco_wiretype.py fix "$eco/11_2_access.odb" "$eco/11_2_held.odb" \
    "$eco/11_held.txt" eco/route_unheld.txt 2>&1 | tee -a "$log"
fi
if [ "$route" = held ]; then
  # A held route runs in passes of twelve router iterations (0 to 11). After a pass that
  # leaves markers, the held nets in them are freed and the next pass starts from its
  # database, with its own repair iterations.
  start=$eco/11_2_held.odb
  cp "$eco/11_held.txt" "$eco/11_held_pass1.txt"
  for pass in 1 2 3; do
    ECO_ROUTE_PASS=$pass ECO_ROUTE_SOURCE=$start \
      openroad -threads "$THREADS" -exit -no_init flow/eco_route.tcl 2>&1 | tee -a "$log"
    violations=$(cat "$eco/11_3_pass${pass}_violations.txt")
    held=$eco/11_held_pass$((pass + 1)).txt
    if [ "$violations" -eq 0 ]; then
      cp "$eco/11_held_pass${pass}.txt" "$held"
      break
    fi
    if [ "$pass" -eq 3 ]; then
      echo "ECO held route ends its third pass with $violations violations" | tee -a "$log"
      exit 1
    fi
    python3 flow/eco_unhold.py "$eco/11_held_pass${pass}.txt" "$eco/reports/11_route_pass${pass}_drc.rpt" \
      > "$eco/11_unheld_pass${pass}.txt"
    if [ -s "$eco/11_unheld_pass${pass}.txt" ]; then
      openroad -python -exit flow/eco_wiretype.py free "$eco/11_3_pass${pass}.odb" "$eco/11_3_pass${pass}_free.odb" \
        "$eco/11_held_pass${pass}.txt" "$eco/11_unheld_pass${pass}.txt" "$held" 2>&1 | tee -a "$log"
      start=$eco/11_3_pass${pass}_free.odb
    else
      cp "$eco/11_held_pass${pass}.txt" "$held"
      start=$eco/11_3_pass${pass}.odb
    fi
  done
  openroad -python -exit flow/eco_wiretype.py release "$eco/11_3_pass${pass}.odb" "$eco/11_3_routed.odb" \
    "$held" "$eco/11_2_held.odb" 2>&1 | tee -a "$log"
else
  openroad -threads "$THREADS" -exit -no_init flow/eco_route.tcl 2>&1 | tee -a "$log"
fi

# THRESHOLD VOLTAGE SWAPS
# The release's own last stage mends what the ECO's loads and clock sinks moved, by cell
# swaps that change no wire, on the routed ECO as it did on the routed release.
cp "$eco/11_3_routed.odb" "$eco/9_route.odb"
openroad -threads "$THREADS" -exit -no_init flow/eco.tcl 2>&1 | tee -a "$log"
