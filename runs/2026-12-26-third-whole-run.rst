Third whole run
===============

We ran ``make signoff`` as a whole from a clean clone at 5d9846a, which holds
the GDS writer's fix of 752581c, with ``THREADS=12``, from 07:52 to 11:48. No
other flow or sign-off run shared the machine. Both levels were rebuilt from
nothing. The tile gives SIGNOFF PASS, the top gives SIGNOFF OPEN with IR as the
only open check (the tool row in ``signoff/pending``), and every project script
passes. Setup is at SS and hold at FF, in ps.

Results of the whole run
------------------------

The driver's summary::

    PASS build_srm_tile: GDS and views written
    PASS build_srm_top: GDS written
    PASS signoff_srm_tile: SIGNOFF PASS srm_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL signoff_srm_top: SIGNOFF OPEN srm_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults (not passed: ir)
    PASS signoff_srm_tile_mx: drop/VDD 0.74171 %; drop/VSS 0.72457 %
    PASS tile_ir_sources: 9184 landings on 8 tiles match the tile's feed points
    PASS ir_drop: top cells and landings within 2%, each tile copy within 3%
    PASS scan_srm_tile: 4 chains shifted
    PASS scan_srm_top: 34 chains shifted
    PASS flat_timing: setup WNS 13.7 ps at SS, hold WNS 0.2 ps
    PASS port_budgets: SS setup worst slack 8.7 ps at u_tile_7/bank_rsp_data[20], FF hold worst slack 5.8 ps at u_tile_3/req_data[12]
    PASS clock_report_srm_tile: worst clock-pin slew at TT 46.0 ps, largest register skew 76.5 ps
    PASS check_level_srm_tile: utilization 60.3%, die 124.69 x 124.74 um, aspect 1.000, SLVT 4.1% of logic cells
    PASS clock_report_srm_top: worst clock-pin slew at TT 38.4 ps, largest register skew 61.3 ps
    PASS check_level_srm_top: utilization 81.6%, die 533.09 x 308.88 um, aspect 1.726, channels 9.954 to 9.954 um, SLVT 6.3% of logic cells
    PASS latency: fetch_latency_max 7, refill_latency_max 3
    PASS xcheck: resets released together and apart: 12 passed, 0 failed;12 passed, 0 failed;13 passed, 0 failed
    make signoff at 5d9846a: 16 passed, 1 failed, logs in build/make_signoff

The one failed step is the top's sign-off, which is OPEN and not PASS. The
driver counts only SIGNOFF PASS as a pass.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - build of the tile
     - 51 min
     - setup +13.8, hold +0.7, 32,412 cells
   * - build of the top
     - 2 h 0 min, of which detailed route 98 min
     - 23,988 markers to 0 in 9 iterations; setup +13.7, hold +0.2, 44,875
       cells
   * - sign-off, tile
     - 8 min
     - SIGNOFF PASS, 28 passed; setup +14.05, hold +0.63, 45.91 mW
   * - sign-off, top
     - 21 min
     - SIGNOFF OPEN, 28 passed, IR open; drc and lvs pass; setup +13.65,
       hold +0.21, 377.94 mW
   * - project scripts
     - 36 min
     - all pass (above)

Sign-off's figures lie within the bars of ``runs/signoff.csv`` at both levels,
so the record check passed without a new ``--record`` run. Coverage and mutants
are as before: tile 99.7% of lines and branches, top 100% and 100%, mutants 30
of 30 and 20 of 20 at both levels.

The run repeats the second whole run exactly. The synthesized netlists, the
placed and routed DEF files, the final netlists and the tile's views are byte
for byte those of 2669e42. Both GDS files hold the same records as those that
``make handoff-files`` copied at 5d9846a, apart from the date fields.

Release runs
------------

We ran both levels with ``--release``, where nothing may be open, on this
run's databases, from the repository with the lock compared::

    SIGNOFF PASS srm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL srm_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top counted each tile copy with the 45.91 mW of the tile's own run.

IR of the top
-------------

The tool row stands, with the same lines in the command's output::

    ir/VDD.voltage.csv: u_tile_2,VDD,M1,199.0920,64.5300,0.682334
    fail drop/VDD: 2.5237 % (at most 2), 17.7 mV at u_tile_2 (199.092, 64.53)
    fail drop/VSS: 2.4604 % (at most 2), 17.2 mV at u_tile_5 (333.54, 244.349)

``scripts/ir_drop.tcl`` stands in and passes. Each tile copy sums to at most
1.28% on VDD and 1.73% on VSS against 3%, and the top's cells drop at most
1.23% and 1.47% against 2%.

Detailed routing time of the top
--------------------------------

Detailed routing is half of the top's build. We placed the markers that the
router reports after its second iteration (6,367) by position and by the nets
that they name::

    spine, x 325 to 500 um (collector)    3,802
    spine, x 175 to 275 um (crossbar)     2,139
    spine, elsewhere                        426
    over the tiles                            0

    by layer: M2 2,682, M3 2,443, M4 980, cuts and M5 209
    nets named: u_collector 2,181, u_xbar 2,034, u_dispatcher 71

The cell density of the global-route database (the same in both whole runs) in
25 x 10 um bins shows why. The collector's bins between x = 375 and 475 um and
y = 140 and 170 um are 64 to 82% full of cells, and the crossbar's at most 55%,
so the crossbar's markers come more from its converging wires than from its
cells. The spine is 81.6% full as a whole, and the die is at its limit of
165,000 um2, so it cannot be widened. The cause that we would work on next is the collector's
placement: spread its cells along the spine by a lower local density target or
cell padding in its region, and judge that by the router's first iteration. No
such run was made, because any change to the flow needs another whole run of
four hours to stand.

Pictures
--------

The layouts are those of the second whole run, whose pictures show them.

.. image:: images/srm_top_routed_2669e42.png

.. image:: images/srm_tile_routed_2669e42.png

What was not run
----------------

- A change to the top's placement for the routing time (above).
- A release run of the top that passes: with IR a tool row, ``--release``
  fails it (above).
