Sugarbird-SRM plan
==================

Sugarbird-SRM is the sparse-row merge engine of the sparse inference
accelerator. It multiplies sparse activation rows by sparse weight rows held in
the engine's banks and returns one merged output row, sorted by column, for
each activation row. The accelerator carries 16 engines, one for each LPDDR5X
x16 channel. The engine runs at 937.5 MHz, one eighth of the channel's 7,500
MT/s. At that clock a 128-bit beat in each cycle carries the full data rate of
the channel.

The engine is built in ASAP7 in two levels. The tile (``srm_tile``) is one
hardened partition with seven SRAM macros, placed eight times as ``u_tile_0``
to ``u_tile_7``. The top (``srm_top``) is the spine between the two rows of
tiles. It holds the dispatcher at the west end, the crossbar in the middle, the
collector at the east end, and the refill pipeline, configuration ring and
reset synchronizers along its length. The behaviour at the ports is given in
Sugarbird-SRM interface. The targets are those of the Sugarbird-SRM
specification, Floorplan and targets.

Data flow
---------

An activation row enters at the west as beats of two nonzeros. Each nonzero
carries a BF16 value and the bank, start and length of the weight row it
selects. The dispatcher hands the whole row to one tile. The fetcher in that
tile reads the selected weight rows over the crossbar, one 64-bit word (two
weight nonzeros) per request, into eight queues in one 64x64 register file. The
merger merges the queues by column, multiplies each weight by its activation
and sums equal columns in FP32. Rows longer than the merge radix go through the
partial-row buffer in passes. The collector rounds the sums to BF16 and sends
them east in 256-bit beats.

Bank ``b`` is placed in tile ``b``. Because any tile can read any bank, the
eight banks form one store of 16,384 weight nonzeros. Each tile retires one
product a cycle at full rate, which gives the engine a peak of 8 products a
cycle.

.. table:: Units

   =====  ==================  ==========================================================
   Level  Module              Job
   =====  ==================  ==========================================================
   top    ``srm_dispatcher``  starts each row in an enabled tile with room for all of it,
                              in round-robin order, over one broadcast bus
   top    ``srm_refill``      writes each refill word into its bank and tells the
                              crossbar which SRAM it takes in each cycle
   top    ``srm_xbar``        8x8 crossbar, a 4-entry request queue for each source, a
                              round-robin arbiter and 8:1 multiplexer for each bank
   top    ``srm_collector``   takes result entries under credit, rounds them to BF16 and
                              packs up to eight entries of one row into an east beat
   top    ``srm_ring``        configuration ring and registers on ``ring_clk``, and the
                              handshake to ``core_clk``
   top    ``srm_reset_sync``  reset synchronizers and the registered reset of each tile
   tile   ``srm_sequencer``   descriptor queue, pass planning, hand-off of weight rows
                              to the fetcher and of passes to the merger
   tile   ``srm_fetcher``     streams up to ``RADIX`` weight rows under credit into the
                              queues, at most one request a cycle
   tile   ``srm_bank``        four 256x64 SRAMs (1,024 words), one read a cycle and a
                              refill write to another SRAM in the same cycle
   tile   ``srm_merger``      merge tree, BF16 multiply, FP32 accumulation and the
                              partial-row buffer of two 256x64 SRAMs
   =====  ==================  ==========================================================

Sizing
------

Queues and RADIX
~~~~~~~~~~~~~~~~

``RADIX`` is the number of queues, tree inputs and weight rows in one pass. The
Sugarbird-SRM specification, Function, plans 8 and accepts 4 to 16. We build 4,
the value selected by the cell-count rule below. The queue depth is 64 words
divided by ``RADIX`` and rounded down, which is 16 words at ``RADIX`` 4.

When the weight rows of a row cover disjoint column ranges, the tree drains one
queue at a time, and that queue alone must cover its fetch loop. A queue slot
turns round in 9 cycles without contention (7 fetch cycles, the register-file
read and the next request) and in about 11 cycles with it. The tree takes one
product a cycle and a word holds two products. Over 11 cycles this needs 5.5
words in flight, and a queue must therefore hold at least 6 words. With fixed
partitions of the 64 words, ``RADIX`` is capped at 10 (64 / 10 gives 6 words,
64 / 11 only 5). A larger radix would need the queues to take their words from
a shared free list. At ``RADIX`` 16 a queue of 4 words carries 8 products per
9-cycle loop, and a disjoint row then runs at 0.89 products a cycle, or 0.73
with contention. At ``RADIX`` 4 the 16 words of a queue cover the loop almost
three times over.

Descriptor queue
~~~~~~~~~~~~~~~~

Each tile holds ``4 * RADIX`` = 16 nonzeros of row descriptors. The first
version of the design had ``2 * RADIX``, which was too small. A row of up to 16
nonzeros is taken whole by one tile, and the dispatcher starts a row only in a
tile with room for all of it. The dispatcher learns the size from ``row_nnz``
in the first beat. A tile row takes ``max(1, n)`` slots, as given in
Sugarbird-SRM interface, Ports of srm_tile. A long row therefore holds up the
activation stream only while its beats are accepted.

As an example, take rows of 16 nonzeros that each select a weight row of 4
nonzeros. Pass 1 takes 4 weight rows and each later pass takes 3, which gives 5
passes (4 + 3 + 3 + 3 + 3). The tree sees 16, 28, 40, 52 and 64 entries in the
five passes, 200 in all. Each pass waits for the previous pass to finish
writing and for the fetches of its weight rows.

To hide the fetches, the sequencer plans a pass while the previous pass is
still merging. It checks each weight row against the largest partial row that
the previous pass can write (the partial row that pass read plus the weight
rows it took). It waits for the real count only when a weight row does not fit
that bound. Because the rows taken are the same as with the real count,
planning ahead changes only when the fetches start.

Such a row occupies its tile for a few hundred cycles. Its 8 beats enter the
descriptor queue of the tile in 8 cycles, and the dispatcher then moves on to
the other seven tiles. With 8 slots the dispatcher would stall after 4 beats
until the first passes of the row freed slots, and the other seven tiles would
sit idle.

Rows and passes
~~~~~~~~~~~~~~~

The longest row is 16 nonzeros, and longer rows are cut and flagged. In a
two-pass row the first pass only writes and the last pass only reads, and the
partial-row buffer holds 512 entries for pass 1. A row of three or more passes
alternates between the two SRAMs, and each non-final pass then writes at most
256 entries. The planning and cutting rules are given in Sugarbird-SRM
interface, Passes and errors. The table shows what they admit with 64-nonzero
weight rows, the size used by the workload.

.. table:: Rows with 64-nonzero weight rows

   =================  ==========================  ==========================================================  =========================
   Row                Columns of the weight rows  Plan                                                        Outcome
   =================  ==========================  ==========================================================  =========================
   1 to 4 nonzeros    any                         one pass, streamed to the output                            whole
   5 to 7 nonzeros    any                         pass 1 takes 4 rows (up to 256 entries), pass 2 the rest    whole
   8 to 16 nonzeros   all on the same 64 columns  pass 1 takes 4 rows (256 entries), each later non-final     whole, 5 passes at 16
                                                  pass 3 more on a 64-entry partial row, the last up to 3
   8 to 16 nonzeros   uniform over 4,096          pass 1 takes 4 rows and writes about 248 entries, so pass   first 7 nonzeros kept,
                                                  2 can take none and becomes the last pass with 3 rows       flagged
   =================  ==========================  ==========================================================  =========================

Whatever its columns, a 16-nonzero row completes in five passes when its first
13 weight rows hold at most 256 nonzeros together (for example, weight rows of
16 nonzeros). The limit applies only to long rows of long weight rows, and the
single-pass rows of the workload do not reach it.

East port
~~~~~~~~~

At ``RADIX`` 4 a workload row selects four weight rows of 64 nonzeros and keeps
a tile busy for 256 cycles. Its 256 products, spread over 4,096 columns, merge
into about 248 columns. Counting the partial last beat, these leave in 31.5
beats on average. The eight tiles therefore offer the east port 0.98 beats a
cycle, against 0.95 at ``RADIX`` 8. The port keeps up, with less slack. The
queues in the collector absorb the bursts, and the throughput figure of the
workload run shows whether they are deep enough.

