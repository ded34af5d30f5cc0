Release 1.1: the unsorted-row ECO
==================================

We built the ECO of release 1.1 (Sugarbird-SRM plan, Release 1.1: unsorted rows)
on the routed top of the third whole run, whose databases are those of release
1.0, and signed it off in its own configuration (``signoff/srm_top_eco.toml``).
The runs used ``THREADS=12``. This record covers how the stage came to its
present form. It is not a whole run of ``make signoff`` from a clean checkout,
which has not been made with the ECO yet.

Function
--------

The patch (``eco/out_error_unsorted.patch``) adds ``rtl/srm_collector_order.sv``,
one line in the collector lane, the rule in the model and its tests, and the
bench run ``unsorted``, the twelfth. On the patched copy:

- the model tests pass (157), and so do the release's own (154);
- ``signoff run --only lock,design,bench,coverage`` passes, with all twelve runs
  at about 16 s of simulation together;
- mutants pass, 30 of 30 and 19 of 20 in control logic. The survivor is the
  release's credit reset in lane 2 (``srm_collector_lane.sv``, the CREDITS
  block's ``if (reset)`` stuck at 0). A bounded proof on a scratch copy (SBY,
  smtbmc with z3, any start state) shows that the lane's ``owed`` count and
  ``res_credit`` reach 0 within the specified 8 edges of reset anyway, so the
  fault cannot be seen at the ports. It does break the rule that a credit
  output stays low in reset, on a wire inside ``srm_top`` that no bench reads.
  It stays listed here;
- ten hand-made faults of the order check (the flag tied low, ``<`` for
  ``<=``, the sticky flag never or always cleared, ``have_column`` kept across
  rows, a 15-bit compare, the last entry ignored, the check on every cycle, the
  compare against the row's first column, no reset) were put into scratch
  copies. ``unsorted`` fails on nine. The tenth, ``<`` for ``<=``, cannot be
  seen at the ports, because the merger sums equal columns that meet and no two
  successive entries of a row share a column.

Cones and placement
-------------------

The first plan copied the full fan-in cones of the 40 changed registers: 1,233
cells, 64 removed. Timed with estimated parasitics, the copies of the output
arbiter behind each beat's error flag took the worst path from +139.6 ps to
-1.0 ps. The stage now stops a cone at every net whose simulated values equal
those of a database net. The stage's own lines::

    ECO: 16 ungated leaves of core_clk
    ECO plan: 144 new registers, 40 changed registers, 887 cone cells, 319 isolation buffers,
      157 cone nets found in the database, 40 dead cells, 1031 new nets, 341 existing nets
      touched, 8 clock leaves
    ECO placement: 1350 new cells, legalized 1.5 um from their targets at the median, 5.4 um at most
    ECO fill restored: 122926 of 124308 cells

The isolation buffers came after a first route without them, in which the new
loads on ``g_lane[7].read_select_reg`` (14 loads, 18.3 fF, 229 ps of slew at
SS) cost that path about 100 ps and the top went to -41.0 ps at SS.

Density of the collector's part before and after the placement, in % of each
10 um bin (``reports/eco_density_*.rpt``, rows from north to south, columns
from x = 300 um)::

    before  y 166.9   3  44  43  42  37  14  11  28  33  34  34  49  61  64  61  58  51  32
    after   y 166.9   3  44  54  50  51  14  11  28  33  34  34  50  78  64  61  69  57  33
    before  y 136.9   4   8  19  37  39  30  46  33  34  48  59  64  69  73  72  73  57  56
    after   y 136.9   4   8  19  38  55  45  49  34  34  48  59  64  78  76  72  73  57  56

.. image:: images/srm_top_eco_collector.png

The collector's part of the ECO'd top: released cells grey, new logic and
registers red, isolation buffers blue, one group a lane along the north and
south edges of the spine.

Routing
-------

The route took four attempts.

1. ``global_route -start_incremental`` and ``-end_incremental`` around the
   edits, then ``detailed_route``. The router read 471,895 guides and assigned
   tracks to 213,737 vertical wires, a full route of the top. A test that
   destroyed one net's wire on the released database and ran
   ``detailed_route`` alone did the same (454,145 guides). We stopped both.
2. The nets that the ECO does not route held as special nets, with their wires
   copied as special boxes. The router then routed only the ECO's nets (1,642
   of them, no overflow at global route), and crashed at the end in
   ``dbITerm::setAccessPoint`` while writing its pin access back. Pin access is
   now found with ``pin_access`` before the nets are held.
3. The route completed with no marker, but the router had cleared the wires of
   all 43,840 held nets when it wrote its result. The routed nets' wires are now
   spliced into the placed database (``flow/eco_splice.py``), which copies each
   wire's data and checks that the via tables agree.
4. The spliced layout timed as below, but sign-off's routing check found 812
   misses, 731 of them between a routed and a held net. 616 of the 812 were
   corner spacing and most of the rest end-of-line and spacing, and its drc
   check found the same on M2 to M4.
   The router applies these rules between its own wires and not against
   special boxes. Four more were shorts of new decap fill to routed nets, found
   by LVS. The stage now checks the spliced layout whole with the router's
   checker (``drt::check_drc``), and the gap fill after the route is plain
   filler.
5. A loop routed the nets of every marker again with everything else held. It
   did not converge::

       ECO check: 1461 markers on 1264 nets        (after round 1)
       ECO route round 2
       ECO route ends with 3 violations on 4 nets
       ECO check: 1302 markers on 1319 nets        (after round 2)

   Each round frees about 1,300 nets, routes them blind to the same rules
   against their held neighbours, and leaves about as many markers. We stopped
   it in round 3. The stage now makes one round and leaves its markers to
   sign-off, and the next step is a route that the router makes whole, as in
   the release's own route stage.

