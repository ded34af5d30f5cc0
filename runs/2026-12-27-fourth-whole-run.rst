Fourth whole run, with the release 1.1 ECO
==========================================

We ran ``make signoff`` as a whole from a clean clone at aa09e87 with
``THREADS=12``, from 04:51. This is the first whole run that builds the release
1.1 ECO on the routed top and signs it off, as ``make signoff`` now does. For
its first hour a route experiment at 3 threads shared the machine (run record
"Release 1.1: a route that keeps released wires, fourth form"), which slowed
the tile and the top's detailed route. Setup is at SS and hold at FF, in ps.

Both levels
-----------

Both levels repeat the third whole run byte for byte: the synthesized netlists,
the routed DEF files and the final netlists of the tile and the top, and the
tile's LEF and its three Liberty views, are those of 5d9846a (``cmp``). The
release 1.0 databases therefore still rebuild from the frozen sources, with the
ECO's patch and scripts in the tree beside them. The driver's lines::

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

Sign-off's figures equal the third whole run's: tile setup +14.0 and hold +0.6
with 45.91 mW, top setup +13.7 and hold +0.2 with 377.94 mW, coverage 99.7% and
100%, mutants 30 of 30 and 20 of 20 at both levels. The top's IR check reads as
before, and its tool row stands::

    fail drop/VDD: 2.5237 % (at most 2), 17.7 mV at u_tile_2 (199.092, 64.53)
    fail drop/VSS: 2.4604 % (at most 2), 17.2 mV at u_tile_5 (333.54, 244.349)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - build of the tile
     - 66 min
     - as release 1.0
   * - build of the top
     - 2 h 35 min
     - as release 1.0, 23,988 markers to 0 in the detailed route
   * - sign-off, tile and top
     - 10 and 35 min
     - SIGNOFF PASS and SIGNOFF OPEN (IR)

The ECO
-------

The ECO's build started at 08:32 on the routed top, beside the two levels'
checks. Its edit and free steps wrote the same freed database as the hand-made
ECO of the run record "Release 1.1: the ECO routed whole" (sha256
``21a30d6d...``), with the same 1,350 new cells and 1,877 freed nets, and the
global router routed the same 3,546 nets. The detailed route ran at 12 threads
in 2 h 15 min and left the same markers, iteration by iteration, as the hand
route at 8 threads::

    25,889  6,651  5,079  340  23  3  2  2  0
    ECO route violations 0

Its routed database is byte for byte the hand route's (sha256
``b1b4c8fb...`` for both), so the stage, run by make from a clean checkout,
gives the ECO that was signed off by hand. The swap stage starts from the same
figures::

    STAGE 9_eco_before setup_wns_ss -2.9, setup_tns_ss -2.9, hold_wns_ss 14.9, hold_tns_ss 0.0, setup_wns_ff 285.4, setup_tns_ff 0.0, hold_wns_ff -1.6, hold_tns_ff -3.7, slew_misses 0, capacitance_misses 0, fanout_misses 0, cells 46185, utilization 81.7

The stage wrote the same final DEF and netlist as the hand-made ECO. Its
sign-off, from 11:02 to 11:28::

    FAIL signoff_srm_top_eco: SIGNOFF OPEN srm_top-eco (not signed off): 28 passed; open: ir, goals; not applicable: lock, antenna, rebuilt, faults (not passed: ir goals)

The driver counts only SIGNOFF PASS as a pass. Both open checks are in
``signoff/pending``: IR as the release's tool row, and the goal::

    nets_rerouted  28327 (at most 4400)
    cells_added    1350 (at most 1400)
    cells_moved    0 (at most 0)

Frozen passes 7 of 7 items with no change to ports, pins, pin order, outline,
placement or clock tree, routing reads 0 of 47,223 signal nets open and 0
violations, and mutants catch 30 of 30 and 19 of 20 in control logic (the
listed survivor).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (this run)
     - Release 1.1 ECO (this run)
   * - setup at SS, sign-off
     - +13.65 ps
     - +17.76 ps
   * - hold at FF, sign-off
     - +0.21 ps
     - +1.44 ps
   * - cells added, moved, removed, resized
     - 
     - 1,350, 0, 40, 16
   * - nets rerouted (goal at most 4,400)
     - 
     - 28,327
   * - power
     - 377.94 mW
     - 378.30 mW
   * - markers after routing
     - 0
     - 0
   * - time of the build
     - 2 h 35 min (top)
     - 2 h 30 min (ECO, route 2 h 15 min)

Hand-off
--------

After the run, ``make handoff-files`` in the same clone copied the views of
the tile, the release 1.0 top and the release 1.1 top into
``build/handoff/``, each with ``files.sha256`` and ``commit.txt``
(``aa09e87``, tree clean). Against release 1.0's hand-off, the tile's and the
top's files differ only in the dates of the GDS and SPEF headers. The release
1.1 top's checksums, first 16 digits::

    b197038531848854 srm_top.gds
    4bda31b59f3fb334 srm_top.lef
    0ef41d52bc75a825 srm_top_ss.lib
    0eb2f6c187fd1a18 srm_top_tt.lib
    b0ea77c9762ccea1 srm_top_ff.lib
    0172c25694147532 srm_top.v
    3e370a594da20d6b srm_top_power.v
    85ff4c4b732e6b26 srm_top_SS.spef
    7a70b461663e893a srm_top_TT.spef
    8567683dea0aa1e0 srm_top_FF.spef
    d6e550747c9621ea srm_top.func.sdc
    04014c2ca02e3138 srm_top.shift.sdc

The project's scripts
---------------------

The driver's lines for the ECO'd top and the simulations, with the same
figures as the hand-run scripts of the run record "Release 1.1: the ECO routed
whole"::

    PASS tile_ir_sources_eco: 9184 landings on 8 tiles match the tile's feed points
    PASS ir_drop_eco: top cells and landings within 2%, each tile copy within 3%
    PASS scan_srm_top_eco: 34 chains shifted
    PASS flat_timing_eco: setup WNS 17.8 ps at SS, hold WNS 1.4 ps
    PASS port_budgets_eco: SS setup worst slack 11.1 ps at u_tile_7/disp_data[34], FF hold worst slack 5.0 ps at u_tile_3/req_data[12]
    PASS clock_report_srm_top_eco: worst clock-pin slew at TT 53.2 ps, largest register skew 56.7 ps
    PASS check_level_srm_top_eco: utilization 81.7%, die 533.09 x 308.88 um, aspect 1.726, channels 9.954 to 9.954 um, SLVT 6.6% of logic cells
    PASS latency: fetch_latency_max 7, refill_latency_max 3
    PASS xcheck: resets released together and apart: 12 passed, 0 failed;12 passed, 0 failed;13 passed, 0 failed

    PASS latency_eco: fetch_latency_max 7, refill_latency_max 3
    PASS xcheck_eco: resets released together and apart: 12 passed, 0 failed;12 passed, 0 failed;13 passed, 0 failed
    make signoff at aa09e87: 26 passed, 2 failed, logs in build/make_signoff

The two failed steps are the top's and the ECO's sign-off, which give SIGNOFF
OPEN and not PASS. The whole run took 7 h 14 min (``real 433m43s``) and ended
at 12:05.
