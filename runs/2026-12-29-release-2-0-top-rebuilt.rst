Release 2.0: the top rebuilt
============================

The fifth whole run (db2c3bb) gave SIGNOFF PASS for the tile and SIGNOFF FAIL
for the top (run record "Fifth whole run, the first of release 2.0"). This
record is the top rebuilt with the flow changes that answer its causes, and
signed off again. The tile is that run's tile, release 1.0's tile byte for
byte, and the top was built against its views (``TILE_VIEWS``). Setup is at
SS and hold at FF unless another corner is named, in ps.

The runs used the commands that ``make signoff`` runs, one at a time, at
``THREADS=12``: ``make LEVEL=srm_top TILE_VIEWS=build/srm_tile/abstract gds``,
restarted from the stage that a change touched, then ``signoff run`` on both
levels and the project's scripts on the result, with the tile's sign-off
folders of the same tile. ``make signoff`` was not run as a whole on these
commits.

Flow changes
------------

=========  ==================================================================
Commit     Change and reason
=========  ==================================================================
5acc5a2    The tree builder's clone of a clock gate is renamed without its
           hierarchy divider, so that the SPEF reader finds it and the routed
           stages time its clock, registers and scan enable. With a clone in
           the tree, the slew repair runs once with the scan enable's case
           analysis lifted, so that the enable nets that the clone joined get
           buffers. Repair at global route keeps 35% of the slew limit in hand
           (extraction read 46% more slew than global route on one tile input).
7c632ea    Far sinks of a clock leaf get one buffer for each group within
           30 um, where one buffer stood halfway between a crossbar gate and
           the clone (both over 60 ps at TT); the tiles' output arcs are timed
           9% early at global route, where 7% left one leg 1.0 ps under its
           budget.
d5ce1eb    Repair at global route times the core_clk data buses and scan
           inputs 40 ps before the clock, and the handshake inputs 15 ps.
aef7c3b    A cloned clock gate is fed from the nearest leaf net of a tap tree.
faec754    The swap stage moves registers into the clock window before the data
           swaps (Vt twins of their nearest clock buffers), keeps 2 ps of hold
           at SS and FF on the top, and reads each scene's hold paths before
           the next search.
=========  ==================================================================

Tries that were stopped
-----------------------

- At 7c632ea, 40 ps of hold on every core_clk input: hold buffers on the
  handshake inputs reached clock gate enables, and global route read setup
  -12.6 ps (TNS -25.8). Stopped at global route; d5ce1eb keeps 40 ps on the
  buses and scan inputs only.
- At d5ce1eb: the builder fed the clone of lane 0's pipeline gate from column
  2's tree, 250 um away, and its clock net read 354 ps of slew at global route
  (setup -1.4 ps). Stopped at global route; aef7c3b feeds the clone from the
  nearest leaf (71.3 um).

The rebuilt top at aef7c3b
--------------------------

Restarted from the tree stage, since cts_top.tcl had changed; the tile's tree
stage ran again and wrote the same database byte for byte, so the tile and its
views stayed those of the fifth whole run.

================  =============================================================
Stage             Result
================  =============================================================
tree              setup +15.5, hold +6.5 at SS and +6.0 at FF, no slew miss,
                  47,236 cells; the clone of lane 0's pipeline gate clocked
                  from ``clknet_leaf_0_clock_tap_1``, 71.3 um away; 32 long
                  leaves split
global route      no overflow; 1,083 and 2 hold buffers; setup +7.8, hold +13.4
                  at SS and +10.0 at FF, no slew miss, 48,575 cells, 81.8%
detailed route    24,798, 5,868, 4,473, 202, 4, 1, 0 markers (8 iterations,
                  95 minutes, peak 16.0 GB)
swaps (aef7c3b)   routed setup -8.9 (TNS -61.4), hold -7.5 at FF; 62 cells to
                  SLVT for setup, 250 for the port budgets, 21 to RVT for hold;
                  setup +19.9, hold +0.6 at SS and +0.1 at FF