Timing of the spliced layout of the fourth attempt, before and after the
release's own swap stage (``flow/eco.tcl``), in ps::

    STAGE 9_eco_before setup_wns_ss -17.9, setup_tns_ss -46.2, hold_wns_ss 13.6, hold_wns_ff -1.2
    ECO 32 cells to SLVT for setup, 0 for the port budgets, 2 to RVT for hold, 0 to SLVT for slew,
      1 clock buffers to SLVT for clock pin slew
    STAGE 9_eco setup_wns_ss 6.0, setup_tns_ss 0.0, hold_wns_ss 13.6, hold_wns_ff 0.1

Sign-off of the fourth attempt
------------------------------

``signoff run signoff/srm_top_eco.toml`` on that layout::

    PASS equiv, rtl, gatesim, bench, coverage, mutants, slack, clocks, electrical, sdc, ...
    FAIL frozen   clock_tree: clkbuf_2_3__f_clock_tap_3_regs BUFx16f L to SL; 26 except names
                  that matched no change
    FAIL lvs      4 shorts of FILL_ECO cells to routed nets
    FAIL routing  812 rule misses, routed against held nets
    FAIL drc      M2.S.6 124, M3.S.6 397, M4.S.2 48, M1.A.1 5
    FAIL ir       drop/VDD 2.5237 % at u_tile_2 (199.092, 64.53), drop/VSS 2.4604 %
    SIGNOFF FAIL srm_top-eco (not signed off): 25 passed

Its figures: cells_added 1,350, cells_removed 40, cells_resized 35,
cells_moved 0, nets_rerouted 3,469, setup slack +6.0 ps at SS, hold slack
+0.097 ps at FF, power 378.30 mW (release 377.94 mW). The ``except`` list and
the swapped leaf buffer are corrected in the configuration. The IR drop and its
node are those of release 1.0, and the same tool row now names the ECO.

Rebuild with the flow of this record's commit
---------------------------------------------

``make top-eco`` with the committed stage (one route round, plain filler in the
gaps, the stage split at the swapped database) rebuilt the ECO on the same
released top. The plan, placement, route and swaps came out as in the fourth
attempt, with the same lines and figures::

    ECO check: 1461 markers on 1264 nets
    ECO route leaves 1461 markers of the check after round 1
    STAGE 9_eco setup_wns_ss 6.0, setup_tns_ss 0.0, hold_wns_ss 13.6, hold_wns_ff 0.1

Its sign-off run (``signoff run signoff/srm_top_eco.toml``), in which the
goals (cells added 1,350 of at most 1,400, none moved, 3,469 nets rerouted of at
most 4,400), the record and the tile's levels check pass::

    PASS frozen       7 of 7 items passed
    PASS equiv, rtl, gatesim, bench, coverage, mutants, slack, clocks, lvs and the rest
    OPEN ir           drop/VDD 2.5237 %, drop/VSS 2.4604 % (the tool row)
    FAIL routing      804 rule misses: 616 corner spacing, 144 end-of-line keep-out,
                      31 end-of-line spacing, 9 minimum area, 4 spacing
    FAIL drc          M1.A.1 9, M2.S.6 124, M3.S.6 397, M4.S.2 48 (335 of 1,674 windows)
    SIGNOFF FAIL srm_top-eco (not signed off): 28 passed; failed: routing, drc; open: ir

LVS passes with the plain filler, and frozen passes with the corrected list.

The project's scripts on the ECO'd top, run by hand with the same commands as
``make signoff``:

- scan shift: ``SCAN PASS``, 34 chains, the longest 8,204 flops, as in release
  1.0;
- tile feed points: ``PASS tile_ir_sources: 9184 landings on 8 tiles match the
  tile's feed points``;
- IR split: ``IR PASS``, top cells 1.24% on VDD and 1.49% on VSS, each tile copy
  at most 1.28% on VDD and 1.73% on VSS with the tile's own drop (an estimate);
- outline: ``PASS check_level srm_top: utilization 81.7%, die 533.09 x 308.88
  um, aspect 1.726, channels 9.954 to 9.954 um, SLVT 6.6% of logic cells``;
- clock report: ``PASS clock report srm_top: worst clock-pin slew at TT 54.1
  ps, largest register skew 58.7 ps`` (release 1.0: 38.4 ps, 61.3 ps). The
  worst pin is a released register of lane 7 on a leaf that took new sinks;
- flat timing across both levels: ``PASS flat timing``, setup +6.0 ps at SS
  and hold +0.1 ps at FF in ``func`` (release 1.0: +13.7 ps and +0.2 ps);
- port budgets on all 3,480 pins: ``PASS port budgets: SS setup worst slack
  15.9 ps at u_tile_7/disp_data[39], FF hold worst slack 5.8 ps at
  u_tile_3/req_data[12]`` (release 1.0: +8.7 ps and +5.8 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (third whole run)
     - Release 1.1 ECO
   * - cells (flow count)
     - 44,875
     - 46,185
   * - cells added, removed, resized, moved
     - 
     - 1,350, 40, 35, 0
   * - nets rerouted
     - 
     - 3,469
   * - setup at SS, sign-off
     - +13.65 ps
     - +5.97 ps
   * - hold at FF, sign-off
     - +0.21 ps
     - +0.10 ps
   * - power
     - 377.94 mW
     - 378.30 mW
   * - markers at sign-off's routing check
     - 0
     - 804
   * - worst clock-pin slew at TT
     - 38.4 ps
     - 54.1 ps

What is not done: a route that leaves no rule miss, a sign-off run that gives
SIGNOFF OPEN on IR alone, and a whole ``make signoff`` from a clean checkout
with the ECO.
