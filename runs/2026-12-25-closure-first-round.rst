Closure, first round: tile tree, top grid, repair margins and views
===================================================================

This round took the misses of the first full pass class by class. The tile's
clock tree was rebuilt twice, the top's power grid was redesigned for the IR
drop shared between the levels, the top's repair got margins measured from
extraction and from flat timing, and the tile's views are now timed with the
input edge that the top must keep. Setup is at SS and hold at FF, in ps, from
the stage reports of the commits named.

Tile clock tree
---------------

The register clock pins of the routed tile spanned 219 to 344 ps at SS around
a mean of 249 ps (skew 125.4 ps). The 27 registers across the partial-row
memories were one gate delay late, because their clock gate copies were fed
from a leaf. The clock report (``scripts/clock_report.tcl``) now holds every
register within 5% of the period of the mean (53.3 ps) at every corner, and it
failed that tile at all three corners, 95.1 ps over the mean at SS.

Three tree versions were routed or taken to global route:

- 1989c57 fed each gate copy from the tree level whose arrival came nearest
  the mean. The level was the register tree's root net, and the copies' clock
  pins saw 127 to 140 ps of slew at TT (estimate at global route). The run was
  stopped in detailed route.
- 38f993f gave each copy a BUFx4 of its own beside it, and the buffer's input
  moves up the tree. Routed at 8 threads, 10,156 markers to 0 in 8 iterations
  (52 min). Skew at SS fell to 59.8 ps (232.0 to 291.7 around 250.0), inside
  the window, but two port registers missed the 60 ps clock pin bar at TT,
  ``response_word[63]_reg`` at 63.5 ps, 81 um from its leaf buffer, and
  ``res_valid_reg`` at 62.1 ps, hung on a mid-tree net 58 um away. The ECO
  stage's swap of their buffers to SLVT (1919b46) gained 1.1 ps. Its whole
  sign-off run failed only the clocks check (28 passed)::

      FAIL  clocks       8 of 10 items passed
              fail slew/func/TT: 62.402 ps (at most 60), response_word[63]_reg/CLK; 2 of 5367 pins over

- 2007fae gives a register more than 40 um from its leaf buffer a driver of
  its own, as the registers across a memory get one. The tree stage made eight
  copies, and the worst register clock pin read 42.4 ps at TT at global route
  (estimate). Routed at 5 threads beside the top, 10,495 markers to 0 in 7
  iterations (69 min). The clock report passes at every corner (registers
  230.7 to 293.1 ps around 249.1 at SS, worst register clock pin 43.2 ps at
  TT), and the whole sign-off run gives SIGNOFF PASS, both the recorded run
  (28 checks) and the release run (29)::

      SIGNOFF PASS srm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  =============  =============  =============
Item                        a919ec2        1919b46        2007fae
==========================  =============  =============  =============
tree copies                 4, on leaves   4, buffered    8, buffered
8_grt setup, hold FF        +10.3, 8.3     +10.2, 8.7     +10.1, 8.7
route markers, iterations   10,098, 8      10,156, 8      10,495, 7
final setup, hold FF        +2.7, 0.6      +7.9, 0.6      +7.7, 4.5
register skew at SS         125.4          59.8           62.4
worst register pin, TT      57.5 (60.9     62.4           43.2
                            at a gate)
cells                       31,691         31,976         32,215
==========================  =============  =============  =============

Slew of the top's long nets
---------------------------

The routed top of 711a094 had 76 pins over the 320 ps slew limit at SS, on
four nets. Global route's estimate and extraction were compared on each
(``estimate_parasitics -global_routing`` on 8_grt.odb, sign-off's SS SPEF on
10_final.odb):

=================  ==============  ========  =====  ===========  ============
Net                Driver          Fanout    HPWL   Estimated    Extracted
=================  ==============  ========  =====  ===========  ============
u_xbar/net8600     BUFx5           69        55.4   288.7        366.4
u_xbar/net8601     BUFx5           69        46.6   281.9        355.8
net12028           BUFx16f         62        65.8   271.4        320.4
net9242            BUFx5           3         176.0  306.8        321.1
=================  ==============  ========  =====  ===========  ============