================  =============================================================

The whole build from the tree stage took 2 h 8 min.

.. image:: images/srm_top_routed_aef7c3b.png
   :width: 100%

The routed top. The swaps change no wire and no cell's place, so the top of
faec754 looks the same. Global route (``images/srm_top_grt_aef7c3b.png``) had
no congested gcell.

First sign-off, aef7c3b
~~~~~~~~~~~~~~~~~~~~~~~

The top gave SIGNOFF FAIL on slack, clocks and record, with IR open::

    fail hold/func/TT: -0.00025 ns (at least 0), u_collector/g_lane[7].u_lane.beat_slot[475]_reg/QN to u_collector/g_lane[7].u_lane.beat_slot[218]_reg/SI; 1 of 19229 endpoints miss, by 0.00025 ns in all
    fail port_skew/func/SS/core_clk: 0.054187 ns (at most 0.053335), u_collector/out_data[13]_reg/CLK at 0.5452, mean 0.5994; 3 of 722 port registers over
    fail cell_area_um2: 7086.9, recorded as 6715.1 (within 134)
    fail synth_cells: 33906, recorded as 32622 (within 652)

The same hold path read +0.6 ps at SS and +0.08 ps at FF: the swap stage loads
SS and FF only. The output registers behind the collector's output gate
(``u_collector/u_out_gate``) came 54 ps before the mean at SS; that gate hangs
on an early leaf of tap 2. The project's clock report failed on the same cause
for every register: the crossbar's response registers (``u_xbar/rsp_data``)
came at 528.9 ps against a mean of 599.4 ps at SS. In the fifth whole run their
gate, ``u_xbar/g_response[4]``, shared a long leaf with the clone and was 78 ps
later; on its own leaf (7c632ea) it is early. Every other check and script
passed: flat timing, port budgets (+5.5 and +5.1 ps), IR split, scan, outlines,
latency and four-state runs.

The swap stage of faec754
~~~~~~~~~~~~~~~~~~~~~~~~~

On the same routed database::

    ECO window round 1: 168 register pins outside, worst by 19.1 ps, 20 clock buffers to swap
    ECO window round 2: 68 register pins outside, worst by 12.5 ps, 1 clock buffers to swap
    ECO window round 3: 19 register pins outside, worst by 2.7 ps, 1 clock buffers to swap
    ECO window round 4: 0 register pins outside, worst by 0.0 ps, 0 clock buffers to swap
    ECO hold round 1: 36 paths under 2.0 ps, 34 cells to RVT, hold WNS 2.2 ps, setup WNS 19.9 ps
    STAGE 9_eco setup_wns_ss 19.9, setup_tns_ss 0.0, hold_wns_ss 2.3, hold_tns_ss 0.0, setup_wns_ff 212.4, setup_tns_ff 0.0, hold_wns_ff 2.2, hold_tns_ff 0.0, slew_misses 0, capacitance_misses 0, fanout_misses 0, cells 48575, utilization 81.8

The first tries of the stage crashed OpenSTA (an assertion on its edge table,
or a crash in ``Path::vertex``) in the hold rounds: with TT loaded, and with a
hold target of 2 ps. In both, the SS search returned paths and the FF search
after it ended them before they were read, as no earlier run had had paths at
both corners. The stage now reads each scene's paths before the next search.
The tile's swap stage ran again with the new script and wrote the same
database byte for byte (no register outside its window, hold target 0).

Sign-off of faec754
-------------------

