Sugarbird-SRM integration notes
===============================

``srm_top`` is one Sugarbird-SRM sparse-row merge engine in ASAP7, clocked at
937.5 MHz, and the chip places it as one hard block. Inside it, eight copies of
the hardened tile ``srm_tile`` (seven memory macros each) sit in two mirrored
rows around the spine, which holds the dispatcher, the crossbar, the refill
path, the collector, the configuration ring and the reset synchronizers. The
tile is built once and is never placed by the chip. Its views are handed over
so that the engine can be timed across both levels. What is seen at the ports
is given in Sugarbird-SRM interface, and the floorplan and clocking are derived
in Sugarbird-SRM plan.

The design is not signed off (see Status and open items).

Deliverables
------------

Every view is built by make from a clean checkout and the installed tools, under
``build/`` (or ``BUILD_ROOT`` when it is given).

=======  =====  =========================  ==============================================
View     Level  Target                     File
=======  =====  =========================  ==============================================
GDS      top    ``make top-gds``           ``build/srm_top/srm_top.gds``
GDS      tile   ``make tile-gds``          ``build/srm_tile/srm_tile.gds``
LEF      tile   ``make tile-abstract``     ``build/srm_tile/abstract/srm_tile.lef``
Liberty  tile   ``make tile-abstract``     ``build/srm_tile/abstract/srm_tile_ss.lib``,
                                           ``srm_tile_tt.lib``, ``srm_tile_ff.lib``
netlist  both   ``make top-final``,        ``build/<level>/10_final.v``,
                ``make tile-final``        ``10_final_power.v``
SPEF     both   as the netlist             ``build/<level>/10_final_ss.spef``,
                                           ``10_final_tt.spef``, ``10_final_ff.spef``
DEF      both   as the netlist             ``build/<level>/10_final.def``
SDC      both   kept in the repository     ``constraints/<level>.func.sdc``,
                                           ``constraints/<level>.shift.sdc``
=======  =====  =========================  ==============================================

- ``make top-gds`` builds the tile's GDS and views first, unless
  ``TILE_VIEWS=FOLDER`` names views kept elsewhere.
- The kit has no layout of its memories, so ``fakeram_256x64`` and
  ``fakeregfile_64x64`` are empty cells in both GDS files. The chip's memory
  layouts must be merged in their place. Any other empty cell stops the GDS
  script.
- The tile's Liberty covers ``func`` only and is written from the routed tile,
  one corner a session, since with several corners loaded every view took the
  slow clock-to-output. Each session reads its corner's SPEF and the functional
  SDC without driving cells (``srm_tile_model.sdc`` beside the views), because
  the model counts a port's driver into each arc.
- The tile's final netlist and SPEF are also copied beside its views as
  ``srm_tile.v`` and ``srm_tile_SS.spef`` (and ``TT``, ``FF``), the names that
  ``scripts/flat_timing.tcl`` reads for all eight tile copies.
- ``10_final.v`` leaves out taps, decap and fill, for timing and simulation.
  ``10_final_power.v`` has the supplies and every physical cell, for LVS. The
  three SPEF files of a level hold the same parasitics, because the platform has
  one set of extraction rules.
- The SDC of both levels sources ``/opt/signoff/sdc.tcl`` of the installed
  ``signoff`` command for ``at_mean_arrival``, so the chip's timing setup must
  provide it.

Ports of srm_top
----------------

The top's 631 signal pins are on the west and east edges only. Each edge takes
its groups from south to north in the order below, spread evenly over the
stretch that no tile shadows (the spine's end), on M4 and M6 in turn.

==============  ============================================  ====  ============  ======  ======
Group           Ports                                         Edge  Clock         Input   Output
==============  ============================================  ====  ============  ======  ======
scan in         ``scan_en``, ``scan_in[33:0]``                west  see Scan
activations     ``act_valid``, ``act_data[127:0]``,           west  ``core_clk``  375 ps  470 ps
                ``act_ready``
clocks, resets  ``core_clk``, ``core_rst_n``, ``ring_clk``,   west
                ``ring_rst_n``
refills         ``refill_valid``, ``refill_data[127:0]``,     west  ``core_clk``  420 ps  470 ps
                ``refill_ready``
ring in         ``ring_in_data[7:0]``, ``ring_in_frame``      west  ``ring_clk``  1.8 ns
scan out        ``scan_out[33:0]``                            east  see Scan
results         ``out_valid``, ``out_data[255:0]``,           east  ``core_clk``  375 ps  470 ps
                ``out_tag[15:0]``, ``out_count[3:0]``,
                ``out_last``, ``out_error``, ``out_ready``
ring out        ``ring_out_data[7:0]``, ``ring_out_frame``    east  ``ring_clk``          1.8 ns
==============  ============================================  ====  ============  ======  ======

The delays are the share of the cycle taken outside the block, counted from
the mean clock arrival at the level's own registers (``at_mean_arrival`` takes
the register clock pin nearest that mean as reference). Every minimum delay is
0. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF. ``out_ready`` has the
activation budget, because its sender sits as close as the activation source.
Every output leaves a register, except that ``act_ready`` and ``refill_ready``
also pass an AND gate with the synchronized core reset.

