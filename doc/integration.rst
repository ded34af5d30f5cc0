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
LEF      top    ``make top-abstract``      ``build/srm_top/views/srm_top.lef``
Liberty  tile   ``make tile-abstract``     ``build/srm_tile/abstract/srm_tile_ss.lib``,
                                           ``srm_tile_tt.lib``, ``srm_tile_ff.lib``
Liberty  top    ``make top-abstract``      ``build/srm_top/views/srm_top_ss.lib``,
                                           ``srm_top_tt.lib``, ``srm_top_ff.lib``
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
- The Liberty views cover ``func`` only and are written from the routed level,
  one corner a session, since with several corners loaded every view took the
  slow clock-to-output. Each session reads its corner's SPEF and the functional
  SDC without driving cells and with an 80 ps edge at every data input
  (``<level>_model.sdc`` beside the views), because the model counts a port's
  driver into each arc. Each data input carries that edge as its
  ``max_transition`` (see Clocks and modes).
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
- ``make handoff`` runs the targets above for both levels and copies each
  level's GDS, LEF, Liberty (SS, TT, FF), both final netlists, SPEF per corner
  and SDC per mode into ``build/handoff/<level>/``, with ``files.sha256`` and
  ``commit.txt`` (the commit, whether the tree was clean, and the tile views).
  It stops when any file is missing.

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

The delays are the share of the cycle taken outside the block. They count from
the mean clock arrival at the level's own registers, and ``at_mean_arrival``
takes the register clock pin nearest that mean as the reference. Every minimum
delay is 0. Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs see 5 fF.
``out_ready`` has the activation budget, because its sender sits as close as
the activation source.
Every output leaves a register, except that ``act_ready`` and ``refill_ready``
also pass an AND gate with the synchronized core reset.

The chip must provide the following:

- ``core_clk`` at 937.5 MHz and ``ring_clk`` at 250 MHz, asynchronous to each
  other, and both at 100 MHz in scan shift.
- ``core_rst_n`` and ``ring_rst_n``, active low and asynchronous, each held for
  at least its minimum length (Sugarbird-SRM interface, Resets).
- ``scan_en`` held at 0 in functional operation, since it opens every clock
  gate and puts every flip-flop on its scan input.
- The configuration ring, daisy-chained from engine to engine as given in
  Sugarbird-SRM interface, Configuration ring. ``TILE_ENABLE`` resets to 0xFF,
  so every tile takes rows without any configuration.

Ports of srm_tile
-----------------

Every tile port is registered just inside the tile edge, in both directions.
The 456 signal pins are on M5 on the tile's north edge, between the two columns
of bank memories. The south row (``u_tile_0``, 2, 4, 6) is placed R0 and the
north row (``u_tile_1``, 3, 5, 7) MX. MX mirrors the tile about its horizontal
axis only, so every copy has its pins on the spine side, in the same order from
west to east and at the same offsets from its west edge.

Budgets
~~~~~~~

Of the 1,066.7 ps cycle, the top takes 693 ps at a tile port and the tile keeps
373 ps, with a minimum of 0. The long legs of the top in the table below have
budgets of their own. Both sides of each long leg were measured on routed
databases, and its budget lies between them (Sugarbird-SRM plan, Port budgets).
The figures stand under ``[[timing.port]]`` in ``signoff/srm_tile.toml``, and
the tile's SDC applies them to every port but ``core_clk`` and ``scan_en``.

.. table:: Budgets of the top's long legs (ps)

   ==============================================  =========  =======  =======
   Ports                                           Direction  Minimum  Maximum
   ==============================================  =========  =======  =======
   ``bank_rd_data``                                input      0        835
   ``bank_wr_*`` (valid, address, data)            input      0        720
   ``bank_rsp_valid``                              output     0        885
   ``bank_rsp_data[70:68]``                        output     -25      885
   ``bank_rsp_data[67:0]``                         output     -25      693
   ``res_data``                                    output     -56      835
   ``res_valid``                                   output     -56      693
   ``req_valid``, ``req_data``                     output     -45      693
   ``disp_credit``                                 output     -20      693
   ==============================================  =========  =======  =======

