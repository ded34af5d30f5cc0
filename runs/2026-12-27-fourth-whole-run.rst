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

The ECO's sign-off and the project's scripts on the ECO'd top had not finished
when this record was written.