Cell counts and the choice of RADIX
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Sugarbird-SRM specification, Function, estimates 22,000 cells and seven
macros for the tile and 16,000 cells for the top. At each synthesis we record
the cell counts of both levels in the run records, together with the distance
of each from its estimate. ``RADIX`` is then set, within 4 to 10, to the value
that brings the tile count nearest 22,000.

The first synthesis (run record "First synthesis and the choice of RADIX") gave
38,447 cells for the tile at ``RADIX`` 8 and 33,862 for the top. Trial
syntheses of the tile at the other radices gave 26,617 cells at 4, 29,621 at 5,
32,508 at 6, 35,951 at 7 and 44,324 at 10. The rule therefore selects ``RADIX``
4, which the design, the interface, the model with its case files, and the
testbench now use. The tile is still 21% over its estimate. Most of the tile is
the merger (15,301 cells), and most of the merger is the FP32 adders and the
buffers of the tree.

Planned size of each level
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's estimates give only a total for each level. The table gives
the corrected planned size unit by unit, from the synthesized netlists of the
frozen RTL at ``RADIX`` 4 (tile at 6e74bdc, top at c72fe73). Cells are all
mapped cells, buffers included, and the tile's units count their macros. The
routed counts are those of the tile of 2007fae and the top of bbc3fc6 (run
record "Closure, first round"). Placement, the clock trees, hold repair and
taps add about 21% to the tile and 38% to the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Flip-flops
     - Clock gates
     - What sets the size
   * - tile
     - ``srm_merger``
     - 15,315
     - 3,267
     - 57
     - three merge nodes with 2-entry buffers, the BF16 multiplier and the
       pipelined FP32 accumulation
   * - tile
     - ``srm_sequencer``
     - 6,801
     - 1,184
     - 24
     - the descriptor queue (``4 * RADIX`` nonzeros of about 50 bits) and the
       pass planning
   * - tile
     - ``srm_fetcher``
     - 3,074
     - 490
     - 17
     - one row pointer and credit count per queue
   * - tile
     - ``srm_bank``
     - 934
     - 175
     - 4
     - the read arbiter and the 4:1 read multiplexer
   * - tile
     - port registers
     - 573
     - 251
     - 3
     - every port registered inside the edge
   * - tile
     - total
     - 26,697
     - 5,367
     - 105
     - 22,000 estimated, 21% over; 26,690 without the seven macros, 32,215
       routed
   * - top
     - ``srm_collector``
     - 20,009
     - 6,343
     - 173
     - eight lanes, each with its arrival register, a three-entry hold queue
       and a 256-bit beat being packed, and a spine register for each west
       tile's lane
   * - top
     - ``srm_xbar``
     - 10,015
     - 1,256
     - 56
     - eight 4-entry request queues, eight arbiters, the 8:1 multiplexers of
       24-bit requests and 72-bit responses and their registers
   * - top
     - ``srm_dispatcher``
     - 1,941
     - 415
     - 5
     - the input skid buffer and the broadcast register
   * - top
     - ``srm_refill``, ``srm_ring``, ``srm_reset_sync``
     - 654
     - 248
     - 9
     - the refill pipeline, configuration registers and synchronizers
   * - top
     - total
     - 32,622
     - 8,262
     - 243
     - 16,000 estimated, twice as large; 45,016 routed

The estimate for the top did not count the storage in the collector. The
collector uses no memory macro, and its result queues and beats (about 1,700
bits) are built from flip-flops and multiplexers. It makes up 61% of the top.
Sign-off counts cells without buffers and ties and compares them with the
planned counts in the locked limits (44,000 for the tile and 32,000 for the
top, twice each estimate). It passes a level of up to one and a half times that
count. By that rule the top has 28,446 cells, under its planned 32,000. The
outlines follow the synthesized sizes (see Floorplan).

Merger
------

The merger has one input for each queue. An input holds up to two queue words
and hands their entries to a tree of ``RADIX - 1`` two-input nodes, each with a
2-entry output buffer. The queues share the single read port of the register
file, and the merger therefore reads at most one queue word a cycle. Reads are
ordered by a round robin:

- An input reserves a place when a word is read for it and frees the place in
  the cycle in which the tree takes the word's last entry. Queue ``q`` requests
  a read in a cycle when its input has fewer than two places reserved at the
  start of the cycle and the word at the head of queue ``q`` has been written.
- In each cycle with at least one request, the merger reads the first
  requesting queue after the last queue read, counting upwards and wrapping
  from ``RADIX - 1`` to 0. A cycle with no request has no read.
- The last queue read is that of the latest read. Reset sets it to 0, so the
  first read after reset prefers queue 1, then 2, 3 and 0.

A queue that keeps requesting is therefore read within ``RADIX`` cycles. The
order changes the cycles in which fetches and results leave the tile, but it
does not change any result.

The merger unit bench binds a reference model of this read order into
``srm_merger`` and compares the queue and grant of each read with it. At the
tile ports, ``tile_read_order_tb`` gives queues 1 and 3 the lowest columns of
its second row. Both queues then request in the same cycle, just after a read
of queue 2. The bench checks that queue 3 is refetched first, where a fixed
priority would read queue 1 first. Tile sign-off runs this bench in the mutant
and coverage checks.

Arithmetic
----------

The engine flushes subnormals to zero and sums a group of equal columns in the
even-odd order (``E + O``) given in Sugarbird-SRM interface, Arithmetic. The
accumulation of equal columns is the critical loop of the merger. A
single-cycle FP32 add in that loop does not fit 1,066.7 ps at the slow corner
in ASAP7 with margin, and a stall on each equal column would miss the
throughput target. The loop therefore runs on a two-stage adder, with even and
odd positions on separate chains and one combining add at the end of the group.
Because subnormals are flushed, the alignment and normalization fit in the two
stages, with no subnormal path in the multiplier or the adder. The order is
fixed so that the reference model and the RTL agree bit for bit.

Pipelines
---------

Fetch
~~~~~

The fetch latency is 7 cycles from the request register to the queue write for
any tile-bank pair, against the bound of 9. Each source gets at most one grant
a cycle. At most one response a cycle therefore reaches a tile, and the
response side needs no arbitration.

.. table:: Fetch registers by place

   ====  ========================================  =======================  ===============================================
   Edge  Register                                  Place                    Leg that ends here
   ====  ========================================  =======================  ===============================================
   0     request register (``req_*``)              source tile, north edge  fetcher logic
   1     crossbar request queue head               spine middle             source tile to spine middle
   2     bank read register (``bank_rd_*``)        bank tile, north edge    arbitration, 8:1 multiplexer, wire to the tile
   3     SRAM read                                 bank tile                bank decode
   4     bank response register (``bank_rsp_*``)   bank tile, north edge    4:1 SRAM multiplexer
   5     crossbar response register                spine middle             bank tile to spine middle, steering by source
   6     response input register (``rsp_*``)       source tile, north edge  spine middle to source tile
   7     queue register-file write                 source tile              queue address
   ====  ========================================  =======================  ===============================================

Two cycles go to the request and two to the response, as the Sugarbird-SRM
specification, Known risks, allows. The longest leg is edge 1 to edge 2, from
the spine middle to the farthest bank tile. With arbitration it takes about
0.58 ns at SS.

Refill
~~~~~~

A refill is accepted in the west input register (edge 0), passes the middle
refill register (edge 1) and the bank write register in the tile (edge 2), and
is written into its SRAM at edge 3. That is 3 cycles against the bound of 5.

The dispatcher releases rows without waiting for refills, and the order of the
two pipelines makes this safe. The earliest SRAM read for a row accepted at
edge M is at M+6 (the dispatch input register, the middle stage, the tile
descriptor register, the fetcher request, the crossbar and the bank read
register come first). A refill accepted at edge N is written at N+3. A row
accepted in the same cycle as a refill or later therefore sees it, with three
cycles to spare. Any change to either pipeline must keep this order.

A refill write occupies only the 256x64 SRAM that it writes. The bank arbiter
holds back only a read that would reach that SRAM at the same edge. It knows
this one cycle ahead from the word address in the middle refill register, and
reads of the other three SRAMs go ahead. Blocking the whole bank would instead
stall each source whose queue head waits on that bank. In a cycle model with
full-rate refills, this dropped the engine from 8.0 to about 4.9 products a
cycle.

