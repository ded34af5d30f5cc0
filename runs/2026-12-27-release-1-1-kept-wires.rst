Release 1.1: a route that keeps released wires, fourth form
===========================================================

The ECO's route misses its ``nets_rerouted`` goal, because the committed stage
routes every net again (run record "Release 1.1: the ECO routed whole"). Two
routes that keep the released wires had failed before it, one with the wires
held as special nets and one with them entered as routed nets, which stopped
the detailed router on DRT-1231. This run tried the second form again, with the
router's condition for that error worked out first. It was built on the
committed stage's freed database (``11_2_freed.odb`` of the third whole run's
ECO) at 3 threads, beside the first part of the fourth whole run, and stopped in
its first iteration.

The router's condition
----------------------

The router reads a pin of a routed net into a worker when a wire end or a via of
the net lies on the pin's shape inside the worker's box. It then needs one of
the pin's access points inside the same box, and stops with DRT-1231 if none is.
Wires that the router makes end on access points, so released wires should
meet this only where the access points have moved (new neighbours) or where a
wire touches the pin elsewhere. Worker boxes are built from whole gcells, so a landing and an
access point in one gcell are always in or out of a box together.

We ran ``pin_access`` on the freed database (7 min) and compared each landing of
a kept wire on a pin with the gcell of the pin's access points. The database
gives each pin's preferred access point, and the other access points only per
master, not per placed cell, so the count has two bounds::

    pins 134907 landed 134907 landing outside the preferred access point's gcell 21640 risky nets 13310
    (against every access point of the master's pin) risky nets 8

The two pins on which the earlier tries stopped
(``u_collector/g_lane[4].u_lane.beat_slot[446]_reg/SE`` and
``u_dispatcher/in_beat[86]_reg/D``) are among the 13,310 and not among the 8, so
the true set lies between the bounds, and only the upper bound is safe.

The route
---------

The 13,310 nets lost their wires as well, and the global router routed them with
the stage's 3,546 nets, with no overflow::

    [INFO GRT-0014] Routed nets: 16856

The detailed router then ran with the stored access points
(``-no_pin_access``). Its first iteration routes only the nets without wires,
and it had already left more markers at 60% than the whole route leaves at the
end of its first iteration::

    Completing 50% with 22346 violations.
    Completing 60% with 27754 violations.

    whole route, first iteration complete: 25,889

From the second iteration on, the router rips up the nets of each marker, kept
ones included, so these markers would have moved many more released nets on top
of the 16,856. We stopped the run after 53 minutes, since it could not meet the
goal of 4,400 and was taking cores from the whole run.

Result
------

No database was kept. Four forms of the route are now on record: released wires
held as special nets (804 rule misses at sign-off), kept as routed nets (DRT-1231
on two pins, in five tries), kept except for every net that can meet DRT-1231
(above), and the whole route of the committed stage, which finishes clean. The
goal stays as the plan derived it, and the miss stays in ``signoff/pending``
with the whole route's figure.