The project's scripts and sign-off, with the driver's lines::

    PASS signoff_srm_tile: SIGNOFF PASS srm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL signoff_srm_top: SIGNOFF FAIL srm_top (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults (not passed: ir record)
    PASS signoff_srm_tile_mx: drop/VDD 0.74171 %; drop/VSS 0.72457 %
    PASS tile_ir_sources: 9184 landings on 8 tiles match the tile's feed points
    PASS ir_drop: top cells and landings within 2%, each tile copy within 3%
    PASS scan_srm_tile: 4 chains shifted
    PASS scan_srm_top: 34 chains shifted
    PASS flat_timing: setup WNS 19.9 ps at SS, hold WNS 2.2 ps
    PASS port_budgets: SS setup worst slack 5.5 ps at u_tile_7/disp_data[44], FF hold worst slack 5.1 ps at u_tile_5/res_data[15]
    PASS clock_report_srm_tile: worst clock-pin slew at TT 46.0 ps, largest register skew 76.5 ps
    PASS check_level_srm_tile: utilization 60.3%, die 124.69 x 124.74 um, aspect 1.000, SLVT 4.1% of logic cells
    PASS clock_report_srm_top: worst clock-pin slew at TT 29.0 ps, largest register skew 93.0 ps
    PASS check_level_srm_top: utilization 81.8%, die 533.09 x 308.88 um, aspect 1.726, channels 9.954 to 9.954 um, SLVT 6.6% of logic cells
    PASS latency: fetch_latency_max 7, refill_latency_max 3
    PASS xcheck: resets released together and apart: 12 passed, 0 failed;12 passed, 0 failed;13 passed, 0 failed

The record check compares with the figures recorded for release 1.0, which the
new RTL moves (1,284 more synthesized cells). ``signoff run
signoff/srm_top.toml --record`` then renewed them (SIGNOFF OPEN, 28 passed, IR
open, record not applicable), and a sign-off run after it gave:

::

    SIGNOFF OPEN srm_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

with setup +19.9 ps at SS, hold +2.3 ps at SS, +1.3 ps at TT and +2.2 ps at
FF, port registers within 50.8 ps of the mean at SS, the worst clock pin at
29.0 ps at TT, no slew, capacitance or fanout miss, bench 16 of 16,
gate-level simulation 24 of 24, coverage 100% of lines and branches, mutants
30 of 30 and 20 of 20, equivalence, routing, drc and LVS passing, and power
378.74 mW at TT.

IR reads as on every run since the third, and its tool row stands::

    fail drop/VDD: 2.5237 % (at most 2), 17.7 mV at u_tile_2 (199.092, 64.53)
    fail drop/VSS: 2.4604 % (at most 2), 17.2 mV at u_tile_5 (333.54, 244.349)

The split check reads the top's cells at 1.30% on VDD and 1.74% on VSS (third
whole run: 1.23% and 1.47%, with less power in the top), and each tile copy at
1.28% and 1.73% in all.

.. list-table:: Fifth whole run and the rebuilt top
   :header-rows: 1

   * - Figure
     - Fifth whole run (db2c3bb)
     - Rebuilt top (faec754)
   * - setup at SS
     - +12.4 ps
     - +19.9 ps
   * - hold (worst corner)
     - -6.8 ps at FF, 4 endpoints
     - +1.3 ps at TT (+2.3 at SS, +2.2 at FF)
   * - slew misses
     - 2 (411 ps at the clone's scan enable, 82.4 ps at a tile input)
     - 0 (worst 64.7 ps against 80 at a tile input)
   * - clock pin slew at TT
     - 103.3 ps
     - 29.0 ps
   * - port registers around the mean at SS
     - within
     - 50.8 ps (bar 53.3)
   * - port budgets
     - setup +5.7 ps, hold -1.0 ps at ``u_tile_3/res_data[2]``
     - setup +5.5 ps, hold +5.1 ps
   * - routed cells, utilization
     - 47,471, 81.7%
     - 48,575, 81.8%
   * - power at TT
     - 378.66 mW
     - 378.74 mW

Not run
-------

- ``make signoff`` as a whole from a clean checkout at faec754 or later. The
  build restarted from saved stages whose inputs had not changed, as make
  decides by content; the tile and its views are those of the fifth whole run.
- The swap stage with TT loaded, which crashed as above before the search was
  mended; TT is covered by the 2 ps hold target and read at sign-off.