Floorplan
---------

Tile
~~~~

The tile core is sized from the estimate:

- 22,000 standard cells at about 0.13 um2 take about 2,900 um2.
- Six 256x64 SRAMs of 16.72 x 42.0 um (4,213 um2) and one 64x64 register file
  of 8.36 x 28.0 um (234 um2) take about 4,450 um2.
- At 53% utilization the core is (2,900 + 4,450) / 0.53, about 13,800 um2, or
  about 118 um square.

The real outline follows the synthesized netlist. ``flow/floorplan.tcl`` makes
the core a square of the cell and macro area over 0.53, with its side rounded
up to whole sites (0.054 um) and whole rows (0.27 um), and adds a margin of
1.08 um on each side. At ``RADIX`` 4 the cells take about 3,500 um2 and the
macros 4,448 um2, which gives a core of 122.53 x 122.58 um (52.9% with the
macros) and a tile of 124.69 x 124.74 um (15,553 um2), about 5 um wider than
the estimate. ``scripts/check_level.py`` measures that outline on the tile of
2007fae.

The bank SRAMs are placed in two columns of two along the west and east edges,
starting at the north edge. Their pins (all on M4, on the left side of the
macro) face the middle, and the west column is therefore mirrored. The register
file is placed below the west column, which gives a stack of 42.0 + 42.0 + 28.0
= 112 um inside the 118 um height. The two partial-row SRAMs sit side by side
at the south middle with their pins facing a common channel. The standard cells
fill the middle. Each macro is placed flush with the core edge, because rows
shorter than about 14 um beside a macro get no tap cell.

All 456 signal pins are on the north edge of the unmirrored tile. The 84.6 um
between the bank columns holds about 1,760 M5 tracks at the 48 nm pitch, which
leaves about four tracks per pin. The tile routes on M1 to M5, and its power
pins are on M5.

Top
~~~

The tiles are placed in four columns of pairs on either side of the spine. The
south row (``u_tile_0``, 2, 4, 6 from west to east) is placed R0, and the north
row (``u_tile_1``, 3, 5, 7) MX. Both rows then face the spine, with their pins
in the same order from west to east. Channels between tiles in a row are at
most 10 um. The crossbar is placed at the middle of the spine, so that no
request or response leg is longer than about half the die.

The spine height comes from the signals that cross its middle from west to
east.

.. table:: Signals across the middle of the spine

   ==============================================  ===========
   Group                                           Count
   ==============================================  ===========
   requests and bank reads, 8 x 25                 200
   bank responses and responses, 8 x 73            584
   refill to the east banks                        about 80
   dispatch to the east tiles                      about 110
   results of the west tiles                       about 270
   scan chains of the east tiles and ring          about 50
   total                                           about 1,300
   ==============================================  ===========

The total grows to about 1,500 if the west face of the crossbar takes the ports
of all the west tiles.

The crossing wires use M4 and M6, the horizontal layers above the cell rows.
The technology LEF
(``$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef``) gives M4 a pitch
of 48 nm and M6 a pitch of 64 nm. A 40 um spine therefore holds 833 + 625 =
1,458 tracks. At the router's 75% derating that is about 1,100, which is short
of the count. A spine of 55 um holds 1,146 + 859 = 2,005 tracks, or about 1,500
after derating, and we therefore plan a spine of about 55 um. The die is then 4
x 118 + 3 x 10 = 502 um wide plus margins (about 510 um) and 2 x 118 + 55 = 291
um high. This gives about 510 x 290 um (1.76:1), against the specification's
aspect ratio of about 1.8:1. ``flow/floorplan.tcl`` builds the core from the
real tile in the same way, rounded up to whole sites and rows, and adds a
margin of 2.16 um. With the tile of 124.69 x 124.74 um the die is 533.09 x
308.88 um (1.73:1) and the spine 55.08 um. The tile columns are snapped to the
macro grid, which leaves channels of 9.954 um. ``scripts/check_level.py``
measures the die and channels on the top of bbc3fc6. Over the spine-side
rim of each tile row, a band of M6 is kept free of power via stacks for the
overflow. Its width follows the first global route.

Top signals route on M2 to M7. M8 and M9 carry the power mesh, and via stacks
join it down to the M5 power pins of the tiles.

Power
~~~~~

The power grid of the top is a mesh of straps on M8 (1.6 um wide, along the
spine) and M9 (across it). M9 may be at most 2 um wide, and each M9 column is
therefore a pair of 1.9 um straps at the edges of a 6.4 um band, 2.6 um apart.
A third strap in the middle would be lost, because pdngen drops a strap closer
than about 2.4 um to the next without a message. On both layers each rail has
a mesh strap or column every 40 um, and the two rails alternate 20 um apart.
One M8 strap lies on the centre line of the spine. The bands over the rims of
the tile rows then lie between 27.5 and 37.5 um from that line, between the
straps at 20 and 40 um. No M8 strap or via stack therefore lands in either
band. Over both tile rows, four more M8 straps are added in each half pitch,
with alternating rails. Each M5 strap of a tile then has a landing of each
rail every 8 um, which is 574 landings per rail for each tile. The M5 power
pins of each tile are joined to the M8 straps above them by via stacks (M5 to
M6 to M7 to M8) with eight rows of cuts. With eight rows the M6 pads stay 0.6
um tall, under the 0.64 um maximum width of M6.

The spine cells are powered from M1 and M2 rails and from M5 straps 0.216 um
wide at a 2.976 um pitch, which run north to south across the spine to the M8
straps. Over the spine each rail gets two more M8 straps. The VDD straps lie 10
um either side of the centre line, and the VSS straps, whose rail has the strap
on the centre line, lie 1.7 um inside the spine edges. No spine cell is then
more than about 10 um of M5 away from an M8 strap of its rail. The stacks of
each extra strap take about 25 M6 tracks under it, and the spine therefore gets
only these four. The M5 straps stop 0.5 um from the tiles, inside the 1 um halo
of the rows, so that they reach the rail at the edge of the rows next to a
tile.

Each rail is fed from a separate array of bumps at a 40 um pitch with 16 um
pads. The two arrays interleave as a checkerboard, and each pad is centred on a
crossing of an M8 strap and an M9 column of the same rail. The M9 columns are
centred on the core. On each side of the die, the rail whose columns would
otherwise end 30 to 40 um from the edge (VSS at the west, VDD at the east) gets
one more column. It is a 1.6 um M9 strap 6.6 um from the side, with its pads
moved inward to stay on the die. This gives 112 VDD and 98 VSS pads. Sign-off
takes the bumps as source points on both M9 straps of the column under each pad
(on the single strap of an edge column), five points 4 um apart along each
strap. ``scripts/bumps.py`` derives the points from the die size and the mesh
settings and writes ``signoff/srm_top.bumps.toml``, which the sign-off
configuration of the top includes. The script must be run again whenever the
die changes.

The IR-drop limit of 3% per rail is divided into 2% for the top and 1% inside
the tile, because the drops of the two levels add. Macro power for the analysis
is 3 mW for each 256x64 SRAM and 2 mW for each 64x64 register file, or 20 mW
per tile. Two scripts check the grid:

- ``scripts/check_tile_supply.tcl`` fails unless each M5 shape of the VDD and
  VSS pins of each tile carries a stack from an M8 strap of its net.
- ``scripts/ir_drop.tcl`` checks that each source point lies on an M9 strap of
  its rail and then runs the OpenROAD static analysis at TT from those points.
  Each tile draws the power of its cells at the default activity plus the macro
  power, and M8 and M9 use the sign-off resistance of 0.01 kohm/um. The worst
  top cell must stay within 2%.

The sign-off analysis of the top places the current of each tile at the centres
of its M5 pin shapes. The drop that it reports at a tile is therefore mostly
that of the tile straps under a lumped load. For the tile rows the check is
split between the levels:

- ``scripts/ir_drop.tcl`` spreads the current of each tile over its landings
  and holds the drop of the top at those landings to 2%.
- The tile sign-off analysis is fed only at the same landings.
  ``scripts/tile_ir_sources.py`` writes them from the top grid for both
  orientations and checks that the stacks of the placed top are at those
  points.