A negative minimum means that the tile holds the output for that long after the
reference edge, and the top may capture it that early.

A budget counts from the tile's reference register. This is the register clock
pin nearest the mean clock arrival of the tile's registers, as picked by
``at_mean_arrival``. As in the tile's own timing, the reference's late
arrival counts on the setup side and its early arrival on the hold side. The
budgets carry no clock uncertainty, because the tile's own checks apply it on
both sides of a port.

``scripts/port_budgets.tcl`` measures the top's leg at every pin of every copy,
setup at SS and hold at FF, on the extracted top with the tiles timed by their
Liberty views. ``make signoff`` runs it in the sign-off folder of the top. To
run it alone::

    make port-budgets OUT=build/signoff/srm_top TILE_VIEWS=FOLDER

where ``FOLDER`` holds the tile views that the top was built against. In each
copy the reference stands at the arrival of the copy's clock pin plus the
reference's latency inside the tile. That latency is measured on the tile's own
netlist and parasitics with the constraints that its Liberty was written with.

- An input's leg runs from the launching register (or a top input port) to
  the tile pin. For setup it is the data's late arrival after the reference,
  with the copy's clock pin at its early arrival (the tile captures) and the
  timer's credit for the clock path shared with the launch. For hold it is the
  data's early arrival after the reference, with the clock pin's late arrival.
- An output's leg runs from the tile pin to the capturing register, clock gate
  enable or output port. For setup it is the time from the pin's required time
  to the reference's next edge, with the copy's clock pin at its late arrival
  (the tile launches). For hold it is how long after the pin's hold requirement
  the reference edge comes, with the clock pin's early arrival.

Setup slack is the budget less the leg, and hold slack the leg less the
minimum. The script fails on any pin over its budget and on any pin that it
cannot time. It counts and leaves untimed ``core_clk``, ``scan_en`` (held at 0
in ``func``), the supply pins, the reserved inputs that the top ties low
(``bank_rd_data[23:17]``, ``rsp_data[71:68]``) and the reserved outputs that it
leaves open (``req_data[23:17]``, ``bank_rsp_data[71]``). Every pin's leg is
written to ``build/checks/port_budgets/pins.SS.txt`` and ``pins.FF.txt``.

On the top of the second whole run (2669e42), built against the tile built to
these budgets, with the top's extraction by sign-off, every pin passes:

.. table:: Worst pin of each copy against the tile's budgets (ps), second whole run

   ======  =====  ============  ======  =====================  ======  =====  ======  =====
   Corner  Check  Copy          Orient  Pin                    Dir.    Leg    Budget  Slack
   ======  =====  ============  ======  =====================  ======  =====  ======  =====
   SS      setup  ``u_tile_0``  R0      ``bank_rd_data[4]``    input   808.1  835     26.9
   SS      setup  ``u_tile_1``  MX      ``bank_rd_data[0]``    input   818.5  835     16.5
   SS      setup  ``u_tile_2``  R0      ``bank_rd_data[4]``    input   808.2  835     26.8
   SS      setup  ``u_tile_3``  MX      ``bank_rd_data[6]``    input   788.4  835     46.6
   SS      setup  ``u_tile_4``  R0      ``bank_rd_data[2]``    input   796.3  835     38.7
   SS      setup  ``u_tile_5``  MX      ``bank_rd_data[6]``    input   811.8  835     23.2
   SS      setup  ``u_tile_6``  R0      ``disp_data[76]``      input   674.8  693     18.2
   SS      setup  ``u_tile_7``  MX      ``bank_rsp_data[20]``  output  684.3  693     8.7
   FF      hold   ``u_tile_0``  R0      ``disp_credit``        output  -9.5   -20     10.5
   FF      hold   ``u_tile_1``  MX      ``disp_credit``        output  -4.1   -20     15.9
   FF      hold   ``u_tile_2``  R0      ``res_data[1]``        output  -47.3  -56     8.7
   FF      hold   ``u_tile_3``  MX      ``req_data[12]``       output  -39.2  -45     5.8
   FF      hold   ``u_tile_4``  R0      ``res_data[0]``        output  -38.8  -56     17.2
   FF      hold   ``u_tile_5``  MX      ``res_data[6]``        output  -40.3  -56     15.7
   FF      hold   ``u_tile_6``  R0      ``rsp_data[58]``       input   14.1   0       14.1
   FF      hold   ``u_tile_7``  MX      ``rsp_data[37]``       input   20.7   0       20.7
   ======  =====  ============  ======  =====================  ======  =====  ======  =====

