Release 1.1: the ECO routed whole
=================================

The first form of the ECO's route held every released net as a special net and
left 804 corner-spacing and end-of-line misses against them at sign-off (run
record "Release 1.1: the unsorted-row ECO"). We tried to route the ECO with the
released wires kept as ordinary routed nets, and then routed it whole from the
guides. The whole route is now the stage's route. Everything here was built on
the routed top of the third whole run (release 1.0's databases).

Released wires kept as routed nets
----------------------------------

The detailed router marks a net that enters with wires as routed. Its first
three iterations then route only the nets without wires, and later ones rip up
the nets of each marker, released ones included. The first attempt of the
earlier record was stopped in track assignment, which runs over every guide
(213,314 vertical wires) whatever the iterations do afterwards, and was taken
for a whole route. The global router likewise routes only the nets without
wires::

    [INFO GRT-0014] Routed nets: 3546

Four routes in this form stopped in the first iteration on one pin::

    [ERROR DRT-1231] Pin u_collector/g_lane\[4\].u_lane.beat_slot\[446\]_reg/SE does not have access point

They differed in the pin access (found by ``pin_access`` in the edit session and
read with ``-no_pin_access``, or the router's own) and in the fill (in place or
taken out), so neither was the cause. The pin's net (``net17236``, 45 pins of
the scan enable) was released untouched. Its wire lands on the pin's M2 bar at
the west end, about 1 um from the pin's M1 access points at the east end. When
a worker's edge falls between the two, the worker finds the pin through the
wire and no access point inside, and stops.

A fifth try freed every released net whose wire meets a pin only on a layer
without the pin's access points and more than 0.3 um from the preferred one
(231 nets, mostly scan-enable nets on the M2 bars of scan flops). It passed the
first two iterations and stopped in the third, an hour in at 7 threads::

    [INFO DRT-0199]   Number of violations = 22143.
    [INFO DRT-0199]   Number of violations = 3541.
    [ERROR DRT-1231] Pin u_dispatcher/in_beat\[86\]_reg/D does not have access point

Each stop costs a whole try, and we stopped the sixth.

Whole route
-----------

Beside these, the stage's freed database was routed whole: the global router
gives the 3,546 nets without wires their guides, every other net keeps the
released route's, and the detailed router routes every net again from the
guides. It ended with no marker after 2 h 27 min at 8 threads, against the
release's own route of the same top::

    iteration        0       1      2     3    4   5   ...  last
    release 1.0   23,988   6,367  4,720  329  19   6   ...  0
    ECO           25,889   6,651  5,079  340  23   3   ...  0

This is the committed stage (``flow/eco_route.tcl``, ``flow/eco_layout.sh``).
The route was run by hand with that script and ``THREADS=8`` on a database
whose checksum equals the one that the committed edit and free steps write
(``21a30d6d...``), its result was put in ``build/srm_top_eco``, and
``make top-eco THREADS=8`` made the swap stage's stamp current and built the
final stage, GDS and views from it. A ``make top-eco`` from scratch has not
been run with this route.

The fill now stays out from the edits until the final stage, as in the
release's own flow, and the final stage puts the released fill back and fills
the rest with plain filler::

    ECO fill to restore: 122926 of 124308 cells
    ECO fill restored: 122926 cells

The swap stage, on the whole route::

    STAGE 9_eco_before setup_wns_ss -2.9, setup_tns_ss -2.9, hold_wns_ss 14.9, hold_wns_ff -1.6
    ECO 12 cells to SLVT for setup, 0 for the port budgets, 4 to RVT for hold, 0 to SLVT for slew,
      0 clock buffers to SLVT for clock pin slew
    STAGE 9_eco setup_wns_ss 17.4, setup_tns_ss 0.0, hold_wns_ss 14.9, hold_wns_ff 1.4

No clock buffer changed, so the leaf buffer is gone from the ``[frozen]``
table's ``except`` list.

Sign-off
--------

``signoff run signoff/srm_top_eco.toml --record`` on the ECO built so::

    PASS  frozen       7 of 7 items passed (0 frozen.except names that match no change)
    PASS  routing      6 of 6 items passed (0 of 47223 signal nets open, 0 violations)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        30 of 30 items passed
    PASS  mutants      10 of 10 items passed (30 of 30, and 19 of 20 in control logic)
    OPEN  ir           drop/VDD 2.5237 % at u_tile_2, drop/VSS 2.4604 % at u_tile_5 (the tool row)
    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 28327 (at most 4400)
    SIGNOFF FAIL srm_top-eco (not signed off): 28 passed; failed: goals; open: ir

The routing and drc misses of the held-wire route are gone. The goal on
``nets_rerouted`` was derived in the plan for a route that keeps the released
wires (the patch's 1,691 nets and about two blocked nets a new cell). The whole
route changed the wires of 28,327 of the 47,223 signal nets, the rest coming
out as they were. The miss stands in ``signoff/pending`` under
``srm_top-eco:goals:nets_rerouted``, and the goal is unchanged. IR reads as in
release 1.0 and keeps its tool row.

The project's scripts on the ECO'd top, run by hand with the commands of
``make signoff``:

- scan shift: 34 chains shifted, as in release 1.0;
- tile feed points: ``PASS tile_ir_sources: 9184 landings on 8 tiles match the
  tile's feed points``;
- IR split: ``IR PASS``, top cells 1.24% on VDD and 1.49% on VSS, each tile
  copy at most 1.28% on VDD and 1.73% on VSS with the tile's own drop (an
  estimate);
- outline: ``PASS check_level srm_top: utilization 81.7%, die 533.09 x 308.88
  um, aspect 1.726, channels 9.954 to 9.954 um, SLVT 6.6% of logic cells``;
- flat timing across both levels: ``PASS flat timing``, setup +17.8 ps at SS
  and hold +1.4 ps at FF in ``func`` (release 1.0: +13.7 ps and +0.2 ps);
- port budgets on all 3,480 pins: ``PASS port budgets: SS setup worst slack
  11.1 ps at u_tile_7/disp_data[34], FF hold worst slack 5.0 ps at
  u_tile_3/req_data[12]`` (release 1.0: +8.7 ps and +5.8 ps);
- clock report: ``PASS clock report srm_top: worst clock-pin slew at TT 53.2
  ps, largest register skew 56.7 ps`` (release 1.0: 38.4 ps, 61.3 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (third whole run)
     - ECO, held-wire route
     - ECO, whole route
   * - markers at sign-off's routing check
     - 0
     - 804
     - 0
   * - drc
     - pass
     - fail (M2, M3 corner spacing, M4 spacing, M1 area)
     - pass
   * - nets rerouted (goal at most 4,400)
     - 
     - 3,469
     - 28,327
   * - setup at SS, sign-off
     - +13.65 ps
     - +5.97 ps
     - +17.76 ps
   * - hold at FF, sign-off
     - +0.21 ps
     - +0.10 ps
     - +1.44 ps
   * - cells resized by the swap stage
     - 
     - 35
     - 16
   * - power
     - 377.94 mW
     - 378.30 mW
     - 378.30 mW
   * - worst clock-pin slew at TT
     - 38.4 ps
     - 54.1 ps
     - 53.2 ps
   * - wire length
     - 
     - 691,508 um
     - 690,509 um

What is not done: a route that keeps the released wires and finishes, so that
the ``nets_rerouted`` goal is met; a ``make top-eco`` from scratch with this
route, which was run by hand with the stage's script; and a whole
``make signoff`` from a clean checkout with the ECO.
