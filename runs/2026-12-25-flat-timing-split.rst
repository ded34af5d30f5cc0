Flat timing: the top's port reference and the split of the cross-tile misses
==============================================================================

The flat timing of both levels (``scripts/flat_timing.tcl``, a1d3b2f) was run
again on the databases of the last sign-off runs: the routed top of 557f680
(route) and 711a094 (ECO, final), built against the views of the tile of
f6d6450, and the final tile of a919ec2 and 711a094. The script read the netlists
and parasitics that sign-off exported and extracted from them (the top's second
whole run, 9934bfd and c016982, and the tile's repeated run). Before the next
rebuild we copied both levels' databases, netlists, SPEF and views, the old
views of f6d6450 and the sign-off layout and parasitics folders into a build
folder of their own, and every figure here comes from those copies:

==============================  ===================================
Database                        SHA-256 (first 16 digits)
==============================  ===================================
top ``10_final.odb``            ``d740c0615d784c96``
tile ``10_final.odb``           ``617fdc72e8064b5f``
tile view, final, SS and FF     ``65d1629eea4ccb44``, ``4bfce0c5116eb254``
tile view of f6d6450, SS, FF    ``5de86e1010455333``, ``91da80f9a388dff2``
==============================  ===================================

These are the inputs that the sign-off reports of both levels name. Setup is
at SS and hold at FF, in ps, in ``func`` unless a mode is named.

Port reference
--------------

The top's constraints count the port budgets from the register nearest the
mean clock arrival (``at_mean_arrival``). In the top's sign-off run each tile
is a macro, so the mean is that of the top's own registers. In the flat
session every tile register counted as well, and the constraints picked a tile
register as the reference (``u_tile_6/u_sequencer/g_slot[4].value[5]_reg`` at
SS, ``u_tile_7/u_sequencer/g_slot[15].value[3]_reg`` at FF), so the input
ports missed hold by up to 12.7 ps against a reference that the top does not
have.

The script now disables the tiles' clock inputs while the constraints pick the
reference, then enables them again and times the whole design once before the
parasitics are read a second time. It writes the constraints as read, fails
when a port delay has no reference register or has one inside a tile, and
prints the reference and the worst input and output path of each session::

    REFERENCE core_clk u_collector/g_lane[2].u_lane.beat_slot[255]_reg/CLK
    REFERENCE ring_clk u_ring/command[5]_reg/CLK
    REFERENCE core_clk mean of the top's registers 631.5 ps
    INPUT  hold        5.7  refill_data[73] -> u_refill/in_beat[73]_reg/D

The reference registers of both clocks are the ones that the top's sign-off run
chose, in both modes at SS and FF, and the mean is sign-off's
``clock_latency_ns`` (0.6315 ns).

==========================  =====================  =====================
Item                        Before                 After
==========================  =====================  =====================
reference at SS             tile register          top register, as
                                                   sign-off
input hold at SS / FF       -12.7 / -11.7          +5.7 / +1.0 (sign-off
                                                   +5.7 / +1.0)
hold WNS at SS / FF         -12.7 / -11.7          +5.7 / -5.7
hold TNS at SS / FF         -28.0 / -40.4          0.0 / -9.6
setup WNS, TNS at SS        -50.9, -505.6          -50.9, -505.6
setup WNS at FF             +302.2                 +287.8
==========================  =====================  =====================

Every path that does not start or end at a port gives the figure that it gave
before. The first version of the fix did not time the design between enabling
the tile clocks and the second read of the parasitics, and gave -202.6 ps of
setup at SS: each tile net first timed after that read carried its wire
capacitance twice (``u_tile_3/net2712`` at 8.18 fF against 4.09 fF in the
SPEF). Timing the design once in between removed it.

The check was seen to fail on two bad inputs. With the tile's SPEF named at a
missing path it stops before any session::

    FAIL no parasitics .../no_such/SS.spef

With the tile clocks left on in a copy of the script (the old reference), every
session fails and the script exits with 1::

    MISS func SS: session exited with 1 (core_clk port delays count from
        u_tile_6/u_sequencer/g_slot[4].value[5]_reg/CLK, a tile register)
    FAIL flat timing: 8 misses

Setup across the tile boundary
------------------------------

The worst setup path runs from ``u_refill/sram_write[1]_reg`` through the
crossbar into ``u_tile_5/bank_rd_data[11]`` and ``u_bank/read_queue[1]_reg``.
The top's final stage had it at +14.4 ps against the views of f6d6450 (its
worst path, +4.5 ps, ends elsewhere), and against the final tile's view it has
+16.6 ps. Flat it misses by 50.9 ps. We timed the same path in the top alone
against the final view, and in the tile alone under the view's own conditions
(no derates, no input slew), which gives the view's setup arc exactly
(107.0 + 20.1 - 197.1 = -70.0 ps, as in ``srm_tile_ss.lib``):

