Tile placement at 937.5 MHz
===========================

The first layout of ``srm_tile`` at full size, from the committed RTL and flow
at commit 0510db4 and again at e273db8: ``make tile-grt THREADS=4`` (synthesis, floorplan, power
grid, scan, global placement, repair and detailed placement, global route). It
decided that the floorplan and the RTL's pipelining hold the clock at placement
without any change of settings.

Floorplan
---------

The core was sized from the synthesized netlist at 53%: 133.97 x 134.19 um,
with 5,061 um2 of cells and 4,448 um2 of macros (52.9%). The four bank SRAMs
stand in two columns along the west and east edges with their pins facing the
middle, the register file below the west column, the two partial-row SRAMs at
the south middle across a shared channel. All 456 signal pins are on the north
edge on M5. Scan made four chains of 1,973 flip-flops. After repair the
utilization was 56%.

.. image:: images/srm_tile_placed.png
   :width: 400

Results
-------

Timing is at SS with the 5% derates, the 28 ps setup uncertainty, scan flops
and clock gates in, and ideal clocks (no tree yet).

==========================  ======================  =========================
Figure                      Value                   Report
==========================  ======================  =========================
global placement WNS        -15.67 ps               ``5_gpl_wns.rpt``
placed WNS / TNS            0.00 ps / 0.00 ps       ``6_place_wns.rpt``
placed hold WNS at FF       -11.23 ps               ``6_place_hold_wns.rpt``
global route WNS / TNS      -38.31 ps / -1,092 ps   ``7_grt_wns.rpt``
global route overflow       0                       ``7_grt_overflow.rpt``
slew, cap, fanout misses    0                       ``6_place_drv.rpt``
==========================  ======================  =========================

The worst paths after global route all lie in the merger's even/odd chain
adder, the loop that the reduction order exists for::

    Startpoint: u_merger/u_reduce.entry_odd_reg
    Endpoint: u_merger/u_reduce.u_chain_add.stage_small[5]_reg
                                    -38.31   slack (VIOLATED)

The next group at placement is the fetcher-merger handshake, where a queue's
head pointer feeds the merger's pop choice and comes back as the register-file
read address in the same cycle::

    1.6  u_fetcher  g_queue[1].head_pointer[1]_reg/QN -> g_queue[0].head_pointer[2]_reg/D
    8.1  u_fetcher  g_queue[1].head_pointer[1]_reg/QN -> u_queue_rf.u_macro/raddr_in[1]

Both are within the -53 ps allowed at this stage. Before the detailed route
the chain adder's second stage and the pop path are the two places to give
more margin in the RTL: a registered pop decision in the merger, and one less
level in the chain adder's alignment.

Open supply pins
----------------

A new check of placed databases (``scripts/check_placed.py``: macros placed,
inside the die, on the grid and apart, and every supply pin on its net) failed
on the first run's databases::

    MISS supply pin u_sequencer/place2502/VDD is not on a power net
    MISS 19492 more unconnected supply pins
    7 macros, FAIL 21 misses

The scan swap replaced 7,892 flip-flops and left their 15,784 supply pins open,
and the buffers of timing-driven placement and repair were added after the only
``global_connect``, in the power-grid stage. The global placement and placement
stages now connect supplies before they write the database. The rerun at e273db8
gave the same figures as the table above, and the check passes on it.

Not checked
-----------

Hold is judged before the clock tree and only for information. The tap
distance was checked by the flow's own count (24.9 um at most against 30 um)
and by ``signoff run --early`` on the globally placed database in the CI trial.
