First full pass: clock trees, routing, GDS and sign-off
=======================================================

Both levels were taken from the frozen RTL (c72fe73) through the new stages
after placement: the designed clock tree (``7_cts``), global route with two
rounds of repair (``8_grt``), detailed route (``9_route``), and the final
stage with fill, extraction, netlists and GDS (``10_final``, ``make gds``). The
tile ran with ``make LEVEL=srm_tile THREADS=8 gds`` and its views with
``make LEVEL=srm_tile abstract``. Every figure below is at SS for setup and at
FF for hold, in ps.

Tile
----

The first routing run ended with two M4 spacing markers after 64 iterations,
where the lowest read-data pin of each upper bank memory sat 48 nm above the
memory below it::

    violation type: Metal Spacing
        srcs: inst:u_bank/u_bank_sram_1.u_macro net:u_bank/u_bank_sram_0.read_data\[0\]
        bbox = (17.7760, 81.6480) - (17.8000, 81.6960) on Layer M4

Stacked macros now stand one halo (1 um) apart (3645171), and the tile was
built again from its floorplan. The second run routed clean.

==========  =============  =============  ==================  ===============
Stage       Setup WNS/TNS  Hold SS / FF   Overflow or DRC     Cells, util.
==========  =============  =============  ==================  ===============
6_place     0.0 / 0.0      ideal clocks   none                55%
7_cts       -1.2 / -1.2    17.1 / 6.4     none                31,360, 59.8%
8_grt       +0.4 / 0.0     11.9 / 8.7     0 overflow          31,752, 60.0%
9_route     none           none           10,029 to 0 in 7    31,752
                                          iterations, 43 min
10_final    -3.2 / -3.2    6.2 / 1.4      0                   31,752, 60.0%
==========  =============  =============  ==================  ===============

The tree keeps the memories' clock pins off the tool's macro tree and hangs
each on a copy of the nearest leaf buffer, fed from the tree level whose
arrival comes nearest the registers' mean (290 ps at SS). The memory clock pins
see 37 to 39 ps of slew at SS and 19 to 21 ps at FF. ``scripts/check_level.py``
on the final database: 60.0% utilization, 124.69 x 124.74 um, SLVT 4.0% of
logic cells. The scan shift simulation passes all four chains (1,341 and three
of 1,342 flip-flops, 1,374 bits compared on each).

.. image:: images/srm_tile_routed.png
   :width: 400

Sign-off
~~~~~~~~

The first whole run found the written netlist joined two chain ends to their
ports: placement's port buffers had left the tile's ``scan_out[0]`` and
``scan_out[2]`` chain ends on nets named after the ports, so sign-off saw two
loops through the port buffers, two fighting drivers, 125 merger registers whose
next state differed from synthesis, and a failing workload on the final
netlist. The final stage now renames such a net (f6d6450), and the second whole run
(``signoff run signoff/srm_tile.toml -j 6 --record``) gave::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003197 ns (at least 0), u_merger/g_leaf[0].g_partial.u_partial_read.count[9]_reg/QN to u_merger/leaf_pointer[0][2]_reg/D; 1 of 11325 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 288.26 ps (at most 60), u_merger/g_leaf[0].g_partial.u_partial_read.capture_1[15]_reg/CLK; 14 of 5367 pins over
    SIGNOFF FAIL srm_tile (not signed off): 25 passed; failed: slack, clocks

Everything else passes, including DRC, LVS, equivalence with synthesis and with
the RTL, the bench on the final netlist from four starts, IR drop (power
45.8 mW on the workload) and mutants. Both misses stand in ``signoff/pending``.

``scripts/clock_report.tcl`` on sign-off's extraction fails on the same leaf
(22 misses over modes and corners, worst 288.3 ps at TT) and gives the tree's
figures:

======  ======================  ==========  ========================
Corner  Insertion min/mean/max  Skew        Memory clock pins (slew)
======  ======================  ==========  ========================
SS      221.2 / 248.7 / 329.2   108.0       233 to 289 ps (36 to 37)
TT      161.1 / 180.1 / 261.3   100.2       170 to 214 ps (25 to 26)
FF      128.8 / 142.8 / 225.6   96.8        135 to 173 ps (19 to 20)
======  ======================  ==========  ========================

The latest arrivals belong to the slow leaf. The memory clock pins stay far
under the bar at every corner (finding B1).

The clock slew comes from one gated leaf of the merger's partial-row read. Its
buffer was placed beside its clock gate, east of partial-row memory 0, while
its twelve registers sit west of it, so the router took the leaf round the
memory (25 fF of wire). A copy of the leaf buffer at the registers' centre
fixes it, and a resize fixes the 3.2 ps. A trial ECO script did both on the
routed database, but its incremental detailed route went from a clean layout to
over 600,000 markers, which shows that the wires outside the changed nets were
not kept as routed. The script was not committed. The fix for the next round
is either a working ECO stage or, at the clock tree, keeping a gate's leaf
buffer on the side of the memory where its registers are.

Top
---

The top's clock tree and global route were first tried on a placed top against
views of the tile's global route. With clocks held to M5 to M7, global route
after the tree was still in its overflow iterations (24 of 50) after four
minutes, because the spine's M5 straps take about a sixth of its vertical
tracks. M4 to M7 and M2 to M7 both cleared all overflow in four iterations, so
the top's clocks route on M4 to M7 (fc754b8).

The top was then built while the tile was routed again, against the views of
the first tile's global route (``TILE_VIEWS`` on the command line, the views
kept in a folder of their own). Its LEF is the same as the routed tile's. The
Liberty differs in the clock tree path of the tile, so the top's balance
against the tile is checked on the final views by flat timing.

==========  =============  =============  ==================  ===============
Stage       Setup WNS/TNS  Hold SS / FF   Overflow or DRC     Cells, util.
==========  =============  =============  ==================  ===============
6_place     0.0 / 0.0      ideal clocks   none                81%
7_cts       -2.8 / -3.1    18.2 / 6.6     none                42,975, 81.5%
8_grt       +0.3 / 0.0     21.7 / 10.0    0 overflow          43,364, 81.5%
==========  =============  =============  ==================  ===============

The tree puts the top registers' mean arrival one tile insertion (226 ps, the
midpoint of the view's clock tree path arcs) after the tile pins: tile pins at
353 ps, the four columns' registers at 640 to 649 ps against a target of
641 ps, with 3 to 7 BUFx2 delay stages a column.

.. image:: images/srm_top_global_route.png
   :width: 600

Detailed route of the top started from this global route at 7 threads. Its
iterations left 25,702, 6,001, 4,887, 338, 50, 14, 10, 9 and then 2 markers in each of the
next iterations, against 10,029, 1,528, 1,156, 32, 5, 5 and 0 for the tile. The
first three took about 20 minutes each. Two markers that stay through several
iterations are the pattern of the tile's abutted memories, so they are likely a
fixed geometry that the router cannot clear. The router had not ended when this
round closed, and its marker report is written only at the end, so their place
is not known yet. Its GDS, the top's whole sign-off, the flat timing of both
levels, the top's scan shift simulation and clock report are the next runs.

What was not run
----------------

- The top's detailed route did not finish inside this round, so the top has no
  final database, GDS or sign-off run yet.
- Flat timing (``scripts/flat_timing.tcl``) needs both levels' sign-off
  outputs and has not run on routed layouts.
- ``make signoff`` as a whole has not run, since it rebuilds both levels from
  nothing.
- The top was built against the views of the tile's first global route, not
  against the routed tile's views that a clean ``make signoff`` uses.