The wire capacitance agreed within 20% (26.0 against 31.4 fF on net8600, 27.4
against 24.7 fF on net12028), so most of the gap is in how the estimate
spreads the wire's resistance over the loads of a wide net. Extraction read 5
to 27% more slew, so repair at placement and global route now keeps 25% of the
limit in hand (1989c57). The top's global route then showed no slew miss.

Top power grid
--------------

Fed at the landings of the top's stacks, as review case P3 asks, the tile
dropped 2.44% on VDD against its 1%, and the top's drop at the landings of the
end tiles reached 3.32% on VDD and 6.56% on VSS against 2% (run record "Static
IR drop shared between the tile and the top"). The top's grid now has four M8
feeder straps in each half pitch over both tile rows, so that every tile M5
strap has a landing of each rail every 8 um (574 a rail a tile, from 123), M9
straps 6.4 um wide centred on the core, and one more bump column of the missing
rail at each side (6e338a2). The M5-to-M8 stacks have eight rows of cuts, so
that their M6 pads are 0.6 um tall against M6's 0.64 um maximum width (the
1,044 M6.W.2 markers), and the stacks from the M2 rails to the 0.216 um M5
straps have two columns (1989c57).

==========================================  ==============  =============
Split IR check (estimate)                   before          after
==========================================  ==============  =============
top drop at the landings, worst copy, VDD   24.84 mV        3.37 mV
top drop at the landings, worst copy, VSS   47.77 mV        5.32 mV
tile fed at the landings, VDD / VSS         2.44% / 2.22%   0.74% / 0.72%
sum, worst copy, VDD / VSS                  5.98% / 9.05%   1.22% / 1.48%
==========================================  ==============  =============

These rest on the grid on the placed top of the trial build and the memories'
typical-only models, so they are estimates. The tile's sign-off IR check with
the 574 landings as its sources passed on the tile of 1919b46.

Repair margins of the top
-------------------------

Flat timing split its worst bank read at SS (run record "Flat timing: the
top's port reference and the split of the cross-tile misses") into 61.2 ps in the tile's first cell,
which the view had timed with a sharp edge where the spine's net brought 249
ps, and 15 ps of derates that the view leaves out. The tile's views are now
timed with an 80 ps edge at every data input, and each input carries 80 ps as
its max_transition, which the top's repair and sign-off keep (the setup arc of
``bank_rd_data[11]`` moves from -75.3 to -50.1 ps). Repair keeps 15 ps of
setup margin.

Hold from the tiles' outputs read 8.3 to 10.2 ps worse flat than against the
views, since a view's clock-to-output arc takes the tile's late clock. A 25 ps
hold margin on every path took 8,743 hold buffers at the tree stage and stopped
it on the buffer limit::

    [INFO RSZ-0032] Inserted 8743 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

so the margin stays at 10 ps, and repair at global route times the tiles'
output arcs 7% early instead (about 14 ps of a 200 ps arc).

The trial build of the top (1989c57 with the tile views of a919ec2, the old
grid) reached global route with setup +0.6, hold +6.7 at FF, no slew miss and
43,718 cells. Its detailed route was stopped in the first iteration.

Routed top
----------

The top was built at bbc3fc6 against the views of the tile of 1919b46, written
with the 80 ps input edge, since the tile's third tree was still being routed.
Global route had no overflow, setup +15.9 and hold +10.0 at FF, no slew miss
and 45,016 cells. Detailed route went from 25,019 markers to 0 in 9 iterations
in 109 min at 10 threads, against 137 min for 25,456 markers before. The
narrower rail stacks changed the first count little, so the markers come from
the spine's density (81.6%) rather than from the M3 pads.

==========================  ====================  ====================
Item                        top of 711a094        top of bbc3fc6
==========================  ====================  ====================
8_grt setup, hold FF        +0.8, 10.0            +15.9, 10.0
9_eco_before setup, hold    -63.6, -4.5           -6.2, 3.2
slew misses after route     114                   0
final setup, hold FF        +4.5, 1.0             +13.0, 3.0
route                       25,456 to 0, 10 it.,  25,019 to 0, 9 it.,
                            137 min               109 min
