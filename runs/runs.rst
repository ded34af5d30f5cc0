Runs
====

One line a run that was kept, newest last. Timing is at SS with ideal clocks
until the clock tree exists; hold is at FF and only for information before it.
WNS and TNS are in ps. Area is the core (tile) or die (top). The record of each
run that decided something is in this folder under the date and subject.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - tile synthesis at RADIX 4 to 10
     - 0977683 and later
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,617 to 44,324 cells
   * - tile layout, first
     - 0510db4
     - global route
     - -38.31 (placed 0.00)
     - -1,092 (placed 0)
     - -11.23
     - 0
     - not run
     - 133.97 x 134.19 um, 56%
   * - tile layout, supplies connected
     - e273db8
     - global route
     - -38.31 (placed 0.00)
     - -1,092 (placed 0)
     - -11.23
     - 0
     - not run
     - 133.97 x 134.19 um, 56%
   * - top layout, first
     - e273db8
     - global route
     - -38.79 (placed 0.00)
     - -336 (placed 0)
     - 0.00
     - 0
     - not run
     - 578.88 x 332.10 um, spine 82%
   * - tile layout at RADIX 4
     - 62875c1
     - global route
     - -28.65 (placed 0.00)
     - -398 (placed 0)
     - -9.42
     - 0
     - not run
     - 122.47 x 122.58 um, 55%
   * - top layout at RADIX 4
     - 62875c1
     - global route
     - -31.46 (placed 0.00)
     - -1,192 (placed 0)
     - 0.00
     - 0
     - not run
     - 532.87 x 308.88 um, spine 81%
   * - tile, first full pass
     - 79a953d
     - detailed route (2 markers left)
     - +0.1 (global route)
     - 0.0
     - +10.0
     - 0
     - 2
     - 124.69 x 124.74 um, 60.1%
   * - tile, memories one halo apart
     - 3645171 and f6d6450
     - final, GDS, sign-off
     - -3.2
     - -3.2
     - +1.4
     - 0
     - 0
     - 124.69 x 124.74 um, 60.0%
   * - top against the routed tile's views
     - 557f680 (route), 711a094 (ECO, final)
     - final, GDS, sign-off
     - +4.5
     - 0.0
     - +1.0
     - 0
     - 0
     - 533.09 x 308.88 um, 81.5%
   * - tile, gate copies across memories (ICGx1)
     - fec6573
     - final
     - +9.5
     - 0.0
     - +1.0
     - 0
     - 0
     - 124.69 x 124.74 um, 60.0%
   * - tile, ICGx4 gate copies and ECO stage
     - a919ec2 and 711a094
     - final, GDS, sign-off (PASS)
     - +2.7
     - 0.0
     - +0.6
     - 0
     - 0
     - 124.69 x 124.74 um, 60.0%
   * - top trial, narrower rail stacks, slew margin (old views and grid)
     - 1989c57 and later
     - global route (route stopped)
     - +0.6
     - 0.0
     - +6.7
     - 0
     - not run
     - 533.09 x 308.88 um, 81.5%
   * - tile, buffered gate copies fed up the tree
     - 38f993f and 1919b46
     - final, GDS, sign-off (FAIL, clocks)
     - +7.9
     - 0.0
     - +0.6
     - 0
     - 0
     - 124.69 x 124.74 um, 60.1%
   * - tile, drivers for far registers
     - 2007fae
     - final, GDS, sign-off (PASS, release PASS)
     - +7.7
     - 0.0
     - +4.5
     - 0
     - 0
     - 124.69 x 124.74 um, 60.2%
   * - top, new grid and repair margins, against the tile of 1919b46
     - bbc3fc6
     - final, GDS, sign-off (FAIL: M9.W.5; IR open)
     - +13.0
     - 0.0
     - +3.0
     - 0
     - 26 (M9.W.5)
     - 533.09 x 308.88 um, 81.6%
   * - tile, whole run
     - b94ec2d
     - final, GDS, sign-off (PASS)
     - +7.7
     - 0.0
     - +4.5
     - 0
     - 0
     - 124.69 x 124.74 um, 60.2%
   * - top, whole run, against the released tile
     - b94ec2d
     - final, GDS, sign-off (FAIL: slack; IR open)
     - -11.4
     - -11.4
     - -1.2
     - 0
     - 0
     - 533.09 x 308.88 um, 81.6%
   * - top, ECO on the whole run's routed top
     - a4e48f1
     - final, GDS, sign-off (OPEN: IR, tool row)
     - +6.4
     - 0.0
     - +0.5
     - 0
     - 0
     - 533.09 x 308.88 um, 81.6%
   * - tile, second whole run, per-group budgets
     - 2669e42
     - final, GDS, sign-off (PASS)
     - +14.0
     - 0.0
     - +0.6
     - 0
     - 0
     - 124.69 x 124.74 um, 60.3%
   * - top, second whole run, ECO with budget step
     - 2669e42
     - final, GDS, sign-off (FAIL: drc, lvs; IR open)
     - +13.7
     - 0.0
     - +0.2
     - 0
     - 1 (GDS missing an M2 piece)
     - 533.09 x 308.88 um, 81.6%
   * - top, second whole run, GDS written again
     - 752581c
     - GDS, sign-off (OPEN: IR, tool row)
     - +13.7
     - 0.0
     - +0.2
     - 0
     - 0
     - 533.09 x 308.88 um, 81.6%
   * - tile, third whole run
     - 5d9846a
     - final, GDS, sign-off (PASS)
     - +14.0
     - 0.0
     - +0.6
     - 0
     - 0
     - 124.69 x 124.74 um, 60.3%
   * - top, third whole run
     - 5d9846a
     - final, GDS, sign-off (OPEN: IR, tool row)
     - +13.7
     - 0.0
     - +0.2
     - 0
     - 0
     - 533.09 x 308.88 um, 81.6%
   * - release 1.1 ECO on the third whole run's top
     - cc043c2 (the stage of the commit that records it)
     - ECO routed, swapped and signed off, SIGNOFF FAIL (routing, drc)
     - +6.0
     - 0.0
     - +0.1
     - 0
     - 804 at sign-off's routing check
     - 533.09 x 308.88 um, 81.7%
   * - release 1.1 ECO, routed whole, on the third whole run's top
     - the stage of the commit that records it
     - ECO routed, swapped and signed off, SIGNOFF FAIL (goal nets_rerouted, now pending), IR open
     - +17.8
     - 0.0
     - +1.4
     - 0
     - 0
     - 533.09 x 308.88 um, 81.7%
   * - release 1.1 ECO, released wires kept except nets that can meet DRT-1231
     - aa09e87, on the third whole run's top
     - stopped in the first detailed-route iteration
     - n/a
     - n/a
     - n/a
     - 0
     - 27,754 markers at 60% of the first iteration
     - 533.09 x 308.88 um
   * - tile, fourth whole run (as the third, byte for byte)
     - aa09e87
     - final, GDS, sign-off (PASS)
     - +14.0
     - 0.0
     - +0.6
     - 0
     - 0
     - 124.69 x 124.74 um, 60.3%
   * - top, fourth whole run (as the third, byte for byte)
     - aa09e87
     - final, GDS, sign-off (OPEN: IR, tool row)
     - +13.7
     - 0.0
     - +0.2
     - 0
     - 0
     - 533.09 x 308.88 um, 81.6%
   * - release 1.1 ECO, fourth whole run (as the hand-made ECO, byte for byte)
     - aa09e87
     - ECO routed, swapped and signed off, SIGNOFF OPEN (goal nets_rerouted and IR, both pending)
     - +17.8
     - 0.0
     - +1.4
     - 0
     - 0
     - 533.09 x 308.88 um, 81.7%
   * - release 1.1 ECO, route that keeps released wires, fifth form (access points at the landings)
     - 8ef4613
     - ECO routed, swapped, final, GDS, sign-off by hand: FAIL on electrical (18 slew misses on one crossbar net), goal nets_rerouted 7,217
     - +15.5
     - 0.0
     - +0.6
     - 0
     - 0
     - 533.09 x 308.88 um, 81.7%
   * - release 1.1 ECO, released wires held as FIXED, every released net held
     - 077108a (scripts), on the fourth whole run's top
     - stopped in the sixth detailed-route iteration, markers no longer falling
     - n/a
     - n/a
     - n/a
     - 0
     - 1,617 markers after iteration 5
     - 533.09 x 308.88 um
   * - release 1.1 ECO, released wires held as FIXED, 671 released nets free
     - 077108a
     - detailed route stalled at about 250 markers, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 247 markers after iteration 9
     - 533.09 x 308.88 um
   * - release 1.1 ECO, released wires held as FIXED, 789 released nets free
     - 251d700
     - detailed route, killed for lack of memory in iteration 12 (stubborn tiles, 47 GB at 12 threads)
     - n/a
     - n/a
     - n/a
     - 0
     - 75 markers after iteration 11, 56 at 60% of iteration 12
     - 533.09 x 308.88 um
   * - release 1.1 ECO, held route in passes, first pass (789 released nets free)
     - 3226bac (by hand, the stage's scripts)
     - detailed route iterations 0 to 11, database written
     - n/a
     - n/a
     - n/a
     - 0
     - 75 markers after iteration 11
     - 533.09 x 308.88 um
   * - release 1.1 ECO, held route in passes, second pass (18 more nets free)
     - 3226bac (by hand, the stage's scripts)
     - detailed route iterations 0 to 11, database written
     - n/a
     - n/a
     - n/a
     - 0
     - 7 markers after iteration 11
     - 533.09 x 308.88 um
   * - release 1.1 ECO, held route in passes, third pass (1 more net free)
     - 3226bac (by hand, the stage's scripts)
     - detailed route, markers stuck at four places with no held net
     - n/a
     - n/a
     - n/a
     - 0
     - 6 markers after iterations 6 to 11
     - 533.09 x 308.88 um
   * - fifth whole run, tile (``make signoff``, THREADS=12)
     - db2c3bb
     - GDS, views, sign-off
     - +14.0 (sign-off)
     - 0
     - +0.6 (sign-off)
     - 0
     - 0 markers; SIGNOFF PASS
     - 124.69 x 124.74 um, 60.3%
   * - fifth whole run, top (``make signoff``, THREADS=12)
     - db2c3bb
     - GDS, sign-off
     - +12.4 (sign-off)
     - 0
     - -6.8 (sign-off, 4 endpoints)
     - 0
     - 0 markers after iteration 7; SIGNOFF FAIL (slack, electrical, record; IR open)
     - 533.09 x 308.88 um, 81.7%
   * - release 2.0 top, first try from the tree (``make LEVEL=srm_top``, THREADS=12, the fifth run's tile views)
     - 7c632ea
     - global route, stopped
     - -12.6 (global route)
     - -25.8
     - +10.0 (global route)
     - 0
     - n/a; hold buffers of 40 ps on the handshake inputs reached clock gate enables
     - 533.09 x 308.88 um, 81.9%
   * - release 2.0 top, second try from the tree (as above)
     - d5ce1eb
     - global route, stopped
     - -1.4 (global route)
     - -1.4
     - +10.0 (global route)
     - 0
     - n/a; the cloned gate's clock net 354 ps of slew, fed from another column
     - 533.09 x 308.88 um, 81.9%
   * - release 2.0 top, rebuilt from the tree (as above)
     - aef7c3b
     - GDS, sign-off
     - +19.9 (sign-off)
     - 0
     - -0.25 at TT (sign-off, 1 endpoint)
     - 0
     - 0 markers after iteration 7; SIGNOFF FAIL (slack, clocks, record; IR open)
     - 533.09 x 308.88 um, 81.8%
   * - release 2.0 top, swaps of the window stage (by hand, the driver's commands)
     - faec754
     - swaps, final, GDS, sign-off
     - +19.9 (sign-off)
     - 0
     - +1.3 at TT, +2.2 at FF (sign-off)
     - 0
     - 0 markers (route of aef7c3b); SIGNOFF OPEN (IR open, 29 passed)
     - 533.09 x 308.88 um, 81.8%