- The sum for each tile copy and rail is held to 3%.

On the grid of 6e338a2, whose M9 columns were single 6.4 um straps, the worst
copy sums to 1.22% on VDD and 1.48% on VSS (an estimate, run record "Closure,
first round"). The routed top of bbc3fc6 has that grid, and sign-off DRC fails
its M9 straps on the 2 um maximum width. The present grid of 7e49bc3 has been
drawn on the top's floorplan and checked only for its straps, stacks and
landings. Its IR drop and DRC are not yet measured on a routed top.

.. table:: Worst static drop at a top cell, TT, from the bumps (tiles at 54.7 mW each)

   ===============================================  ===============  ===============
   Grid                                             VDD              VSS
   ===============================================  ===============  ===============
   first mesh, M5 0.12 um every 5.952 um            61 mV (8.7%)     83 mV (11.8%)
   M5 0.216 um every 2.976 um, four spine feeders   10 mV (1.4%)     64 mV (9.2%)
   as above, M5 stopping 0.5 um from the tiles      9.9 mV (1.41%)   9.9 mV (1.42%)
   ===============================================  ===============  ===============

The first row was measured on the previous netlist (492 mW in all) and the
others on the current netlist (484 mW). The first mesh failed because a spine
cell could be up to 20 um (VDD) or 27 um (VSS) of thin M5 away from an M8 strap
of its rail, and the collector at the east end draws the most current. Feeding
every M9 strap directly instead of the bumps gave the same figure, which ruled
out the mesh above M8 and the bumps. The second step left the edge rows next to
the tiles without a via, because the M5 straps stopped at the same 1 um as the
rows. On the final grid the average drop is 1.8 mV on VDD and 3.0 mV on VSS,
and all 656 tile supply shapes carry a stack. The analysis uses the default
activity of OpenROAD. The figure is therefore an estimate until sign-off runs
it with the activity of the workload.

Under the stack-free M6 band, the M5 straps of a tile carry current along their
length from the nearest stack. A tile analysis fed at every M5 pin would miss
that drop, and the tile analysis is therefore fed at the landings only.

Clocking and resets
-------------------

.. table:: Clocks

   ============  =====================  =========  ==================================  ========================
   Clock         ``func``               ``shift``  Source                              Domain
   ============  =====================  =========  ==================================  ========================
   ``core_clk``  1,066.7 ps             10 ns      top port, west edge at the spine    everything but the ring
   ``ring_clk``  4.0 ns, asynchronous   10 ns      top port, west edge                 ``srm_ring``
   ============  =====================  =========  ==================================  ========================

In ``shift`` mode ``scan_en`` is 1 by case analysis. Both modes use an
uncertainty of 28 ps for setup and 8 ps for hold, with 5% OCV. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF. At most 35% of the cells of
each level may be SLVT.

The two clocks are asynchronous. The only path between them is the
``TILE_ENABLE`` handshake through ``srm_sync``, whose data is held stable while
it crosses. The constraints bound the delay of that path instead of cutting it,
and the reason is written next to them.

Each register group with a load enable is clocked through ``srm_clock_gate``,
and whole idle units are gated as well. The synchronized reset of the domain
forces all gates open, because a synchronous reset behind a closed gate would
not be taken. The SRAM and register-file clock pins are not gated. A gate with
a single macro pin as its only sink gets no tree and drives about 230 ps of
slew at TT, against the clock slew limit of 60 ps. The macro clock pins are
connected to the register clock tree instead, and the chip and port enables of
the macros stop the access.

``core_rst_n`` and ``ring_rst_n`` are each synchronized in their domain by two
flip-flops. All registers use a synchronous reset, because the ASAP7 scan
flip-flops have no asynchronous reset. Each tile takes its reset from a
separate register in the spine, one cycle after the top. The minimum reset
lengths cover the synchronizer, the tile register, the gate latch and one more
edge. The lengths, and what each reset does alone, are given in Sugarbird-SRM
interface, Resets.

A ring reset can end in the middle of a frame, as when one engine's ring is
reset while the host sends to the others. The node's first taken byte must
then be the hop byte of a whole frame, or the rest of the cut frame would be
taken as a packet and could write any register. The node therefore keeps a
flag that its reset loads with the inverse of ``ring_in_frame`` and that any
``ring_clk`` edge with ``ring_in_frame`` at 0 sets, and it takes a frame only
while the flag is set. A frame still under way at the first edge after the reset is
dropped whole and not sent on.

Scan chains stay within a level. Each tile has four chains and the top has two
(one for each clock domain), which gives the 34 chains at the scan ports of the
top.

Clock tree of the tile
~~~~~~~~~~~~~~~~~~~~~~

The tool builds the tile clock tree with leaf clusters no wider than 15 um, so
that no leaf spans a memory. The memory clock pins are removed from the macro
tree of the tool before the tree is built. Each memory clock pin is then driven
by a copy of the nearest leaf buffer, fed from the tree level whose arrival is
nearest the mean register arrival at SS. The script is ``flow/cts.tcl``.

No tile routing layer crosses a memory from east to west, because M5, the only
layer above the memories, runs north to south. The tool places the leaf buffers
of a clock gate on the branch points of its grid. It can therefore leave a leaf
buffer on one side of a partial-row memory and the registers of that leaf on
the other side. The first routed tile had such a leaf, routed around the memory
with 288 ps of slew at TT. Registers that lie across a memory from their leaf
buffer therefore get a separate driver at their centre. This driver is an ICGx4
copy of their clock gate, or a copy of the buffer on an ungated leaf. When it
was fed from a leaf, such a copy clocked its registers one gate delay late (95
ps over the mean at SS). Each copy is therefore fed from the tree level whose
arrival at its registers is nearest the mean register arrival, in the same way
as the memory copies.

At each corner the tile registers are held to a window of 5% of the period
(53.3 ps) on either side of their mean clock arrival. Sign-off holds the
registers on port paths to the same window. The port budgets of the top are
counted from the mean arrival, and a port register outside the window would
shift the share of the cycle left to the top. Applied to all registers, the
window keeps the internal tile paths within the skew assumed by the hold margin
and the top budgets. The clock report (``scripts/clock_report.tcl``) measures
the window at SS, TT and FF with extracted parasitics and fails any register
outside it. The first routed tile spanned 219 to 344 ps around a mean of 249 ps
at SS and failed the check.

Last repairs after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/eco.tcl``, between detailed route and the final stage)
mends the last misses without changing any wire. It extracts the routed layout
and swaps cells for their twins in another threshold voltage, which have the
same outline and pins and differ only in the implant layers, so the routing and
the parasitics stay valid. It works in five steps:

- register window at SS and FF: a register whose clock arrives more than 5% of
  the period less 2 ps from its clock's mean arrival (the mean that the
  constraints take for the port budgets) moves by its nearest clock buffer's
  slower twin (an early register) or faster twin (a late one), below its clock
  gate, or above it only on a net with one sink. It runs first, so that the
  data swaps time the clock that stays;
- setup at SS: each cell on a failing path takes its SLVT twin;
- port budgets, at the top only: the top times the tile copies by their Liberty
  views, whose arcs are the tile's real ones, so wherever the tile is faster than
  its share the top's own timing lets a leg run past the budget. For these
  rounds the copies' arcs at SS are set to what the budgets leave the tile (an
  output appears at the reference register's late arrival plus the cycle less
  its budget; an input must arrive by its budget after that register's clock),
  failing paths take SLVT twins with a margin of 5 ps, and the real arcs come
  back. The reference register's arrival is written with each tile view;
- hold at SS and FF: cells on paths under the hold target take their RVT twin
  where their own setup slack stays above 30 ps. The target is 0 at the tile
  and 2 ps at the top, where TT, which the stage does not load, read 0.33 ps
  under the lesser of SS and FF on one scan path;
- slew and clock pin slew: drivers of failing nets, and clock buffers that drive
  a clock pin over 55 ps at FF, take their SLVT twin.

A miss that needs new cells would need new routing, and the stage does not
mend it.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