In these views the tile's reference is a slot register of the merger's first
level at SS (197.0 ps early, 235.8 ps late) and an entry register of the
merger's third pass at FF (120.4 ps and 142.8 ps). The top's own timing uses
the tile's real arcs, which are faster than the budgets at most pins, so the
top's ECO stage times its legs against the budgets as well (Sugarbird-SRM plan,
Last repairs after routing). In this run it moved 200 cells on 30 such paths to
SLVT. Before that step, on the top of the first whole run, the response source
bit 70 of ``u_tile_7`` reached 891.9 ps against 885 ps.

The first budgets (693 ps and 0 ps at every port) failed 201 pins at SS and
536 at FF on the top of 711a094, and reached setup -225.6 ps and hold
-48.4 ps on the top of the whole run. The top's own timing passed them
all, because it holds the tile's real delay to its first register rather than
its budget.

Without the top's SS parasitics the script stops before any session, with
``FAIL no input .../parasitics/SS.spef`` and exit code 1. On the same top, a
copy of the tile's configuration with the budgets widened to -100 and 900 ps
gives ``PASS port budgets`` (setup +27.9 ps, hold +36.1 ps), which shows that
its passing path is reached.

Pin order
~~~~~~~~~

The table below lists the tile's pins on its spine-facing edge from west to
east in the tile's own orientation (R0), with each pin's offset from the west
edge at its centre and its budget as minimum and maximum of the top's leg. It
is generated from the final tile's LEF, whose pins are those of the views of
f6d6450, by::

    python3 scripts/tile_pins.py --lef build/srm_tile/abstract/srm_tile.lef > doc/tile_pins.rst

.. include:: tile_pins.rst

Clocks and modes
----------------

Both clocks enter at the west edge, at the spine, and are asynchronous to each
other.

============  ==========  =========  ==============================================
Clock         ``func``    ``shift``  Domain
============  ==========  =========  ==============================================
``core_clk``  1,066.7 ps  10 ns      everything but the ring, scan chains 0 to 32
``ring_clk``  4.0 ns      10 ns      the configuration ring, scan chain 33
============  ==========  =========  ==============================================

Each level has one SDC for each mode. ``scan_en`` is held at 0 in ``func`` and
at 1 in ``shift`` by case analysis, so no path is timed through it in either
mode. Both levels and modes use an uncertainty of 28 ps for setup and 8 ps for
hold, and a 5% early and late derate on cell and net delays. The tile derates
its memories by 10% instead, because the kit has only their typical view. Setup
is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Clock pin slew must
stay within 60 ps at TT.

The only paths between the two clocks are the ``TILE_ENABLE`` handshake, whose
request and acknowledge each enter a two-flop synchronizer while the data is
held. Each direction, and each reset port, is bounded to one ``core_clk`` period
(1,066.7 ps, clock latency ignored) with no hold check. There are no other
timing exceptions.

The tile's SDC has ``core_clk`` alone. Every tile port, ``core_rst_n`` and the
scan ports included, gets 693 ps of input or output delay (the top's 65% of the
period), apart from the long legs of the top. The top must meet these budgets
in all eight placements (see Ports of srm_tile). In ``shift`` every port keeps
its functional budget, except the top's scan ports (see Scan).

Clock of the tile
~~~~~~~~~~~~~~~~~

