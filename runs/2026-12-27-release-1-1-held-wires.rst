Release 1.1: the ECO routed with the released wires held
========================================================

The route that keeps the released wires (run record "Release 1.1: a route that
keeps released wires, fifth form") changed 7,217 nets against the
``nets_rerouted`` goal of 4,400, because the detailed router's repair
iterations ripped up about 3,600 released nets at the markers that new nets
left among them. The router reads a net whose wire is of type ``FIXED`` as
fixed: it routes other nets around it and never rips it up. This run held the
released wires so, and it was built on the fourth whole run's top at 12
threads, from the same access point database as the fifth form
(``11_2_access.odb``, sha256 ``859ff924...``), with the committed scripts.

Holding a wire
--------------

``flow/eco_wiretype.py`` decodes each released net's wire, encodes it again
with the type ``FIXED`` and decodes the result once more. It stops unless the
stored words of the two wires are the same apart from the type bits of each
path, so that nothing but the type can change. After the route it gives each
held net the type ``ROUTED`` again, and stops unless the net's wire is still
the one that it was given before the route, operation by operation, and unless
no other net is left ``FIXED``. Its ``selftest`` mode moves one point of one net
and shows that the comparison fails on it::

    ECO wire type fix: 43539 nets                                  (17 s)
    ECO wire type selftest: a moved point on net17812 is seen

Every released net held
-----------------------

With all 43,539 released nets held, the global router again routed the 3,546
nets without wires with no overflow, and the detailed router's markers fell
more slowly than in the fifth form and then stopped falling::

    iteration                     0       1      2      3      4      5
    fifth form (kept wires)    20,755   5,016  4,483    523    118     32
    every released net held    19,090   3,588  3,014  2,005  1,725  1,617

Of the 1,617 markers after iteration 5, 1,328 were the same marker (rule,
nets and box) as after iteration 3. Every marker of iteration 3 lay between a
new net and a held one (1,744), between two new nets (251), or between a new
net and a cell (10); none lay between two held nets. They were mostly M2
end-of-line keep-out (1,113) and shorts (588), next to pins of released cells
that a freed net has to reach: at ``u_collector/_28240_/B``, for one, the freed
net ``u_collector/net11349`` (33 pins) must reach the pin where the held wire of
``u_collector/_13798_`` passes. The router cannot clear such a marker by moving
the new net alone. The run was stopped in its sixth iteration, after 1 h 45 min.

.. image:: images/srm_top_eco_held_markers.png

*The collector's part of the spine (x 300 to 500 um, y 120 to 190 um) with the
markers left after iteration 5 of this route in red (0.6 um squares), from
``flow/eco_marker_picture.py`` on the ECO's placement.*

Released nets in the lasting markers left free
----------------------------------------------

``flow/eco_unhold.py`` lists the held nets that take part in a marker after
iterations 4 and 5 of that route: 671 nets (625 after iteration 5 alone, 1,202
over iterations 1 to 5). The list was committed as ``eco/route_unheld.txt`` at
077108a with its generator (it grew to 789 nets for the third route below),
and ``flow/eco_wiretype.py`` leaves those nets ``ROUTED``, so that
the router may rip them up and route them again, while the other 42,868 stay
held. Only those 671 released nets can then change, so the route changes at
most 3,546 + 671 = 4,217 nets by the nets' own count.

The route with those nets free
------------------------------

``make top-eco ECO_ROUTE=held THREADS=12`` at 077108a ran the stage from its
edits with the list in place (``ECO wire type fix: 671 released nets left free
to move``, 42,868 held). The free nets let the markers fall further, and then
they stopped falling again::

    iteration       0       1      2     3     4     5     6     7     8     9
    markers      19,097   3,595  3,021   745   413   322   280   256   248   247

Of the 247 markers after iteration 9, 220 were the same as after iteration 6.
186 of them lie between a held net and a free one, 27 between two new nets, 17
between a held net and a new one, 14 between a new net and a free one and 3
between a new net and a cell; 102 held nets and 78 free ones take part. They
are again M2 end-of-line keep-out (138) and shorts (72) at pins of released
cells. At ``u_xbar/_14543_/A2``, for one, the released route reached the pin
of the free net ``u_xbar/net12211`` with a via at (243.081, 152.127) and left on
the M2 track at y = 152.127 um, while the held wire of ``u_xbar/net15058`` runs
on the track below it (y = 152.091 um). Once ripped up, the free net did not
come back to its old landing in any later iteration, and the marker sits where
the held wire passes the pin. At
``u_collector/_28240_/B`` the freed net ``u_collector/net11349`` had likewise
left its pin on the track below the one that the held ``u_collector/_13798_``
uses.

.. image:: images/srm_top_eco_held_unheld_markers.png

*The crossbar's and collector's part of the spine (x 220 to 500 um, y 120 to
190 um) with the 247 markers after iteration 9 of the route with the 671 nets
free, from ``flow/eco_marker_picture.py`` on the ECO's placement.*

The cause we read from this: a net that loses its wires also loses the
landings on its pins that the released route had found legal beside the
wires now held, and the access points that ``pin_access`` gives on the ECO's
placement often sit under a held wire. The access points of the fifth form at
the kept wires' landings allow no access, and those of a freed net's old
landings do not exist. Access points are stored per cell class, so one that
allows access at one instance's landing would be offered at every instance of
the class; the fifth form's first tries showed what that does (31,617 markers).
This was not tried here.

A third route with 118 more nets free
-------------------------------------

``flow/eco_unhold.py --with`` added the 118 held nets in the markers after
iterations 6 to 9 of that route to the list (789 nets), and ``make top-eco
ECO_ROUTE=held THREADS=12`` at 251d700 routed again with 42,750 nets held, so
that at most 3,546 + 789 = 4,335 nets can change::

    iteration       0       1      2     3     4     5     6     7
    671 free     19,097   3,595  3,021   745   413   322   280   256
    789 free     19,097   3,595  3,021   589   217   131   105    93

The markers stopped falling again, at a third of the level. Of the 93 after
iteration 7, 91 were the same as after iteration 6: 50 between a held net and
a free one (24 held nets), 33 between two new nets, 5 between a free net and a
new one, 3 between a new net and a cell and 2 between a held net and a new
one; 57 of them M2 end-of-line keep-out and 22 shorts. Freeing the 24 held
nets would allow at most 4,359 changed nets, but it would leave the 33 markers
between new nets, which no list of held nets touches. The route went on to 82,
82, 75 and 75 markers after iterations 8 to 11. Its twelfth iteration, the
router's first on stubborn tiles, grew to 47 GB at 12 threads on this 47 GB
machine and was killed by the kernel for lack of memory (``Out of memory:
Killed process ... openroad.bin ... anon-rss:48974904kB``) at 60%, with 56
markers, 2 h 7 min into the stage. No database was written.

.. image:: images/srm_top_eco_held_third_markers.png

*The same window as above with the 93 markers after iteration 7 of the third
route.*

Result
------

No route finished, so there is no database to judge and the stage's default stays the whole route. The route with the 671
nets free was stopped in its tenth iteration, 1 h 40 min into the detailed
route, with 247 markers and falling by one an iteration, and was not kept.
What these routes show:

- no marker of either route lay between two held nets, and the markers
  between held and other wires stayed in place from one iteration to the next,
  as they would if the router does not move held wires. The release step's
  check that each held wire is unchanged did not run, since no route finished;
- with every released net held, about 1,600 markers between new and held
  wires were not cleared; with the 671 released nets in them free, about 250
  remained between free and held wires, and with 789 free, 93 after
  iteration 7 (half of them between free and held wires and a third between
  two new nets) and 56 when it ran out of memory, at pins where a freed or
  free net's released landing lay beside a held wire;
- the bound on the changed nets holds by construction, once the release step
  has found every held wire unchanged: 3,546 + 671 = 4,217 by the nets' own
  count against the goal of 4,400, and 4,335 with the 789 nets of the third
  route free;
- each round of freeing shrinks the markers that stay, but the list grows
  towards the goal's margin (4,400 against at most 4,335 now).

The options stay committed (``ECO_ROUTE=held``, ``flow/eco_wiretype.py``,
``flow/eco_unhold.py``, ``eco/route_unheld.txt``), since the next step builds
on them: access points at the freed and free nets' released landings, offered
at those cells without offering them at the other cells of the same class.
