Release 1.1: a route that keeps released wires, fifth form
==========================================================

The ECO stage routes every net again and changes 28,327 nets against the
``nets_rerouted`` goal of 4,400 (run record "Release 1.1: the ECO routed
whole"). The routes that kept the released wires stopped on DRT-1231, or left
more markers than the whole route once every net that can meet that error was
freed (run record "Release 1.1: a route that keeps released wires, fourth
form"). This run gave the router what it lacked instead of freeing nets, and it
finished with no marker. It started from the stage's freed database of the
fourth whole run (``11_2_freed.odb``, sha256 ``21a30d6d...``) at 12 threads.
The scripts are committed at 8ef4613 as the stage's ``ECO_ROUTE=kept`` option,
and the stage's default is still the whole route.

Access points at the landings
-----------------------------

The router takes a kept wire end or via on a pin shape as a connection to that
pin, and needs one of the pin's access points inside the same worker. Access
points are stored for each cell class (master, orientation and track offset),
so ``flow/eco_access.py`` adds one to the class at every point where a kept wire
meets a pin away from that pin's preferred access point, after ``pin_access``
has run on the ECO's placement (``flow/eco_pins.tcl``)::

    ECO access points: 138561 landings of kept wires on pins, 42262 on the preferred access point, 5289 points added

The first two tries gave the new points the access of their landing (a via up,
or the wire's direction). The router then used them for new routes, and its
first iteration ended with 31,617 markers and stopped on pins that no route
reached::

    Completing 100% with 31617 violations.
    Error: u_collector/eco_net_19333 1 pin not visited #guides = 6
    [ERROR DRT-0206] checkConnectivity error.

All of the 1,191 nets named there were nets without wires, and none was a kept
net. The points now allow no access, so that new routes keep to the access
points that ``pin_access`` checked, while the workers still find one for each
landing. DRT-1231 did not occur again.

The route
---------

The global router routed the 3,546 nets without wires with no overflow. The
detailed router then ran with the stored access points (``-no_pin_access``) and
ended with no marker after 2 h 1 min, against the whole route's 2 h 15 min at
the same thread count::

    iteration       0       1      2     3    4   5  ...   26
    whole route  25,889   6,651  5,079  340   23   3  ...
    kept wires   20,755   5,016  4,483  523  118  32  ...    0

Its database was compared net by net with the released route (the wires of
each net as sorted shapes). The same comparison gives 28,057 for the whole
route, where sign-off counts 28,327, so it reads about 1% low::

    nets 47223 changed or new 7139 unchanged 40084
    changed 7139 of which kept in the freed database 3609, freed or new 3530

Of the 3,609 released nets that changed, 1,774 belong to the collector and
556 to the crossbar. They were ripped up by the router's later iterations,
which reroute the nets at each marker of the first, and the first iteration
leaves about 20,000 markers where new nets pass between the released wires of
the collector. The goal, which allowed about two blocked nets a new cell, does
not hold for this router even with every released wire kept.

Swaps
-----

The release's swap stage on this route::

    STAGE 9_eco_before setup_wns_ss -15.5, setup_tns_ss -24.9, hold_wns_ff -1.1, hold_tns_ff -3.8, slew_misses 18
    ECO 30 cells to SLVT for setup, 0 for the port budgets, 4 to RVT for hold, 0 to SLVT for slew, 0 clock buffers to SLVT for clock pin slew
    STAGE 9_eco setup_wns_ss 15.5, setup_tns_ss 0.0, hold_wns_ss 14.0, hold_wns_ff 0.6, slew_misses 18

The 18 slew misses are the loads of one crossbar net, ``u_xbar/net12218``
(70 pins), whose route changed::

    u_xbar/_16508_/D                      320.00  322.49   -2.49 (VIOLATED)
    u_xbar/_13658_/B1                     320.00  322.34   -2.34 (VIOLATED)

Its driver (``u_xbar/place12220``, ``BUFx6f_ASAP7_75t_SL``) has no faster twin
of the same outline, so the swap stage cannot mend them. Taking the buffer's
driver to SLVT in a trial session left the 18 misses. A larger buffer changes
the outline and both nets' pins, which needs a placement check and another
route. The row has 2.16 um free on the buffer's west side (fill only), room for
a second buffer that takes part of the 70 loads without moving a released
cell.

Sign-off of this form
---------------------

The final stage, GDS and views were written from this swapped database with
the committed scripts, by hand in a scratch checkout of c9749c2 whose build
folder held copies of the fourth whole run's tile, top and ECO sources, and
``signoff run signoff/srm_top_eco.toml`` judged the result::

    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        30 of 30 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 18 pins over; worst u_xbar/_16508_/D 0.3225 ns (at most 0.32)
            fail slew/func/FF: 11 pins over; worst u_xbar/_16508_/D 0.3224 ns (at most 0.32)
    OPEN  goals        5 of 6 items passed
            fail nets_rerouted: 7217 (at most 4400)

Equivalence, the bench, coverage, mutants and gate-level simulation passed as
well. Sign-off counts 7,217 rerouted nets, 78 more than our comparison. The
scratch folder held no sign-off run of the tile, so that run's power (11.0 mW,
the top's cells without the tiles), IR, levels and record items do not stand
for this form and are not quoted. The project's scripts were not run on it.

A trial on the slew misses
--------------------------

A trial by hand, with no script of the flow, moved the 34 westmost of the
net's 69 loads to a second ``BUFx6f_ASAP7_75t_SL`` in the free room beside the
driver (both on ``u_xbar/_07604_``), freed the wires of the two changed nets,
and ran the committed ``flow/eco_pins.tcl``, ``flow/eco_access.py`` and
``flow/eco_route.tcl`` (``ECO_ROUTE=kept``) on this form's routed database. The
global router routed the three nets, but the detailed router's first
iteration left 1,482 markers and its second 1,407, although only three nets
were new. The markers lie among wires that this same router had left clean, so
a second route on a routed ECO starts far from clean, and we stopped it after
35 minutes. Whether the split mends the slew was therefore not measured, and
the cause of those markers was not found.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole route (the stage)
     - Kept wires (this run)
   * - nets rerouted (sign-off)
     - 28,327
     - 7,217
   * - markers at the end of the route
     - 0
     - 0
   * - detailed route at 12 threads
     - 2 h 15 min
     - 2 h 1 min
   * - setup at SS, sign-off
     - +17.76 ps
     - +15.2 ps
   * - hold at FF, sign-off
     - +1.44 ps
     - +0.6 ps
   * - slew misses at SS, sign-off
     - 0
     - 18

The route that keeps the released wires works with the added access points,
and it changes a quarter of the nets that the whole route does. It still
misses the goal, and it fails sign-off's slew check on one crossbar net, so the
stage keeps the whole route. ``make top-eco ECO_ROUTE=kept`` as committed has
not been run to the end. The route was run by hand with a script that differs
from ``flow/eco_route.tcl`` only in writing the global route's database, and
the pin access and access point databases that the committed scripts write
were checked to be identical (sha256) to the ones that the route read. No
layout picture was taken, since the placement is that of the stage (run record
"Release 1.1: the unsorted-row ECO").