Each tile has one clock pin, ``core_clk``, on M5 among its signal pins, 57.756 um
from its west edge. The top drives each tile's pin from a BUFx24 of its own
beside it. The tile's registers are clocked one insertion delay after the pin,
and the top must allow for the whole range below. The figures come from the
clock report (``scripts/clock_report.tcl``) of the tile rebuilt at 1919b46,
with extracted parasitics, each arrival taken midway between its early and late
edge.

.. table:: Insertion delay of the tile at its 5,367 register clock pins (ps)

   ======  =====  =====  =====  ======
   Corner  Min    Mean   Max    Spread
   ======  =====  =====  =====  ======
   SS      232.0  250.0  291.7  59.8
   TT      165.6  181.0  215.9  50.3
   FF      129.8  143.4  174.3  44.5
   ======  =====  =====  =====  ======

The tile holds every register within 5% of the period (53.3 ps) of this mean at
every corner, and its clock report fails a register outside that window. The
port budgets count from the mean, so a port register outside it would move the
top's share of the cycle (Sugarbird-SRM plan, Clock tree of the tile). At SS the
registers lie from 18.0 ps before the mean to 41.7 ps after it. The tile's
Liberty gives the insertion as its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the top's clock tree places its own registers
at the tile pins' arrival plus the midpoint of those arcs at SS (Sugarbird-SRM
plan, Clock tree of the top).

Input edge of the views
~~~~~~~~~~~~~~~~~~~~~~~

Every data input of the tile's Liberty view carries a ``max_transition`` of
80 ps, and the view is timed with an 80 ps edge at those inputs
(``flow/abstract.tcl``). A view timed with a sharp edge had made a bank read
61 ps faster than the flat timing of both levels, where the spine's net brought
a slew of 249 ps to the tile pin. The top's nets into the tiles must therefore
stay within 80 ps at every tile input but ``core_clk``, and the top's repair
and sign-off take that limit from the view. OpenSTA does not take a pin limit in the SDC, so
the limit lives in the view alone.

The top's views are written by the same script, so ``srm_top``'s Liberty
carries the same limit and edge at its data inputs (every input but the two
clocks), and the chip's nets into the engine must keep it.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the top's
pins. Each is synchronized by two flip-flops in its own domain, and
``ring_rst_n`` by two more on ``core_clk`` for the crossing. Every register
behind them has a synchronous reset, because ASAP7's scan flip-flops have no
asynchronous one, and the synchronized reset of a domain forces every clock
gate open. Each tile leaves reset one ``core_clk`` cycle after the top, from
its own reset register in the spine, so the tile's ``core_rst_n`` pin is a
synchronous input with the budget of every other tile input.

The minimum lengths, what each reset does alone and with the other, and when
each port takes transfers again after the release are given in Sugarbird-SRM
interface, Resets. The chip must count every row and refill in flight at a core
reset as lost.

Power
-----

There is one voltage domain, with the supply nets ``VDD`` and ``VSS`` (0.7 V at
TT).

=====  ==================================================================  =============
Level  Grid                                                                Power pins
=====  ==================================================================  =============
tile   M1 and M2 rails, M5 straps of 0.12 um over the whole height (a VDD  M5 straps,
       and a VSS strap every 2.976 um, 41 of each), memory supply stripes  41 a rail
       on M4 joined to M5
top    M1 and M2 rails, M5 straps of 0.216 um every 2.976 um over the      M9 straps
       spine, M8 straps of 1.6 um along the spine, and M9 columns of
       6.4 um across it, each two straps of 1.9 um
=====  ==================================================================  =============

The top's grid above M5 dates from commit 6e338a2, and its M9 columns were
split into two straps at 7e49bc3.

- On M9, each rail has a column every 40 um, the two rails 20 um apart, and the
  26 columns are centred on the core. Each column is two straps of 1.9 um at
  the edges of its 6.4 um. The mesh ends in ``VDD`` at the west and ``VSS`` at
  the east. One more strap of the missing rail, 1.6 um wide and centred 6.6 um
  in from the die's side, is therefore added at each side (``VSS`` west,
  ``VDD`` east) with bumps of its own.
- The M8 mesh has a strap of each rail every 40 um, the two rails 20 um apart,
  with a ``VSS`` strap on the spine's centre line.
