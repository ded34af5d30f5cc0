Top placement and global route
==============================

The first layout of ``srm_top`` at full size, at commit e273db8:
``make top-grt THREADS=4``, which writes the tile's views from the placed tile
and then synthesizes, floorplans, grids, scans, places and globally routes the
top with the eight tiles as macros. It decided the spine height: the spine's
routing demand was checked at global route before any other tuning (review
finding B2).

Floorplan
---------

The die is 578.88 x 332.10 um (1.74:1). The south row ``u_tile_0``, 2, 4, 6 is
placed R0 and the north row ``u_tile_1``, 3, 5, 7 MX, with channels of 9.98 um
and a spine of 55.08 um. The top's 33,862 cells (8,255 flip-flops) fill the
spine at 82%, with the crossbar in the middle and the collector toward the east
end. Scan made chain 32 on ``core_clk`` and chain 33 on ``ring_clk``, and joins
the 32 tile chains to the ports. No M5 to M8 via stack lands in the 10 um bands
over the rows' spine-side rims.

.. image:: images/srm_top_grt.png
   :width: 600

Results
-------

==========================  ======================  =========================
Figure                      Value                   Report
==========================  ======================  =========================
global placement WNS        -13.76 ps               ``5_gpl_wns.rpt``
placed WNS / TNS            0.00 ps / 0.00 ps       ``6_place_wns.rpt``
placed hold WNS at FF       0.00 ps                 ``6_place_hold_wns.rpt``
global route WNS / TNS      -38.79 ps / -336 ps     ``7_grt_wns.rpt``
global route overflow       0, none in the spine    ``7_grt_overflow.rpt``
==========================  ======================  =========================

``7_grt_overflow.rpt`` reads::

    congested gcells: 0 in the spine (138.51 to 193.59 um), 0 elsewhere

so the 55 um spine carries the crossing signals with no overflow. The picture
above overlays the router's congested cells, and there are none to draw. A
map of the usage of every cell could not be drawn headless, so the count in
the report stands in for it.

The worst paths after global route are the refill leg from the middle refill
register to the east tiles and the collector's credit return from
``out_ready``::

    u_refill/sram_write[0]_reg -> u_tile_6   -38.79
    out_ready -> u_collector/g_lane[3].u_lane.res_credit_reg   -24.22

The refill leg runs half the die in one cycle, to the bank write register of
the east-end tiles. It is within the -53 ps
allowed at this stage, and is the first place to look when the clock tree
moves the tiles' insertion delay.

The small picture of the placed top in the README is ``6_place.png`` of this
run, halved by ``scripts/thumbnail.py``.

Not checked
-----------

The tile's views come from the placed tile with ideal clocks. Flat timing
across both levels, the clock tree, routing and IR drop are not done yet.
