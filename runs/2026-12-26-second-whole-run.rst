Second whole run
================

We ran ``make signoff`` as a whole from a clean clone at 2669e42, with
``THREADS=12``, from 02:29. It was the first whole run with the tile built to
the per-group port budgets and with the ECO stage's budget step. Both levels
were rebuilt from nothing. The tile gave SIGNOFF PASS, and every project script
passed. The top failed sign-off on one piece of M2 that our GDS writer had
dropped, and on IR, which is a tool row. Setup is at SS and hold at FF, in ps.

Results of the whole run
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result at 2669e42
     - Note
   * - build of the tile
     - GDS and views in 53 min; setup +13.8, hold +0.7, 32,412 cells
     - Its LEF, Liberty and netlist are byte for byte those of the tile built
       to the same budgets outside a whole run.
   * - build of the top
     - GDS in 2 h 3 min; 23,988 markers to 0 in 9 iterations (99.5 min)
     - Detailed routing shared the machine with two sign-off runs of the tile
       for part of its time (82 min in the last whole run).
   * - sign-off, tile
     - SIGNOFF PASS, 28 passed
     -
   * - sign-off, top
     - SIGNOFF FAIL, 26 passed: drc and lvs failed, ir open
     - One M2 piece missing from the GDS, below.
   * - tile fed at the landings, north row
     - PASS, drop/VDD 0.74%, drop/VSS 0.72%
     - The step's line printed no figures; taken from its report.
   * - landings of the top's stacks
     - PASS, 9,184 landings on 8 tiles
     -
   * - IR split between the levels
     - PASS, every copy at most 1.28% VDD and 1.73% VSS
     - The top's cells at most 1.23% and 1.47%.
   * - scan shift
     - PASS, 4 chains in the tile and 34 in the top
     -
   * - flat timing
     - PASS, setup +13.7 at SS, hold +0.2 at FF
     - Across the tiles the worst is +56.0 setup and +22.0 hold.
   * - port budgets
     - PASS, setup +8.7 at ``u_tile_7/bank_rsp_data[20]``, hold +5.8 at
       ``u_tile_3/req_data[12]``
     - Was -6.9 on one pin of 3,480 before the ECO stage's budget step.
   * - clock reports
     - PASS, tile 46.0 ps, top 38.4 ps at TT
     - The tile's registers span 225.5 to 302.0 ps around 261.1 ps at SS.
   * - outlines and threshold voltage
     - PASS, SLVT 4.1% (tile) and 6.3% (top)
     - Top at 81.6%, channels 9.954 um.
   * - latency, four-state runs
     - see below
     - Run by hand in the same clone.

The driver stopped during the top's clock report. We stopped a second whole run
(see the last section) with a command that matched both runs' ``make
signoff``, and it ended this run's driver too. The clock report went on to its
end (PASS, above). The last three steps, the top's outline check, the latency
run and the four-state runs, were then run by hand in the same clone with the
driver's own commands and logs.

The top's flow
--------------

::

    STAGE 8_grt        setup_wns_ss 15.2, hold_wns_ff 10.0, cells 44875
    STAGE 9_eco_before setup_wns_ss -7.0, hold_wns_ff -2.6, slew_misses 22
    ECO budgets: 3480 tile arcs at SS set from the budgets, reference late arrival 235.8 ps, setup WNS -25.6 ps
    ECO budgets round 1: 30 failing endpoints, 200 cells to SLVT, setup WNS 3.7 ps
    ECO 10 cells to SLVT for setup, 200 for the port budgets, 5 to RVT for hold, 2 to SLVT for slew
    STAGE 10_final     setup_wns_ss 13.7, hold_wns_ff 0.2

The detailed router's first iteration left these markers, most of them on M2::

    Viol/Layer     M1   M2    M3    M4    M5   M6  (cuts left out)
    EOL             0  1185   259   387   25    0
    Metal Spacing  29   558  1482   770  112   19
    Recheck        14  2728  2004   723  118    3
    Short           0  2082  1564   606   95   28
    eolKeepOut      0  5541   858  1755  108    6