- Over both tile rows, four more M8 straps in each half pitch alternate between
  the rails, so that each rail has a strap every 8 um over the tiles.
- Over the spine, more M8 straps of ``VDD`` lie 10 um either side of the centre
  line, and of ``VSS`` 1.7 um inside the spine's edges.
- Via stacks join every M5 strap, the tiles' supply pins included, to each M8
  strap of its rail that crosses it. Each stack has eight rows of cuts at
  0.078 um, which keeps its M6 pads at 0.6 um, under M6's maximum width of
  0.64 um. The M8-to-M9 vias have cuts at 0.114 um.
- The stacks from the M2 rails to the M5 straps have at most two columns of
  cuts, which keeps their M3 pads to about two tracks.

Every M5 strap of a tile therefore gets a landing of its rail every 8 um. That
makes 14 a strap and 574 a rail on every tile, at the same points in both rows
(y 4.28 to 112.28 um in the tile's own orientation). The landings are the
tile's only supply feed, and none lies in the M6 band over the row's spine-side
rim (see Layers and floorplan). Two scripts hold the top to them:

- ``scripts/check_tile_supply.tcl`` fails unless every M5 shape of every tile's
  supply pins carries a stack from an M8 strap of its net.
- ``scripts/tile_ir_sources.py`` writes the landings in the tile's coordinates to
  ``signoff/srm_tile.sources_r0.toml`` and ``srm_tile.sources_mx.toml``, the
  feed points of the tile's own IR analysis. With ``--check`` it fails when a
  landing of the placed top is missing or moved.

Bumps
~~~~~

Each rail is fed from its own array of bumps. The two arrays interleave as a
checkerboard, and every pad is centred on a crossing of an M8 mesh strap and an
M9 column of its own rail. The die is 533.088 x 308.88 um.

==============  ===============================================================
Item            Value
==============  ===============================================================
pitch           40 um in each rail's array, 20 um between the rails
pad             16 um square
``VDD``         112 pads in columns at x 16.544 to 496.544 um and at the east
                edge, and in rows at y 14.44 to 294.44 um
``VSS``         98 pads in columns at the west edge and at x 36.544 to
                516.544 um, and in rows at y 34.44 to 274.44 um
edge columns    strap centred 6.6 um in from the die's side, pad moved in to
                stay on the die (``VSS`` at x 8.0 um, ``VDD`` at 525.088 um)
feed points     five on each M9 strap under a pad, 4 um apart, which makes ten
                a pad and five at an edge pad
file            ``signoff/srm_top.bumps.toml``, included by the top's sign-off
                configuration
generator       ``scripts/bumps.py``, from the die size in a DEF of the top and
                the mesh settings in ``flow/srm_top.cfg.tcl``
==============  ===============================================================

Centre to centre, an edge pad lies 21.7 um from the nearest pad of the other
rail, against 28.3 um between other neighbours. The points must be generated
again whenever the die or the mesh settings change::

    scripts/bumps.py build/srm_top/10_final.def > signoff/srm_top.bumps.toml

``--vsrc NET VOLTS`` writes the same pads as a source file for OpenROAD's
``analyze_power_grid``.

IR drop by level
~~~~~~~~~~~~~~~~

The static drop limit of 3% per rail (21 mV) is divided into 2% for the top and
1% inside the tile, because the drops of the two levels add at the landings.
The analysis takes the specification's memory power, 3 mW for each 256x64 SRAM
and 2 mW for each 64x64 register file, 20 mW a tile. ``scripts/ir_drop.tcl``
takes the tiles' pins off the supply nets, draws each tile's current in equal
shares at its landings, and judges the top's cells and landings against 2%. It
then adds the tile's own drop, fed at the same landings, to the worst landing of
each copy and judges the sum against 3%.

We ran this split check on the grid of 6e338a2 drawn on the placed top of the
trial build, with the routed tile of that day, at TT with the default
activity. Each tile drew 61.8 mW (its cells and the 20 mW of memories),
0.108 mW at each landing of each rail.

.. table:: Static drop by level, worst copy, grid of 6e338a2 (estimate)

   ====  ===================  ====================  ===================
   Rail  Top at the landings  Tile fed at the       Sum
                              landings
   ====  ===================  ====================  ===================
   VDD   3.37 mV (0.48%)      5.19 mV (0.74%)       1.22% (``u_tile_0``)
   VSS   5.32 mV (0.76%)      5.07 mV (0.72%)       1.48% (``u_tile_0``)
   ====  ===================  ====================  ===================

With a landing of each rail every 40 um (123 a rail) and the M9 mesh ending one
rail short at each side, the grid before it dropped up to 24.84 mV (``VDD``) and
47.77 mV (``VSS``) at the end tiles' landings, and the tile 2.44% and 2.22%, so
every copy was over 3%. The figures rest on the memories' typical-only models
and on the specification's memory power, so they are estimates. The top's own
sign-off IR figure on a routed top with this grid has not been measured yet.

Layers and floorplan
--------------------

=====  ==========================  ========  ========================  ==============================
Level  Signals                     Clocks    Signal pins               Supply
=====  ==========================  ========  ========================  ==============================
tile   M2 to M5 (M1 in the cells)  M4, M5    north edge, M5            M1, M2, M4 (memories), M5
top    M2 to M7                    M4 to M7  west and east, M4 and M6  M1, M2, M5, M8, M9, stacks
                                                                       through M6 and M7
=====  ==========================  ========  ========================  ==============================

The keep-outs are these:

- The tile's LEF obstructs M1 to M5 over its whole area but for its pins, so
  the top's signals cross a tile only on M6 and M7. The top reaches the signal
  pins on M5 at the north edge and the supply through the stacks from M8.
- No M8 strap and no via stack lies in a 10 um band over each tile row's
  spine-side rim (the tile's northmost 10 um in its own orientation), which is
  kept for the spine's signal overflow on M6. ``flow/pdn.tcl`` stops when an M8
  strap falls in a band.
- Each tile has a 1 um halo in the top, and the top's rows keep 1 um from the
  tiles. The spine's M5 straps stop 0.5 um from each tile, inside the halo, so
  that the rail at the edge of the rows still gets a stack.
- Inside the tile, the bank memories and the register file have a 1 um halo,
  2 um on their pin side, and the two partial-row SRAMs face each other across
  a 12 um channel.
- The top's LEF obstructs every layer that the top uses, M1 to M9, over the
  whole die but for its pins.

The tile's outline is 124.686 x 124.74 um, and its 456 signal pins lie on its
north edge between the two columns of bank memories. The top's die is
533.088 x 308.88 um (1.73:1), the size from which the present bump points were
generated. The tiles stand in four columns at x 2.16, 136.80, 271.44 and
406.08 um. The south row (``u_tile_0``, 2, 4, 6 from west to east) is placed R0
at y 2.16 um and the north row (``u_tile_1``, 3, 5, 7) MX at y 181.98 um, so
both rows face the spine with their pins in the same order. The channels
between tiles in a row are 9.954 um (at most 10 um), and the spine between the
rows is 55.08 um.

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

Releases
--------

=======  ===================================================  ======================================
Release  Contents                                             Sign-off
=======  ===================================================  ======================================
1.0      tile and top of the third whole run (5d9846a)        tile SIGNOFF PASS, top SIGNOFF OPEN (IR)
1.1      release 1.0's routed top with the unsorted-row       not signed off (IR, rerouted nets)
         check added by an ECO, from the fourth whole run
         (aa09e87); the tile is release 1.0's
2.0      tile of the fifth whole run (db2c3bb), top rebuilt   tile SIGNOFF PASS, top SIGNOFF OPEN (IR)
         at faec754, built from RTL with the unsorted-row
         check and the ring node's mend below
=======  ===================================================  ======================================

Release 1.1 changed no pin, pin shape, pin order or outline of release 1.0, and
release 2.0 keeps the same ports, pin order and tile. The meaning of
``out_error`` on a row's last beat in releases 1.1 and 2.0 includes a row whose
columns are not in strictly ascending order, which only a weight row against
the ascending-column rule can cause (Sugarbird-SRM interface, Passes and
errors). A host that sends only sorted weight rows sees no change.

Ring fault in releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 take the tail of a frame that is under way when the
node's ring reset ends as a new packet. The byte sampled at the first edge
after the synchronized reset is over becomes a hop byte, so a write of 0x00 to
``TILE_ENABLE`` (and with it ``act_ready`` held at 0) or any other register
write can follow, or the tail is sent on as a packet for an engine further
east. It happens when a frame starts in the first two ``ring_clk`` edges after
the release of ``ring_rst_n``, or runs through the reset, as when one engine's
ring is reset while the host sends to the others. A chip with either release
must hold ``ring_in_frame`` at 0 at an engine from the assertion of its
``ring_rst_n`` through the second ``ring_clk`` edge after the release, so the
host sends no frame that would reach that engine in that time. Release 2.0
drops such a frame whole, as Sugarbird-SRM interface, Resets, states.

Status and open items
---------------------

The design is not signed off. Release 2.0's tile is the tile of the fifth whole
run of ``make signoff`` (db2c3bb), which gives SIGNOFF PASS and is release
1.0's tile byte for byte, so the pin table above holds for it. Release 2.0's
top was rebuilt at faec754 against that tile's views, with the commands that
``make signoff`` runs, and gives SIGNOFF OPEN with IR as the one open check;
every project script passed on it. The figures are from the run record
"Release 2.0: the top rebuilt".

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
tile, setup and hold WNS, sign-off          +14.0 ps at SS, +0.6 ps at FF
tile, worst register clock pin at TT        46.0 ps (bar 60 ps)
tile, registers around the mean at SS       225.5 to 302.0 ps around 261.1 ps
top, setup WNS, sign-off                    +19.9 ps at SS
top, hold WNS, sign-off                     +2.3 ps at SS, +1.3 ps at TT, +2.2 ps at FF
top, port registers around the mean         50.8 ps at SS (bar 53.3 ps)
top, worst register clock pin at TT         29.0 ps (bar 60 ps)
flat timing, both levels                    setup +19.9 ps at SS, hold +2.2 ps at FF
IR split, worst tile copy                   1.28% VDD, 1.73% VSS in all (estimate)
port budgets, worst pin                     +5.5 ps at SS, +5.1 ps at FF
==========================================  ==========================================

Every SS and FF figure on a path into or out of a memory rests on the
memories' typical-only model with the 10% derate, and is an estimate.

Open items:

- The top's sign-off IR figure is 2.52% on VDD and 2.46% on VSS. The analysis
  gives each tile's current to one node for each M5 pin shape, at the shape's
  centre, so the whole current enters on one row across the tile. This is a
  tool row in ``signoff/pending``, and the split check
  (``scripts/ir_drop.tcl``) stands in and passes.
- ``make signoff`` has not been run as a whole on the release 2.0 commits
  since the fifth whole run, whose top failed; release 2.0's top was rebuilt
  from that run's saved stages.
- The top's detailed route takes about 95 minutes, most of its markers in
  the collector's crowded part of the spine. This was diagnosed and not worked
  on.
- The hold margin of the top (1.3 ps at TT) is thin. The memories have no
  layout and only a typical timing model.
- Release 1.1: the ECO's sign-off run passes 28 checks, among them frozen,
  equivalence against the patched RTL, routing, drc, LVS and slack (setup
  +17.8 ps at SS, hold +1.4 ps at FF), with IR open as the release's tool row.
  It misses its own goal on rerouted nets (28,327 against 4,400), because the
  top is routed again whole. A route that keeps the released wires changed
  7,217 nets and was not carried to a release (run record "Release 1.1: a
  route that keeps released wires, fifth form"). The fourth whole run of
  ``make signoff`` built the ECO'd top from a clean checkout, and release
  1.1's views come from it (run record "Fourth whole run, with the release 1.1
  ECO"). Release 2.0 carries the same function built from RTL.
