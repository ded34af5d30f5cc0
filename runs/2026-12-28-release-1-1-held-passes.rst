Release 1.1: the held route in passes
======================================

The third held route (run record "Release 1.1: the ECO routed with the
released wires held") ran out of the machine's 47 GB at 12 threads in the
router's first iteration on stubborn tiles, with 56 markers, and wrote no
database. At 3226bac the held route runs in passes: each pass stops after
iteration 11, which in the first pass comes before that iteration, and writes
its database; the held nets in
the markers left are then given the type ``ROUTED`` (``flow/eco_wiretype.py
free``) and the next pass starts from that database. The passes below were
run by hand with the stage's scripts, 12 threads, on the fourth whole run's
top and the same held database as the third route (``11_2_held.odb``, 789
released nets free, 42,750 held). Below, a new net is one that the ECO added or
whose wires it removed (3,546), a free net one of the 789, and a net freed by a
pass a held net that a pass gave back the type ``ROUTED``.

First pass
----------

The router's end iteration is the last one that it runs (``iter_ >
END_ITERATION`` ends the loop), so a first try with ``-droute_end_iter 12``
went on into iteration 12 (stubborn tiles) and was stopped at its start. With
11 the pass repeated the third route exactly, as the router does at a fixed
thread count, and wrote its database after 1 h 36 min (peak 18.2 GB)::

    iteration   0       1      2     3    4    5    6   7   8   9   10  11
    markers  19,097   3,595  3,021  589  217  131  105  93  82  82  75  75

Of the 75 markers, 45 lay between a free net and a held one (18 held nets), 18
between two new nets, 5 between a free net and a new one, 4 between a new net
and the power grid and 3 between a new net and a cell.

Second pass
-----------

``flow/eco_unhold.py`` listed the 18 held nets, ``flow/eco_wiretype.py free``
gave them the type ``ROUTED`` (42,732 held), so that at most 3,546 + 789 + 18 =
4,353 nets could change, and the second pass started from the first pass's
database. It wrote its database after 1 h 18 min (peak 37.3 GB)::

    iteration   0    1    2    3   4   5   6   7   8   9  10  11
    markers   112  112  112   39  34  32  32   7   7   7   7   7
    kind       opt  opt  opt  opt gt  gt  gt  st  gt  st  gt  st

    opt: optimization, gt: guides tiles, st: stubborn tiles

Its first iteration added 37 markers to the 75 that it found, mostly ``Metal
Spacing`` on M2 between the power rails and clock nets that the ECO routed in
the first pass (28, such as ``clknet_0_u_xbar/g_response[7].response_clk``),
which the first pass had not reported. Iteration 3 cleared the 45 markers
between free and held wires, once the 18 nets were free, and most of the new
ones. Of the 32 left after iteration 6, 27 were the first pass's own, 15 of
them between two new nets (five places, each reported three times as M2
end-of-line keep-out); no normal iteration of either pass cleared those.

With few markers the router's schedule moved on sooner, to guides tiles at
iteration 4 and stubborn tiles at 7, where the first pass reached them at 8
and 12. So the end iteration did not keep this pass from the stubborn-tiles
iteration, but with 32 markers it grew to 37 GB and no further, and it took
the markers from 32 to 7. The next two stubborn-tiles iterations left the same
7, at five places in the collector::

    Short  u_collector/_14821_ (free)  clknet_2_3__leaf_...g_slot[0].slot_clk (new)  M2
    Short  u_collector/_15090_ (free)  u_collector/_15093_ (freed by a pass)        M2
    Short  u_collector/net11535 (free) u_collector/net15985 (held)                  M2
    Short  u_collector/_06863_ (new)   VSS                                           M3
    Lef58EolKeepOut  register ...g_hold[1].value[47]_reg  u_collector/eco_net_18964  M2 (x3)

.. image:: images/srm_top_eco_held_passes_markers.png

*The collector's part of the spine (x 300 to 500 um, y 120 to
190 um) with the 7 markers after the second pass in red, from
``flow/eco_marker_picture.py`` on that pass's database.*

Against the release's routed database, net by net (wire operations compared
without their type, by a scratch script whose count ran about 1% below the
command's ``nets_rerouted`` in the earlier runs), the second pass's database
has 1,350 new nets and 2,961 released nets with other wires, 4,311 in all, and
42,774 released nets unchanged.

Third pass
----------

One held net takes part in them (``u_collector/net15985``), so the third and
last pass frees it (42,731 held, at most 4,354 changed nets) and starts from
the second pass's database. Its first iteration again found more markers than
the last pass had left, 40 against 7: the 7 and 33 ``Metal Spacing`` markers,
nearly all between the power rails and clock nets (``clknet_0_*``, which carry
the clock tree's non-default rule, and lane clocks such as
``u_collector/g_lane[1].u_lane.g_hold[2].hold_clk``). So a pass's own final
count does not show every marker that the router finds when it reads that
database again; the second pass cleared such markers in its third iteration.
Whether a held route that ends with no marker also reads back clean is
therefore still to be shown, by the router and by the command's drc check.

The third pass went 40, 40, 40, 12, 8, 8, 6 and stayed at 6 through
iterations 6 to 11 (stubborn tiles at 6, 8 and 11; 59 min, peak 18.3 GB), at four places in the collector, none of them with a held net::

    Short  u_collector/_14821_ (free)  clknet_2_3__leaf_...g_slot[0].slot_clk (new)    M2
    Short  u_collector/_15090_ (free)  u_collector/_15093_ (freed by a pass)          M2
    Short  u_collector/_06863_ (new)   VSS                                            M3
    Lef58EolKeepOut  register ...g_hold[1].value[47]_reg  u_collector/eco_net_18964  M2 (x3)

Freeing held nets cannot clear these, and with them the stage stops after its
third pass, as written (``ECO route violations 6``).

Result
------

No held route has finished clean, so the stage's default stays the whole
route and release 1.1 stays as handed over. What the passes show:

- freeing the held nets in the lasting markers works as intended: the 45
  markers between free and held wires went in the next pass's third
  iteration, and the bound on the changed nets stays under the goal (4,354
  against 4,400, and 4,311 measured on the second pass's database);
- the markers that stay are at four places in the collector, between new,
  freed or free nets, a register's pin and a VSS strap, and only the router's
  stubborn-tiles iterations moved such markers. Those iterations need up to
  37 GB at 12 threads on this top with 32 markers, and more than the
  machine's 47 GB with 75. The next step is at those four places (the new
  cells' positions and their pins' access), not in the held list;
- each pass reads back clock-net spacing markers that the pass before did not
  count, so a clean end must also be read back clean.

Not checked: the release step's check that each held wire is unchanged (no
pass ended clean), and the cause of the clock-net spacing markers on reading a
database back.