They fell to 6,367, 4,720, 329, 19, 6, 5, 5 and 0 in the later iterations.

The budget step found 30 endpoints whose legs came within 5 ps of a budget, or
over it, once the tile's arcs were set from the budgets, and moved 200 cells to
SLVT. The top's SLVT share rose from 5.8% to 6.3% of its logic cells. Sign-off
read the same figures as the final stage (setup +13.65 ps, hold +0.21 ps).

The M2 piece missing from the GDS
---------------------------------

Sign-off's drc and lvs failed on the same item::

    fail gds/wires: 1 wires, vias or pins of the database are missing from
         the GDS: on M2 at 426.932 133.425 um

The DEF holds that piece as a segment of its own, ``NEW M2 ( 426930 133425 )
( 426933 * 0 )``, 3 nm long, with the default extension at its start and none
at its end. ``flow/gds.py`` drops a stub shorter than 9 nm from a copy of the
DEF, because the DEF reader joins such a stub to the segment before it and
loses that segment's extension. Here the stub was the whole segment, so
dropping it left a single point, and the GDS lost the 12 nm piece. The GDS
writer dropped four such stubs on this top and one on the tile. The other four
lay under other metal, so only this one was missing.

752581c keeps a stub that starts its own segment. We wrote both GDS files again
from the whole run's DEF files with it: no stub is dropped on either level,
and sign-off's lvs and drc pass on both.

.. list-table::
   :header-rows: 1

   * - Check
     - GDS of 2669e42
     - GDS of 752581c
   * - lvs, tile
     - PASS
     - PASS, 7 of 7
   * - drc, tile
     - PASS
     - PASS, 3 of 3
   * - lvs, top
     - FAIL, 6 of 7
     - PASS, 7 of 7
   * - drc, top
     - FAIL, 2 of 3
     - PASS, 3 of 3

Sign-off of the top after the GDS fix
-------------------------------------

The top's sign-off counts each tile copy with the power of the tile's own
sign-off run on the same GDS and RTL. Our first top runs after the fix started
while the only tile run on the new GDS was one of drc and lvs alone, so the
tiles counted with what their Liberty states, nearly nothing. IR then passed
with the note ``the power of srm_tile is only what Liberty and power.macro_mw
state``. We stopped those runs before they wrote any figure. The top was judged
again after the tile's release run on the new GDS (SIGNOFF PASS, 29 checks),
with each copy at 45.91 mW:

.. list-table::
   :header-rows: 1

   * - Run of the top
     - Result
   * - sign-off, figures recorded in ``runs/signoff.csv``
     - SIGNOFF OPEN, 28 passed, IR open (tool row); setup +13.65, hold +0.21,
       377.9 mW
   * - release (``--release``, where nothing may be open)
     - SIGNOFF FAIL, 29 passed, IR failed

IR of the top
-------------

The tool row stands as before, with the same lines in the command's output::

    ir/VDD.voltage.csv: u_tile_2,VDD,M1,199.0920,64.5300,0.682334
    fail drop/VDD: 2.5237 % (at most 2), 17.7 mV at u_tile_2 (199.092, 64.53)
    fail drop/VSS: 2.4604 % (at most 2), 17.2 mV at u_tile_5 (333.54, 244.349)

In ``ir/VDD.current.csv`` the 41 M5 straps of ``u_tile_2`` carry 65.6 mA out
of their nodes at y = 64.53 um, the tile's whole current at 45.91 mW.
``scripts/ir_drop.tcl`` stands in for the check and passes (above).

Pictures
--------

.. image:: images/srm_top_grt_2669e42.png

The top at global route: no overflow.

.. image:: images/srm_top_routed_2669e42.png

.. image:: images/srm_tile_routed_2669e42.png

The routed top and tile of the whole run.

What was not run
----------------

- A whole ``make signoff`` at 752581c. One was started at 06:00 and stopped
  after 22 minutes, since it could not end within the session.
- A release run of the top that passes: with IR a tool row, ``--release``
  fails it.