====================================================  =======  =======  ======
Part of the path                                      View     Flat     Effect
====================================================  =======  =======  ======
launch clock at ``u_refill/sram_write[1]_reg``        663.3    663.3    0.0
data in the top to the tile's first cell              823.9    823.9    0.0
data in tile 5 to ``read_queue[1]_reg/D``             106.9    168.1    -61.2
(of which the first cell, ``hold7557``)               25.1     78.5     -53.4
capture clock, top tree to tile 5's first buffer      373.3    373.2    -0.1
capture clock inside tile 5 to ``read_queue[1]_reg``  193.5    187.2    -6.3
setup time, uncertainty, CRPR                         20.1,    same     0.0
                                                      28.0,
                                                      25.4
setup slack                                           +16.6    -50.9    -67.5
====================================================  =======  =======  ======

The view's column takes the top's own run up to the tile's pins and the tile
session inside them, and the rows add up to the difference within 0.1 ps. Almost
all of the difference lies in the tile's input path. The view's setup arc is a
single number found with an ideal edge at the pin, while the top's net into tile
5 (80.3 ps of wire from ``place7298``) delivers 248.8 ps of slew, so the tile's
first cell, a hold buffer, takes 78.5 ps instead of 25.1 ps. The slew costs 55.9
ps in the tile's data path and gains 3.4 ps on its clock. The 5% derates that
the view leaves out cost the other 15.0 ps (5.3 ps late on the data, 9.7 ps
early on the capture clock). The launch clock, the top's own data path and the
clock into the tile agree between the two runs.

Hold across the tile boundary
-----------------------------

The worst cross-tile hold path runs from ``u_tile_3/u_fetcher/req_data[13]_reg``
out of ``req_data[13]`` into
``u_xbar/g_source[3].u_queue.g_tail[2].value[13]_reg``, which sits 1.2 ps of
wire from the tile's output buffer:

====================================================  =======  =======  ======
Part of the path                                      View     Flat     Effect
====================================================  =======  =======  ======
launch clock, top tree to tile 3                      234.5    238.1    +3.6
launch clock inside tile 3 to ``req_data[13]_reg``    115.4    105.4    -10.0
data in tile 3 to the pin                             68.5     66.0     -2.5
data in the top to ``value[13]_reg/D``                0.7      1.2      +0.5
capture clock at ``value[13]_reg``                    430.6    430.6    0.0
uncertainty, CRPR, hold time                          8.0,     same     0.0
                                                      -25.7,
                                                      3.4
hold slack                                            +2.6     -5.7     -8.3
====================================================  =======  =======  ======

The view's clock-to-output arc at the pin's 4.8 fF is 193.6 ps, which the top
derates by 5% to 183.9 ps. The tile session splits it into the clock latency to
the register (121.5 ps, 115.4 ps after the derate) and the rest (68.5 ps). That
latency is the tile's late arrival, which the timing model takes for this arc,
while the early clock in the same session reaches the register 7.9 ps sooner
(113.6 ps). The first two rows share the tile's clock input wire (about 4 ps),
which the flat run counts in the top's row and the view in the tile's, so
together they give the clock's part, -6.4 ps. With 2.5 ps from the tile's data
path, the view-to-flat hold difference on this path is 8.3 ps at FF.

The same holds for the next tile outputs. Against the final view, the five
worst hold paths from tile outputs at FF have +2.6 to +10.7 ps, and flat they
lose 8.3 to 10.2 ps each (``u_tile_2/res_data[17]_reg`` into the collector
goes from +6.3 to -3.9 ps). The top's hold margin against the tile's view must
therefore be at least 10.2 ps at FF on paths from tile outputs.

Older views under the top
-------------------------

The top was routed and repaired against the views of f6d6450. Against those,
the setup path above has +14.4 ps (arc -67.7 ps) and the hold path +12.7 ps
(clock-to-output 193.9 ps after derate). The final tile's arcs are -70.0 ps and
183.9 ps, because the net from ``u_fetcher/_5555_`` to the output buffer got
shorter (4.7 fF against 7.1 fF). The mix therefore explains none of the setup
miss (the final view gives 2.2 ps more) and 10.1 ps of the 18.4 ps between the
hold slack that the top saw on this path when it was repaired (+12.7 ps) and
the flat figure. Over
the whole view, the final tile's clock-to-output arcs moved by -10.4 to
+9.3 ps at FF (median +1.1 ps) and its setup arcs by -39.7 to +31.4 ps at SS,
and its mean clock insertion at SS is 4.8 ps later than the 233.5 ps that the
top's tree was balanced to.

What was not run
----------------

- Only the two worst paths were split part by part. The other setup misses
  into the bank arbiters were not, and the other hold paths were compared as
  whole slacks only.
- The script ran on the copies, at two sessions at once, not inside
  ``make signoff``, and the top was not rebuilt against the final views.