The chip must provide the following:

- ``core_clk`` at 937.5 MHz and ``ring_clk`` at 250 MHz, asynchronous to each
  other, and both at 100 MHz in scan shift.
- ``core_rst_n`` and ``ring_rst_n``, active low and asynchronous, each held for
  at least 8 rising edges of its own clock. Each is synchronized by two
  flip-flops in its own domain. What each reset does alone is given in
  Sugarbird-SRM interface, Resets.
- ``scan_en`` held at 0 in functional operation, since it opens every clock
  gate and puts every flip-flop on its scan input.
- The configuration ring, daisy-chained from engine to engine as given in
  Sugarbird-SRM interface, Configuration ring. ``TILE_ENABLE`` resets to 0xFF,
  so every tile takes rows without any configuration.

Clocks and modes
----------------

Both clocks enter at the west edge, at the spine. ``core_clk`` runs at
1,066.7 ps in ``func`` and ``ring_clk`` at 4.0 ns, and both run at 10 ns in
``shift``. Each level has one SDC for each mode, with ``scan_en`` held at 0 in
``func`` and at 1 in ``shift`` by case analysis. Both levels and modes use an
uncertainty of 28 ps for setup and 8 ps for hold, and a 5% early and late
derate on cell and net delays. The tile derates its memories by 10% instead,
because the kit has only their typical view. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF. Clock pin slew must stay within 60 ps
at TT.

The only paths between the two clocks are the ``TILE_ENABLE`` handshake, whose
request and acknowledge each enter a two-flop synchronizer while the data is
held. Each direction, and each reset port, is bounded to one ``core_clk`` period
(1,066.7 ps, clock latency ignored) with no hold check. There are no other
timing exceptions.

The tile's SDC has ``core_clk`` alone. Every tile port, ``core_rst_n`` and the
scan ports included, gets 693 ps of input or output delay (the top's 65% of the
period), which holds in all eight placements and both orientations. In
``shift`` the ports of both levels keep their functional budgets.

Power
-----

There is one voltage domain, with the supply nets ``VDD`` and ``VSS``.

=====  ==============================================================  =====
Level  Grid                                                            Pins
=====  ==============================================================  =====
tile   M1 and M2 rails, M5 straps of 0.12 um every 2.976 um, memory    M5
       supply stripes on M4 joined to M5
top    M1 and M2 rails, M5 straps of 0.216 um every 2.976 um over the  M9
       spine, a mesh of 1.6 um straps on M8 (along the spine) and M9
       (across it), each rail every 40 um, the two rails 20 um apart
=====  ==============================================================  =====

Every tile's M5 power pins are joined by via stacks to the M8 straps above
them. No M8 strap or stack lands in the 10 um band over each tile row's
spine-side rim, which is kept for signal overflow on M6.

Each rail is fed from its own array of bumps at a 40 um pitch with 16 um pads.
The two arrays interleave as a checkerboard, and every pad is centred on a
crossing of an M8 and an M9 strap of its own rail. Pads that would overhang the
die are left out, which gives 104 ``VDD`` and 91 ``VSS`` pads on the present
die. Sign-off takes each pad as five source points 4 um apart on the M9 strap
under it. The points are generated from a DEF of the top and the mesh settings
of the top's flow, and must be generated again whenever the die changes::

    scripts/bumps.py build/srm_top/10_final.def > signoff/srm_top.bumps.toml

The static drop limit of 3% per rail is divided into 2% for the top and 1%
inside the tile, because the drops of the two levels add. The analysis takes
3 mW for each 256x64 SRAM and 2 mW for each 64x64 register file, 20 mW a tile.
The routed tile passes its own IR-drop check with 45.8 mW on the workload (run
record "First full pass: clock trees, routing, GDS and sign-off"). The worst top
cell of the placed top drops 1.41% on ``VDD`` and 1.42% on ``VSS`` at TT with
the default activity (Sugarbird-SRM plan, Power). Both figures rest on the fixed
memory power, so they are estimates.

