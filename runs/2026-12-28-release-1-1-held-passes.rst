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
released nets free, 42,750 held).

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
    Short  u_collector/_15090_ (free)  u_collector/_15093_ (freed)                  M2
    Short  u_collector/net11535 (free) u_collector/net15985 (held)                  M2
    Short  u_collector/_06863_ (new)   VSS                                           M3
    Lef58EolKeepOut  register ...g_hold[1].value[47]_reg  u_collector/eco_net_18964  M2 (x3)

.. image:: images/srm_top_eco_held_passes_markers.png

*The collector's part of the spine (x 300 to 500 um, y 120 to
190 um) with the 7 markers after the second pass in red, from
``flow/eco_marker_picture.py`` on that pass's database.*

Third pass
----------

One held net takes part in them (``u_collector/net15985``), so the third and
last pass frees it (42,731 held, at most 4,354 changed nets) and started at
04:28 from the second pass's database.
