Whole run and the top's ECO
===========================

We ran ``make signoff`` as a whole from a clean clone at b94ec2d, with
``THREADS=12``, from 20:23 to 23:57. It rebuilt both levels from nothing, ran
the sign-off command on each and every project script. It ended with 13 steps
passed and 4 failed. Two of the failures came from our own scripts, and the top
then went through one more ECO round on its routed database. Setup is at SS and
hold at FF, in ps.

Results of the whole run
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result at b94ec2d
     - Cause, and what followed
   * - build of the tile
     - GDS and views in 50 min, setup +7.7, hold +4.5, 32,215 cells
     - Its LEF, Liberty and netlist are byte for byte those of the released
       tile of 2007fae.
   * - build of the top
     - GDS in 1 h 42 min; 25,364 markers to 0 in 8 iterations (82 min)
     - Built against the released tile with the grid of 7e49bc3.
   * - sign-off, tile
     - recorded as FAIL, though the command said SIGNOFF PASS (28 passed)
     - The command now follows its verdict with the level's counts, and
       ``scripts/signoff.sh`` compared the whole line. Fixed in 81caaf8.
   * - sign-off, top
     - SIGNOFF FAIL, 23 passed: slack, macros, LVS, DRC, record; IR open
     - Slack: see below. Macros, LVS and DRC failed only because their pending
       rows had nothing left under them (the top holds the released tile, and
       no M9 strap breaks M9.W.5), so the rows went in 4e83777.
   * - tile fed at the landings, north row
     - PASS
     -
   * - landings of the top's stacks
     - PASS, 9,184 landings on 8 tiles
     -
   * - IR split between the levels
     - PASS, every copy at most 1.28% VDD and 1.73% VSS
     - See IR below.
   * - scan shift
     - PASS, 4 chains in the tile and 34 in the top
     -
   * - flat timing
     - FAIL, setup -16.5 at SS, hold -1.2 at FF
     - The top's own misses, seen from both levels.
   * - port budgets
     - FAIL, setup -225.6, hold -48.4
     - Budgets set again per port group, below.
   * - clock reports, outlines, latency, four-state runs
     - PASS
     - tile clock pin 43.2 ps, top 34.9 ps; SLVT 4.2% and 5.8%

The top missed timing on a path that its ECO stage had passed:

::

    STAGE 9_eco   setup_wns_ss 6.3, ... hold_wns_ff -1.8
    STAGE 10_final setup_wns_ss -11.4, ... hold_wns_ff -1.2
    fail setup/func/SS: -0.01139 ns, u_tile_6/bank_rsp_valid to
         u_xbar/g_response[3].u_response_gate.u_icg/ENA

In the ECO stage's report the clock trunk's nets carried 1.72 fF each, the
input pin alone, against 10.85 fF in the final stage. The final stage renames a
net that has the name of its clock buffer, because the SPEF reader takes a node
such as ``clock_feed_1:8`` for a pin of that buffer and drops the net's
parasitics. The ECO stage extracted before any such rename, so it chose its
swaps on a trunk without wire load. a4e48f1 renames those nets in the ECO
stage's own session before extraction.

The top's ECO
-------------

With a4e48f1 the top was redone from its ECO stage on the routed database of
the whole run (``make LEVEL=srm_top THREADS=6 gds abstract``; the tile's stages
saw no change). The ECO stage now saw the final stage's figure and swapped 7
cells to SLVT for setup and 5 to RVT for hold:

::

    STAGE 9_eco_before setup_wns_ss -11.4, ... hold_wns_ff -1.9, hold_tns_ff -3.7
    ECO setup round 1: 1 failing endpoints, 7 cells to SLVT, setup WNS 6.4 ps
    ECO hold round 1: 4 failing paths, 5 cells to RVT, hold WNS 0.5 ps, setup WNS 6.4 ps
    STAGE 10_final setup_wns_ss 6.4, ... hold_wns_ff 0.5, hold_tns_ff 0.0

.. list-table::
   :header-rows: 1

   * - Check on the top
     - Whole run (b94ec2d)
     - After the ECO (a4e48f1)
   * - sign-off
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF OPEN, 27 passed, IR open (tool row)
   * - setup, hold (sign-off)
     - -11.4, -1.2
     - +6.4, +0.5
   * - flat timing, both levels
     - -16.5, -1.2
     - +6.4, +0.5; across the tiles +20.6 at SS and +14.4 at FF
   * - port budgets (new budgets)
     - not run
     - PASS, setup +5.8, hold +7.6

The top's release run on the same database (``--release``, where nothing may
stay open) gives SIGNOFF FAIL with 28 checks passed and IR failed.