cells, utilization          43,444, 81.5%         45,016, 81.6%
==========================  ====================  ====================

The whole sign-off run used a copy of ``signoff/srm_top.toml`` whose tile
entries name the views the top was built against (the repository's
configuration names the final tile's views, whose LEF obstructions differ).
It gives SIGNOFF FAIL with 24 checks passed::

    FAIL  drc          3 of 5 items passed
            fail rule/M9.W.5: 26 of 'Max. width of M9 : 2000nm' at (456.54, 154.44) in srm_top ...
            fail pending/rule/M6.W.2: nothing fails under the pending row srm_top:drc:rule/M6.W.2: remove the row
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.4617 % (at most 2), 17.2 mV at u_tile_2 (199.092, 64.53)
            fail drop/VSS: 2.4036 % (at most 2), 16.8 mV at u_tile_5 (333.54, 244.349)
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*/*: nothing fails under the pending row srm_top:electrical:slew/*/*: remove the row
    FAIL  macros       7 of 8 items passed
            fail pending/lef/srm_tile: nothing fails under the pending row srm_top:macros:lef/srm_tile: remove the row

The slew, M6.W.2 and macros misses are gone. The 6.4 um M9 straps of the new
grid break M9's 2 um maximum width, so each column is now a pair of 1.9 um
straps (7e49bc3), which the next top will route. The levels check read the
tile run of 1919b46 (clocks FAIL), and the record check found the cell area
4% above the recorded figure, which a recorded run of the next top renews.

Own checks on this top:

=========================  ==================================================
Check                      Result
=========================  ==================================================
flat timing                PASS, setup +13.0 at SS, hold +3.0 at FF; across
                           the tiles setup +31.7 (from -50.9), hold +15.6
                           (from -5.7); the same with the final tile's
                           netlist and parasitics
clock report               PASS, worst clock pin 33.6 ps at TT, register
                           skew 59.9 ps
IR split                   PASS, top at the landings at most 5.30 mV, every
                           copy at most 1.48% against 3%
landing check              PASS, 9,184 landings where the tile is fed
port budgets               FAIL, setup -172.9 at SS (215 pins), hold -51.4
                           at FF (476 pins)
check_level                PASS both levels (top 81.6%, SLVT 5.7%; tile
                           60.2%, SLVT 4.2%)
scan shift                 PASS, all 34 chains of the top (with the tile of
                           1919b46) and the 4 of the tile of 2007fae
=========================  ==================================================

The port budgets fail on paths that pass in the top's own timing and in flat
timing, so the split of 693 ps for the top and 0 ps of hold does not describe
the design. It is to be set again per port group.

Release runs
------------

``signoff run signoff/srm_tile.toml --release`` on the tile of 2007fae::

    SIGNOFF PASS srm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/srm_top.toml --release`` on the top of bbc3fc6, with the
repository's configuration (the released tile's views and GDS)::

    FAIL  macros       6 of 7 items passed
            fail lef/srm_tile: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: srm_tile is not drawn as in its library
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.4626 % (at most 2), 17.2 mV at u_tile_2 (199.092, 64.53)

    FAIL  drc          2 of 4 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: srm_tile is not drawn as in its library
            fail rule/M9.W.5: 26 of 'Max. width of M9 : 2000nm' at (456.54, 154.44) in srm_top ...
    FAIL  record       18 of 19 items passed
            fail cell_area_um2: 6734.8, recorded as 6542.3 (within 131)
    SIGNOFF FAIL srm_top (not signed off): 25 passed; failed: macros, ir, drc, lvs, record

The LVS and gds/cells items follow from the same mismatch, since the top's GDS
holds the tile of 1919b46. With the released tile's sign-off report the levels
check passes.

What was not run
----------------

- ``make signoff`` as a whole from a clean checkout. The top of this round is
  not built against the final tile, so the next round rebuilds it and then
  runs the whole target.
- The grid of 7e49bc3 (M9 in pairs) has been drawn on the top's floorplan and
  checked for its straps, stacks and landings only. Its IR drop and DRC come
  with the next routed top.
- The top's sign-off run with the repository's own configuration; the run
  above used a copy that names the tile views the top was built against.