Most registers of the top connect to a tile, and the tree is therefore built
around the tiles. ``core_clk`` enters at the west end of the spine. A trunk of
placed BUFx12f buffers runs along the centre line of the spine to the middle of
the die. There it splits as an H-tree over the four tile columns, so that each
column sees the same cells and about the same wire length from the root. Each
of the eight tile clock pins has a dedicated BUFx24 driver beside it. Each
column also has a tap for the nearest top registers and clock gates, and the
tool builds the trees below the taps. ``ring_clk`` gets a buffer beside its
port and a separate small tree at the west end.

The registers in a tile are clocked one tile insertion delay after the tile
clock pin. The tile Liberty view gives that delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs, and we take their midpoint at SS. Chains of
BUFx2 in front of each tap set the mean arrival of the column registers to the
mean arrival at the tile pins plus that midpoint. Paths from top registers to
tile pins and back then see only the spread of the two trees, not the tile
insertion delay. The script is ``flow/cts_top.tcl``, which ``flow/cts.tcl``
runs at the top level.

The run below used ``flow/cts.tcl`` on the placed top, against views of the
placed tile (``TILE_VIEW_STAGE=6_place``) and with estimated parasitics. The
netlist is the current one, placed with the grid as it was before its last step
(the M5 halo described under Power). Arrivals are the mean of the early and
late arrivals, after timing repair.

.. table:: Top clock tree, placed top, placed tile's views

   ============================================  ========  ========  ========
   Item                                          SS        TT        FF
   ============================================  ========  ========  ========
   tile clock tree paths in the view, min-max    0-452 ps  0-297 ps  0-216 ps
   tile pins, mean arrival                       522 ps    413 ps    357 ps
   top registers, mean arrival                   737 ps    551 ps    446 ps
   top registers after tile pins                 214 ps    138 ps    89 ps
   the view's midpoint, for comparison           226 ps    149 ps    108 ps
   top registers, spread                         66 ps     55 ps     48 ps
   worst slew at a top register clock pin        35 ps     30 ps     29 ps
   slew at a tile clock pin                      495 ps    412 ps    383 ps
   ``ring_clk`` mean arrival (spread)            182 (5)   129 (1)   100 (3)
   ============================================  ========  ========  ========

The alignment works as built. ``flow/cts_top.tcl`` aligns each column on its
own, with the late arrivals at SS and the estimated parasitics of the tree
stage, against a target of the mean tile pin arrival plus the midpoint. In that
step the four columns came within 5 ps of the target. The table gives the mean
of all top registers from early and late arrivals after repair, which lies 214
ps after the tile pins, 12 ps short of the 226 ps midpoint. At the other
corners the offset follows the tile insertion delay to within 19 ps. The trunk
takes 313 ps at SS to the column buffers. Each column delay chain has 10 to 12
BUFx2 (about 190 to 230 ps), and the 5% derates charge this delay to each path
between a tile and a top register. The register clock pins of the top meet the
60 ps limit at TT with 30 ps to spare. The functional SDC sets no clock-path
maximum transition, and TT is therefore the only slew limit.

.. table:: Timing of the same run around the repair in the tree stage

   ====================================  ==============  ==============
   Item                                  after the tree  after repair
   ====================================  ==============  ==============
   setup WNS at SS                       -207.0 ps       -10.2 ps
   setup TNS at SS                       -19.0 ns        -0.19 ns
   hold WNS, SS and FF                   -170.9 ps       -0.5 ps, 5.8 ps
   hold buffers                          0               10,190
   ====================================  ==============  ==============

The worst setup paths run from the top into a tile, from
``u_refill/sram_write[1]_reg`` through the crossbar into
``u_tile_0/bank_rd_data[11]`` (-10.2 ps at SS). Paths from a tile into the top
have 217 ps to spare. The worst hold paths run the other way, from
``u_tile_2`` into ``u_xbar/rsp_data[291]_reg`` (-0.5 ps at SS) and from
``u_tile_4`` into the collector (5.8 ps at FF), both after hold buffering. Both
results come from the placed tile that the run was built against, and not from
the tree:

- A tile without a tree spreads its register arrivals over 0 to 452 ps at SS.
  The midpoint that we align to then lies about 200 ps after the tile port
  registers near the pin. The top registers therefore launch late into the tile
  and capture late from it, which costs setup in one direction and hold in the
  other. Before repair the worst hold endpoint was ``arrive_data[46]_reg`` in
  the collector, fed from a tile result port.
- The placed view loads each tile clock pin with the whole tile clock net (572
  fF), and the driver therefore shows 495 ps of slew at SS. In the routed tile
  the pin drives one root buffer.

Here the hold repair reaches the limit of the tool. A run on the previous
netlist ended at -88.9 ps (SS) with 8,824 hold buffers. A run on the placement
with the final grid stopped with RSZ-0060 (maximum buffer count) after 8,714
buffers at -74.1 ps. The tree stage therefore does not complete against the
views of the placed tile. Before any change to the alignment, the tree will be
evaluated again against the views of the routed tile, which is the default of
the flow.

Port budgets
------------

The port budgets of the top are those of the Sugarbird-SRM specification,
Floorplan and targets, counted from the mean clock arrival.

.. table:: Top port budgets

   ==================================================  ========  ========
   Group                                               Input     Output
   ==================================================  ========  ========
   activations (``act_*``)                             375 ps    470 ps
   refills (``refill_*``)                              420 ps    470 ps
   results (``out_*``, with ``out_ready`` as input)    375 ps    470 ps
   ring (``ring_*``, on ``ring_clk``)                  1.8 ns    1.8 ns
   ==================================================  ========  ========

``out_ready`` gets the activation budget, because its sender sits as close as
the activation source.

Each tile port is registered just inside the tile edge, in both directions. The
tile therefore keeps a fixed share of the cycle at each port, and that share
holds in all eight placements and in both orientations. Between the pin and the
first register, the tile needs an input buffer, the wire to the register, the
setup time and the difference in clock insertion. We give the tile 35% of the
period at each port and the top the remaining 65%. The table gives these
planned tile budgets.

.. table:: Tile port budgets

   =========  ========================  ====================  ==============================================
   Direction  Tile share                Top share             Ports
   =========  ========================  ====================  ==============================================
   input      373 ps, pin to register   693 ps, input delay   ``disp_*``, ``req_credit``, ``rsp_*``,
                                                              ``bank_rd_*``, ``bank_wr_*``, ``res_credit``,
                                                              ``core_rst_n``
   output     373 ps, clock to pin      693 ps, output delay  ``disp_credit``, ``req_*``, ``bank_rsp_*``,
                                                              ``res_*``
   scan       ``shift`` only            ``shift`` only        ``scan_*``
   =========  ========================  ====================  ==============================================

The longest top leg is the crossbar leg from the spine middle to the farthest
bank tile. The top share less the 28 ps setup uncertainty leaves 665 ps. The
leg takes about 0.58 ns at SS with arbitration, or about 0.61 ns with 5% OCV,
which leaves about 55 ps.

The routed tops showed that one share for every port does not describe the
design. In some placements four groups of ports need more than 693 ps at the
top, and the registers at the tile's edge use far less than 373 ps at those
ports. The top's hold legs into the dispatcher, the crossbar's source queues and
the collector are short, so the top also needs some tile outputs held after the
edge. We measured both sides, the top's legs on the routed tops of bbc3fc6 and
of the whole run at b94ec2d (in all eight copies), and the tile's side on the
routed tile of 2007fae. Each budget was then moved into the window between
them. The tile's side is the largest top share that the tile meets (693 ps plus
its slack at SS) or, for hold, the earliest change that it guarantees (its hold
slack at FF).

.. table:: Long legs of the top (ps)

   ==============================================  ======  ===============  =========  ======
   Ports                                           Check   Top leg (worst)  Tile side  Budget
   ==============================================  ======  ===============  =========  ======
   ``bank_rd_data``                                setup   829.2            848.3      835
   ``bank_wr_*`` (valid, address, data)            setup   690.9            744.4      720
   ``bank_rsp_valid``, ``bank_rsp_data[70:68]``    setup   891.9            895.5      885
   ``res_data``                                    setup   811.4            850.5      835
   ``bank_rsp_data``                               hold    2.4              -48.9      -25
   ``disp_credit``                                 hold    -7.2             -99.5      -20
   ``req_valid``, ``req_data``                     hold    -34.4            -52.7      -45
   ``res_valid``, ``res_data``                     hold    -51.4            -47.0      -56
   ==============================================  ======  ===============  =========  ======