Layers and floorplan
--------------------

=====  ==========================  ========  ==========================  ======
Level  Signals                     Clocks    Signal pins                 Supply
=====  ==========================  ========  ==========================  ======
tile   M2 to M5 (M1 in the cells)  M4, M5    north edge, M5              M5
top    M2 to M7                    M4 to M7  west and east, M4 and M6    M9
=====  ==========================  ========  ==========================  ======

The tile's LEF covers every layer that the tile uses (M1 to M5) over its whole
area, so the top crosses a tile only on M6 and M7. The tile's outline is
124.69 x 124.74 um, and its 456 signal pins lie on its north edge between the
two columns of bank memories.

The top's die is 533.09 x 308.88 um (1.73:1), the size from which the present
bump points were generated. The tiles stand in four columns of pairs with a
spine of 55.08 um between the rows. The south row (``u_tile_0``,
2, 4, 6 from west to east) is placed R0 and the north row (``u_tile_1``, 3, 5,
7) MX, so both rows face the spine with their pins in the same order. Channels
between tiles in a row are at most 10 um, and each tile has a 1 um halo.

Scan
----

Chains stay within a level, and shift runs at 100 MHz. The top's chains 0 to
32 are timed on ``core_clk`` and chain 33 on ``ring_clk``. ``scan_en`` is
constant by case analysis in both modes, so it has no budget. In ``func`` the
other scan ports get 100 ps, which is what the longest chain leg leaves from a
west tile to the east edge. In ``shift`` the tester takes 3 ns of the cycle at
each end.

=====  ==================  ================================================  =====================
Level  Chains              Content                                           Flip-flops
=====  ==================  ================================================  =====================
tile   ``scan_in[3:0]``    four equal shares from west to east, each         1,341 and 3 x 1,342
       to ``[3:0]``        starting and ending at the north edge
top    0 to 31             chains ``4t`` to ``4t+3`` in ``u_tile_t``         as the tile
top    32                  the top's ``core_clk`` registers, west to east    8,197
top    33                  the top's ``ring_clk`` registers                  58
=====  ==================  ================================================  =====================

The tile counts are from the routed tile (run record "First full pass: clock
trees, routing, GDS and sign-off") and the top's from the placed top (run record
"RADIX 4: function and placement of both levels"). Every stage inverts, because
ASAP7's scan flip-flops have only a QN output. The scan stage writes each
chain's length and inversion to ``build/<level>/reports/scan_chains.txt``.

Status and open items
---------------------

The design is not signed off. The tile is routed and streamed to GDS, and its
first whole sign-off run passes 25 checks and fails two. The top is through its
clock tree and global route, with no final database or GDS yet. The figures are
from the run record "First full pass: clock trees, routing, GDS and sign-off".

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
tile, setup WNS at SS, final                -3.2 ps on one of 11,325 endpoints
tile, hold WNS at SS and FF, final          6.2 ps and 1.4 ps
tile, clock pin slew at TT                  288.3 ps on 14 of 5,367 pins (bar 60 ps)
tile, memory clock pin slew at SS           36 to 37 ps (estimate)
top, setup WNS at SS, global route          +0.3 ps
top, hold WNS at SS and FF, global route    21.7 ps and 10.0 ps
==========================================  ==========================================

Every SS and FF figure on a path into or out of a memory rests on the
memories' typical-only model with the 10% derate, and is an estimate. The
tile's worst setup path runs between two registers.

Open items:

- The tile misses setup by 3.2 ps on one endpoint. The flow now has an ECO
  stage (SLVT twins on failing paths), which no run record shows yet.
- One gated clock leaf of the tile is routed round a partial-row memory. The
  clock tree stage now gives such registers a driver of their own on their side
  of the memory, which no run record shows yet.
- The top's detailed route leaves two markers. Its GDS and whole sign-off, the
  flat timing of both levels, and the top's scan shift simulation and clock
  report wait on it. ``make signoff`` has not run as a whole.
- The top was last built against the views of the tile's first global route,
  not of the routed tile.
- One tile mutant survives (the merger's queue-read round robin). It changes
  only which ready queue is read first, which no stated output bounds.
- The tile's IR analysis is not yet fed only at the points where the top's via
  stacks land, and the check that the placed top has its stacks there is not
  built.
- No LEF or Liberty of ``srm_top`` is written, and the memories have no layout
  and only a typical timing model.