The hold margin of 0.5 ps at FF is thin. It is the ECO stage's own target, and
sign-off reads the same figure (``hold_slack_ns 0.000452`` in
``runs/signoff.csv``).

IR drop at the top
------------------

Sign-off reads 2.52% on VDD at ``u_tile_2`` and 2.46% on VSS at ``u_tile_5``,
against the top's 2%. The analysis gives a hardened block's supply current to
one node for each pin shape, at the shape's centre. The tile's supply pins are
its full-height M5 straps, so each tile's whole current enters the top's grid
on one row of nodes across the tile's middle. The tool's own output shows this.
``ir/VDD.voltage.csv`` holds one line for the tile::

    u_tile_2,VDD,M1,199.0920,64.5300,0.682339

and in ``ir/VDD.current.csv`` the tile's 46 M5 straps carry 66.1 mA into their
nodes at y = 64.53 um, against the tile's 65.5 mA (45.87 mW at 0.7 V). On one
strap the two segments that meet at that node carry 0.83 mA and 0.45 mA, the
strap's share of the tile's current::

    M5,199.0920,62.4790,M5,199.0920,64.5300,8.305e-04
    M5,199.0920,64.5300,M5,199.0920,70.1670,4.485e-04

A tile draws its current along its straps, at the 574 landings a rail that the
top's stacks give it. The sign-off row is therefore a tool row, and
``scripts/ir_drop.tcl`` stands in. With each tile's current spread over its
landings, the top's cells drop at most 8.58 mV (1.23%) on VDD and 10.37 mV
(1.48%) on VSS, the landings at most 3.80 and 7.06 mV, and each tile copy sums
to at most 1.28% and 1.73% with the tile's own 5.19 and 5.07 mV, against 3%.

Port budgets
------------

The tile gave the top 693 ps at every port with a minimum of 0. On both routed
tops four groups needed more at setup, and some outputs needed to be held past
the edge at hold (Sugarbird-SRM plan, Port budgets). We measured the tile's
side on the routed tile of 2007fae, for every pin at SS and FF, and set a
budget for each group between the two sides. ``scripts/port_budgets.tcl`` and
``scripts/tile_pins.py`` took the narrowest window of the matching entries,
which only worked while ``*`` was the only entry. Since a named entry can only
tighten the tile's side, the top's leg now gets the largest maximum and the
smallest minimum of the matching entries.

.. list-table::
   :header-rows: 1

   * - Tile built to
     - Result
   * - ``bank_rd_data`` 845, response source and valid 885
     - five ``bank_rd_data`` inputs 3.5 ps short of hold at FF after the ECO
       stage (17 paths, -43.9 ps in all); setup +9.1
   * - ``bank_rd_data`` 835, response source and valid 900, ``disp_credit``
       -20
     - setup -5.9 at ``bank_rsp_valid`` after the clock tree stage's repair,
       whose hold repair then reached the buffer limit (5,714 buffers,
       RSZ-0060), so the stage stopped
   * - ``bank_rd_data`` 835, response source and valid 885, ``disp_credit``
       -20
     - routed and final: setup +13.8, hold +0.7 at FF, 32,412 cells; a whole
       sign-off run gives SIGNOFF PASS (28 passed) once the response source
       bits are named as ``bank_rsp_data[68]`` to ``[70]`` (the command reads a
       bracket in a name as itself, so the ``?`` patterns first matched nothing)

The first try lost hold at the bank read registers. Their clock comes from a
gated branch about 30 ps after the reference at FF, and the repair kept 10 ps
of setup margin on top of the budget, so it had no room for hold delay. With
835 ps the window is 10 ps wider. The second try asked the tile for the
response source bits and ``bank_rsp_valid`` within 128.7 ps of the reference,
which its output registers and buffers do not reach. On the top after its ECO
the third try's budgets leave one pin of 3,480 over, ``u_tile_7/bank_rsp_data[70]``
at 891.9 ps against 885 ps, and the worst hold pin 7.6 ps inside its minimum.
That pin passes flat timing with +20.6 ps, so the group's window is a matter
of splitting the cycle, not of timing. The top's path runs through the source
decode, whose nets fan out to 24 and 69 loads, and a faster decode at the top
is the next fix.

Not done
--------

- ``make signoff`` has not run again after the ECO fix and the new budgets. The
  top's figures above come from its ECO on the whole run's routed database, and
  the new budgets change the tile, which the next whole run rebuilds.
- The top's detailed route took 82 min at 12 threads from 25,364 markers, most
  of them M3 spacing at the spine's stack landings. Its run time was not cut.