A bank read passes the crossbar's arbitration, which the refill's middle
register holds back. The response source bits steer the crossbar's response
gates, and results travel to the collector at the east end. The top's leg must
stay at or below the budget's maximum and at or above its minimum, and the tile
is built to the budget. Where the budget lies beyond the tile's measured side,
as for the results' hold, the tile's repair works to the budget.

Two groups have almost no window:

- The bank read data. The tile's read registers are clocked from a gated
  branch that arrives about 30 ps after the reference at FF, so they need that
  much more hold delay at the pin. A budget of 845 ps left five of these inputs
  3.5 ps short of hold at FF, because the tile's repair keeps 10 ps of setup
  margin on top of the budget.
- The response source bits and ``bank_rsp_valid``. The top's leg reached
  891.9 ps, and a tile built to 900 ps missed setup by 5.9 ps at
  ``bank_rsp_valid`` in its clock tree stage. The budget stays at 885 ps, which
  the tile meets. The top's path runs from the pin through the source decode,
  whose nets fan out to 24 and 69 loads, into the enables of the eight response
  gates, mostly in LVT and RVT cells, since the top's own timing gave it 53 ps
  of slack against the tile's real arcs. The ECO stage's budget step (above)
  now times these legs against the budgets. On the routed top of the first
  whole run it swapped 23 cells of two such paths to SLVT, and in the second
  whole run (2669e42) 200 cells on 30 paths, after which every pin passes.

Both tries are in the run record "Whole run and the top's ECO".

Verification plan
-----------------

The reference model (Python) is written from Sugarbird-SRM interface and
defines each result bit for bit, including the merge order and the cut rows.
The self-checking top-level testbench is written from the same note, not from
the RTL, and checks each output beat against the model. Runs are selected with
``+test=``.

.. table:: Testbench runs

   ===================  ====================================================================  ==================================
   Run                  Content                                                               Figure
   ===================  ====================================================================  ==================================
   ``workload``         sustained single-pass rows of ``RADIX`` nonzeros, each selecting a     ``products_per_kcycle``
                        64-nonzero weight row in a random bank, columns uniform over 4,096,
                        which also gives the activity for power
   ``workload_refill``  the workload with refills at one beat a cycle to other rows' words     ``refill_products_per_kcycle``
   ``multipass``        sustained rows of 2, 3 and the most passes with 64-nonzero and         ``multipass_products_per_kcycle``
                        4-nonzero weight rows, and rows just beyond the limits
   ``disjoint``         rows whose weight rows cover disjoint, ascending column ranges         ``disjoint_products_per_kcycle``
   ``random``           random rows, lengths, banks and back-pressure
   ``boundary``         empty rows and empty weight rows in single-pass and multi-pass
                        rows, column 0xFFFF, word wrap at 1,024, rows of 32 and 33 nonzeros
   ``fp``               both ends of the exponent range, subnormals, NaN and infinity
   ``refill_race``      a refill and a read of one SRAM in one cycle, and refills of words
                        read by rows accepted in the same cycle
   ``reset``            each reset alone and together at its minimum length, in
                        mid-traffic, with every tile's descriptor credits used up, then
                        traffic to every tile
   ``ring``             ring reads and writes, ``TILE_ENABLE`` changes during traffic, then
                        (as ``ring_cut``) frames cut by a ring reset's release and a write
                        whose hop byte is taken at the third edge after it, with rows in
                        flight
   ``reset_crossing``   a core reset, a ring reset and both, each at its minimum length,
                        started in every cycle of two ``TILE_ENABLE`` transfers (below)
   ``unsorted``         weight rows against the ascending-column rule, in single-pass and
                        multi-pass rows, one tile enabled at a time, flagged on
                        ``out_error``
   ===================  ====================================================================  ==================================

The runs ``random``, ``boundary``, ``refill_race``, ``reset`` and ``ring``
start from a random state. All registers and memories are filled with random
values (``+verilator+rand+reset+2``, seeds 11 to 15 in ``design.json``). The
power-up reset, with both resets at their minimum length, must clear this state
before the checks of the run begin. Such a run fails if the output registers
read 0 before the first clock edge, because the random start would then not
have taken effect. The other runs start from zeros.

Resets across the TILE_ENABLE crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``TILE_ENABLE`` handshake is a four-phase loop of six ``ring_clk`` cycles
(24 ns). It runs continuously and carries the value of the ring register on
each turn. A reset can meet a transfer in any of its phases. A core reset that
ends while a transfer of an older value is still offered must not take that
value.

Each step of ``reset_crossing`` begins with both resets and with ``ring_clk``
aligned to ``core_clk``, so that the handshake follows the same sequence in
each step. A write of 0 follows. It is timed so that its data byte reaches the
ring register on the edge that starts a transfer. That transfer still carries
the old value 0xFF, and the next transfer carries 0. In each step the reset
starts a set time after the data byte. That time grows by one ``core_clk``
cycle a step for a core reset and for both resets together, and by a quarter
``ring_clk`` cycle (1 ns) a step for a ring reset. The bench does not probe
signals inside the design. The phase met by each step was therefore read once
from a monitor bound into ``srm_ring``. The four-state run finds the phases
from the registers of the handshake and fails if it misses one.

.. table:: Handshake phases met by the core reset steps (start after the data byte)

   =====  ===================================  ===============  ===============
   Phase  State                                Old value        Written value
   =====  ===================================  ===============  ===============
   1      request raised                       4.2 to 5.2 ns    28.7 ns
   2      request seen on ``core_clk``         6.3 ns           29.8 ns
   3      acknowledge raised, value taken      7.4 to 11.6 ns   30.8 to 35.1 ns
   4      acknowledge seen on ``ring_clk``     12.7 to 15.9 ns  36.2 to 39.3 ns
   5      request dropped                      17.0 ns          40.4 ns
   6      request drop seen on ``core_clk``    18.0 ns          41.5 ns
   7      acknowledge dropped                  19.1 to 23.4 ns  42.5 to 47.9 ns
   0      acknowledge drop seen, idle          24.4 to 27.6 ns  48.9 to 51.1 ns
   =====  ===================================  ===============  ===============

.. table:: Reset cases across the crossing

   ===============  ===============================  =====================================================
   Case             Reset start                      Checked after the reset
   ===============  ===============================  =====================================================
   core reset       every ``core_clk`` cycle from    readies 0 from the third edge; ``act_ready`` 0 for 48
                    1 to 53 ns after the data byte   cycles after the release, since the ring register
                    (50 steps)                       holds 0; a refill and a row offered from the release,
                                                     the refill taken at once and the row after a write of
                                                     0xFF, which must be in force within 40 ns
   ring reset       every quarter ``ring_clk``       ``ring_out_frame`` 0; a write sent into the reset
                    cycle from 0.2 to 51.2 ns        ignored; ``act_ready`` unchanged from the fourth
                    (52 steps)                       ``core_clk`` edge of the reset to its end, and 0 if the
                                                     reset began over 40 ns after the data byte;
                                                     ``TILE_ENABLE`` reads 0xFF in the first ring access;
                                                     0xFF in force within 40 ns of the reset's end and its
                                                     two synchronizer edges, and kept; a refill and a row
                                                     offered from the release
   both resets      every ``core_clk`` cycle, as     readies 0; ``act_ready`` 0 from the end of the core
                    for the core reset               reset to the end of the ring reset; ``TILE_ENABLE``
                                                     reads 0xFF; 0xFF in force as after a ring reset; a
                                                     refill and a row offered from the core reset's end
   four-state run   each of the eight phases of      no control output unknown; readies, tile credits and
   (each kind)      both transfers, from the         ``out_valid`` 0 from the fifth ``core_clk`` edge;
                    handshake's registers (48        ``ring_out_frame`` 0; the value in force and the row
                    cases)                           as above; every phase met
   ===============  ===============================  =====================================================

Each row is checked against the model. A quarter ring cycle is shorter than a
``core_clk`` cycle, and the ring sweep therefore also meets phases 2 and 6,
which last one ``core_clk`` cycle. The bench lets the core take a value in the
first two ``core_clk`` edges after ``ring_rst_n`` falls, which is the delay of
the core synchronizer for the ring reset. Sugarbird-SRM interface, Resets,
states the same. A transfer that completes in the first two ``core_clk`` edges
after the assertion still takes effect, and after that the core takes no new
value until the release.

The guard against a transfer already under way at the end of a core reset
(``primed`` in ``srm_ring``) was removed from a copy of the RTL. With that
copy, ``reset_crossing`` fails in its first six core reset steps, and the
four-state run fails in phases 1 and 2 of the transfer of the old value. The
``reset`` and ``ring`` runs still pass.

Project scripts cover what the ``signoff`` command does not measure:

- ``tests/latency`` measures the fetch latency of all 64 tile-bank pairs and
  the refill latency to every bank against the bounds of 9 and 5 cycles.
- ``tests/xcheck`` is a short four-state Icarus simulation that fails when any
  control output is unknown after reset. Its third run (``+crossing``) starts
  each reset in each phase of the ``TILE_ENABLE`` handshake, as in the table
  above.
- ``tests/scan/run`` shifts two random patterns through every chain of a
  level's final netlist and compares each ``scan_out`` bit by bit, with the
  chain's length and inversion taken from the scan stage's chain report.
- ``scripts/flat_timing.tcl`` times the top with all eight tiles from both
  levels' final netlists and extracted parasitics (one SPEF read with ``-path``
  for every tile copy), one session a mode and corner, at SS and FF in both
  modes.
- ``scripts/clock_report.tcl`` gives insertion delay and skew per clock and the
  slew at every pin of the clock trees, at SS, TT and FF in both modes, and
  lists the memory clock pins' slews at every corner.
- ``scripts/check_level.py`` holds a final database to its utilization band,
  outline and aspect, channels between tiles and SLVT share.
- ``scripts/check_tile_supply.tcl`` and ``scripts/ir_drop.tcl`` check that each
  tile supply pin is joined from the top mesh and that the static drop of the
  top from the bumps stays within 2%.
- ``scripts/check_floorplan.py`` holds the placed tile and the flow settings to
  the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers), in CI.

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs the
``signoff`` command on each level and then all the scripts above, and ends with
one line per check. It runs outside CI. Sign-off is the ``signoff`` command,
configured in ``signoff/`` for the tile and for the top. Until a full run
passes at both levels, each miss stays in ``signoff/pending`` with its figure.

RTL freeze
----------

The RTL is frozen at commit c72fe73. The runs that called for the last changes
were the multi-pass figure of the bench (pass planning, 6e74bdc), the top's
synthesis report (the tile reset registers, e621443) and the top's worst path
at global route (the collector's output multiplexer, c72fe73). A later change
to ``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit.

Unsorted rows
-------------

A weight row that breaks the ascending-column rule merges into an output row
that may not be sorted. ``out_error`` on the last beat of a row is 1 when the
row was cut, or when two successive result columns of the row, in output order
and across beats, are not strictly ascending. The rule is written in
Sugarbird-SRM interface, Output beat and Passes and errors, and in the
reference model (``ascending`` and ``output_beats``). The check lies in the
collector, and the tile does not take part in it. Release 1.1 added it to the
routed top of release 1.0 as an ECO, and release 2.0 builds it from RTL (see
Releases).

What the flag finds
~~~~~~~~~~~~~~~~~~~

A row is sorted exactly when each column is above the one before it, because
strict order is transitive. A check of successive output columns therefore
finds every unsorted output row, and flags no sorted one.

A merge node takes the lower head of its two inputs and never reorders the
entries of one input. A weight row with a column below an earlier column (9
before 1) therefore leaves that pair in the same order in the merged stream of
its pass. The accumulation sums only equal columns that meet, so the pair
survives as two entries. In a multi-pass row the partial row is input 0 of the
next pass, where the same argument holds, so a descent written to the
partial-row buffer is still in the output after the last pass. The model test
``test_descent_in_a_partial_row_survives_the_last_pass`` shows such a row.

The flag does not see every weight row that breaks the rule. A weight row whose
columns repeat but never fall (3, 5, 5, 7) merges into a sorted row, because
the merger sums the equal columns where they meet, and ``out_error`` stays 0.
The sum is then the one that the repeated entries define. The flag's promise is
therefore about the output row, and the interface states it that way.

Logic
~~~~~

Each collector lane serves one tile and checks the entries as they arrive from
that tile, before its hold queue. Rows of one tile reach the lane one after
another. The tile's merger has one tree, and only the last pass of a row sends
results. The next pass may enter the tree while the last one drains, but each
pass ends in an end marker that a merge node passes on only when both its
inputs have reached it, and all results leave through one queue. The result
port therefore sends one row's entries, ending with the entry that has
``last`` set, before the next row's. The lane keeps arrival order through its
hold queue and its two beats, which leave in turn, and a row's beats therefore
never interleave with another row of the same tile at the east port. The bench
run ``unsorted`` checks this at the ports with one tile enabled at a time.

The lane's new module ``srm_collector_order`` holds the last column of the row
in progress (16 bits), whether the row has a column yet, and a sticky descent
flag. An arriving entry with a column is compared with the last column, and a
column equal to or below it is a descent. The flag and the descent of the
arriving entry are ORed into the entry's error bit, which then follows the
entry through the hold queue into the beat and reaches ``out_error`` on the
row's last beat by the existing error path. The last entry of a row clears the
registers, and so does the collector's reset. An empty row's marker entry has no
column and is never a descent. The check's registers load through enables
rather than clock gates, which let the release 1.1 ECO hang them on the
collector's existing clock tree, and the RTL keeps that form.

The check adds 18 registers to each lane, 144 in all. They are the one
exception to the rule that a register group with an enable is clock-gated (see
Clocking and resets), because the ECO could not add a gate with a tree of its
own. The compare is 16 bits on
the path from the lane's arrival (a tile pin for an east tile, the spine register
for a west tile) to the hold and beat registers.

Releases
--------

- Release 1.0 (49bc3d0) hands over the routed tile and top of the third whole
  run (5d9846a). Its ``out_error`` flags only cut rows.
- Release 1.1 is release 1.0's routed top with the unsorted-row check added as
  an ECO (below), from the fourth whole run (aa09e87). The tile and its eight
  copies are release 1.0's.
- Release 2.0 is built from RTL: the RTL of release 1.0 with the unsorted-row
  check and the ring node's handling of a frame cut by its reset (see Clocking
  and resets). Its tile is the tile of the fifth whole run (db2c3bb), whose RTL
  and scripts are those of release 1.0, and its top was rebuilt at faec754
  against that tile's views (run record "Release 2.0: the top rebuilt"). The
  tile gives SIGNOFF PASS and the top SIGNOFF OPEN, with IR as its tool row.

Release 1.0 and release 1.1 carry the ring fault that release 2.0 mends. The
integration notes say what a chip with either of them must avoid.

The release 1.1 ECO
~~~~~~~~~~~~~~~~~~~

The ECO's scripts, patch and sign-off configuration stay in the tree
(``flow/eco_*``, ``eco/`` and ``signoff/srm_top_eco.toml``), outside the build
and CI, because release 2.0 has no use for them. They run at commit 7a5c93c,
where the RTL and scripts are release 1.0's and ``make`` rebuilds the release
1.0 databases, with the targets ``eco-sources`` and ``top-eco`` of that
commit's Makefile. The RTL, model and testbench changes are one patch,
``eco/out_error_unsorted.patch``, which ``make eco-sources`` applies to a copy
of the sources in ``build/eco/src``. The copy has its own design file,
``build/eco/design.json``. The ECO stage (``make top-eco``, with
``flow/eco_layout.sh``) then works on the released routed top.

- The patched RTL is synthesized by ``flow/synth.tcl`` as the release was. The
  RTL passes each entry to the new module as one bus, because synthesis names a
  register after a one-bit wire where it can, and a one-bit port on the new
  module renamed two arrival registers of each west lane in a first synthesis.
  Every register of the released netlist keeps its name in the patched one.
- No tool computes a functional patch. ``flow/eco_cones.py`` compares the two
  synthesized netlists, flattened by ``flow/eco_netlist.tcl``. A register is
  changed when it is new or when the sources of its D cone differ. That gives
  the 144 new registers and 40 changed ones, the error bit of each hold entry
  (3 a lane) and the error flag of each beat (2 a lane).
- Their fan-in cones are copied from the patched netlist. A cone starts at
  registers, tile pins and ports, which are found in the database by name, and
  it also stops at any net whose function the database already has. Every net
  of both netlists is simulated on the same 4,096 random values at the
  registers, block pins and ports, and a patched net whose values equal those
  of a database net joins that net. Nets that are 0 or 1 on more than 98% of
  the values are never matched. A full copy of the cones took 1,233 cells,
  most of them copies of the output arbiter's grant logic behind each beat's
  error flag. With the matching the copy takes 887 cells, and 157 nets are found
  in the database. Equivalence at sign-off proves the result.
- An existing net that new cells read gets one BUFx2 for each lane that reads
  it, so that it carries one more load. In a first route without these
  buffers, the new loads on ``read_select`` of lane 7 slowed the collector's
  worst path by about 100 ps. Where repair has buffered a net, the new buffer
  joins the copy nearest to its lane. The 40 cells that only fed the old D pins
  are removed.
- Each lane's new cells are given a target next to the lane's changed
  registers and are legalized with every other cell locked. The density map of
  the collector's part (``reports/eco_density_before.rpt``, 10 um bins) shows
  its middle at 61 to 86%, from x = 360 to 480 um, and the lanes' changed
  registers in the bands along the north and south edges of the spine, where
  most bins are at 10 to 64%. The 1,350 new cells went there, next to the lanes
  that they serve, 1.5 um from their targets at the median and 5.4 um at most
  (``reports/eco_density_after.rpt``). The bins that took them rose by up to 17
  points, and a few cells that landed in the middle took its busiest such bin
  from 81 to 84%.
- The new registers hang on the nearest leaf buffers of ``core_clk`` that no
  clock gate feeds, at most 20 each. Eight such leaves serve the collector, with
  9 to 17 sinks each, and the ECO adds 15 to 20 on each. Registers and leaves
  are paired nearest first over all registers, and each register is drawn
  towards its leaf, so that no register's target lies more than 20.3 um from
  its leaf. No tree is added.
- The new registers stay off the scan chains, so that the chains, their lengths
  and the scan ports are those of release 1.0. Their state cannot be loaded or
  read by scan, and in capture they hold whatever the last functional cycle
  left. The compare's inputs from the tile pins and the arrival registers can
  be set by scan, and its result is captured in the error bits of the hold and
  beat registers, which are on the chain. A fault on the side of the new
  registers is seen only through that compare. These are 144 of the top's
  8,406 registers.
- The fill stays out from the placement until the route is done, as in the
  release, whose route found its pin access without fill. The released fill
  that no new cell covers goes back in the final stage, and the gaps get plain
  filler.
- Every net whose pins changed loses its wires, and so does every net with a
  wire on M1 or M2 over a new cell, which would block the cell's pins. The
  global router routes these 3,546 nets alone, and the other nets keep the
  released route's guides. The detailed router then routes every net again
  from its guides, as in the release's own route stage, so that every rule
  applies between new and released wires alike.
- Three lighter routes were tried first. Held as special nets, the released nets
  kept their wires, but the router applies no corner-spacing or end-of-line
  rule against special boxes, and sign-off found 804 misses. Entered as routed
  nets, they are left alone in the router's first three iterations, but the
  router stopped (DRT-1231) where a released wire meets its pin away from the
  pin's access points and a worker's edge falls between the two: first on the
  M2 bar of a scan-enable pin, 1 um from its M1 access points, and, with such
  nets freed (231), on a data pin in the third iteration, an hour into the try
  at 7 threads. A third form freed, besides, every net that can meet that
  error, one whose wire lands on a pin in another gcell than the pin's
  preferred access point (13,310 nets), and its first iteration left more
  markers at 60% (27,754) than the whole route's first iteration does in full
  (25,889). The whole route took 2 h 27 min at 8 threads and ended with no
  marker.
- A fifth form keeps every released wire and gives each point where a kept
  wire meets a pin away from its preferred access point an access point of its
  own on the cell's class (5,289 points), with no access allowed, so that new
  routes keep to the points that ``pin_access`` checked. The router then
  finished with no marker (2 h 1 min at 12 threads) and changed 7,217 nets,
  about 3,600 of them released nets that its repair iterations ripped up at the first
  iteration's 20,755 markers. It left 18 slew misses on one crossbar net that
  the swap stage cannot mend, so it stays an option of the stage
  (``ECO_ROUTE=kept``) and the whole route is the default.
- A sixth form holds the released wires: ``flow/eco_wiretype.py`` gives them the
  wire type ``FIXED``, which the router routes around and never rips up, and
  gives them back the type ``ROUTED`` after the route, each checked unchanged
  (``ECO_ROUTE=held``). With every released net held, about 1,600 markers
  between new and held wires stayed from one iteration to the next. With the
  671 released nets in those markers left free (``eco/route_unheld.txt``, from
  ``flow/eco_unhold.py``), the route could change at most 3,546 + 671 = 4,217
  nets, but about 250 markers between free and held wires stayed, at pins where
  a free net's released landing lay beside a held wire. With 118 more free
  (789, at most 4,335 nets), the markers fell only slowly, 93 after
  iteration 7, a third of them between two new nets, and 56 when the router's
  twelfth iteration ran out of the machine's 47 GB at 12 threads (run record
  "Release 1.1: the ECO routed with the released wires held"). The held route
  therefore runs in passes of twelve iterations, and after each pass with
  markers the held nets in them are freed. Three passes left 6 markers at four
  places in the collector, none of them with a held net, with at most 4,354
  nets able to change, so the route does not finish clean (run record "Release 1.1: the held route in passes").
- The release's last stage (``flow/eco.tcl``) then runs on the routed ECO as it
  did on the routed release. It swaps cells for their twins in another
  threshold voltage, which changes no wire, to mend setup, hold, port budget,
  slew and clock pin misses that the new loads and clock sinks caused.
- The final stage puts the released fill back, fills the gaps with plain
  filler, and writes the database, DEF, netlists and SPEF. The release's own
  rules write the GDS and views from them.

Sign-off of the release 1.1 ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/srm_top_eco.toml`` is a variant of ``srm_top`` with the same locked
limits and the release's settings (``signoff/srm_top.common.toml``). Its
``files.synth`` is the patched RTL's netlist, so that equivalence proves the
ECO'd layout against the new RTL. Its ``[frozen]`` table starts at the released
routed database and keeps ports, pins, pin order, outline, placement and the
clock tree. Its ``except`` list names the new registers, which are new sinks of
the clock tree, and the 40 released cells that the ECO removed. Its mutants
are drawn from the collector, its lanes, the order check and the top's wiring, and the units that did not change are simulated as written,
since the release's configuration draws mutants from them.

The ECO's own goals follow from the patch's synthesized size:

- ``cells_added`` at most 1,400. The patch's new registers and the full fan-in
  cones of the new and changed registers in the patched netlist come to 144 +
  1,233 = 1,377 cells, the most that a copy can need. The matching cuts the
  copy to 887, and the isolation buffers (at most one for each cone input and
  lane) have to fit in the rest.
- ``cells_moved`` 0, since every released cell is locked while the new ones are
  placed.
- ``nets_rerouted`` at most 4,400. The patch connects 1,691 nets, 1,350 of them
  new (its cells' outputs and the isolated inputs) and 341 released ones that
  it joins. On top of those, each new cell may cost about two released nets
  whose M1 or M2 wires it blocks, 2 x 1,350 = 2,700.
  This goal was meant for a route that keeps the released wires. The stage's
  whole route changes 28,327 nets and misses it, and the miss stands as an open
  item (run record "Release 1.1: the ECO routed whole"). A route that keeps the
  released wires changes 7,217 and misses it too, since the router rips up the
  released nets at the markers that the new nets leave among them (run record
  "Release 1.1: a route that keeps released wires, fifth form"). A route that
  holds the released wires as ``FIXED`` and frees only those in lasting
  markers would stay within the goal by construction, but has not finished
  clean: after three passes 6 markers stay at pins in the collector (run records
  "Release 1.1: the ECO routed with the released wires held" and "Release
  1.1: the held route in passes"). With these three attempts the goal stays
  an open item, with the kept route's 7,217 as its best figure.
