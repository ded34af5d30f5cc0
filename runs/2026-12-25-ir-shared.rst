Static IR drop shared between the tile and the top
==================================================

The specification allows 3% of static drop per rail and shares it out between
the levels, 2% at the top and 1% in the tile, with 3 mW per 256x64 memory and
2 mW per 64x64 register file at full rate. Each tile is fed only through the
top's M5-to-M8 via stacks that land on its 41 M5 straps of each rail, so the
two drops add at those landings. This round checked what the top's sign-off IR
figure stands for, fed the tile's own analysis at the landings, and split the
top's figure at the same points. All runs are on the routed top of 711a094
(tile views of f6d6450) and the final tile, copied to our own build folder,
with 2 threads.

What the sign-off IR check of the top shows
-------------------------------------------

The run::

    signoff run <copy of signoff/srm_top.toml> --only ir -j 2 --out build/h5/top_ir
    OPEN  ir           0 of 2 items passed, 414 s
            fail drop/VDD: 8.0907 % (at most 2), 56.6 mV at u_tile_6 (468.372, 64.53)
            fail drop/VSS: 8.5831 % (at most 2), 60.1 mV at u_tile_1 (64.26, 244.349)

The copy differs from ``signoff/srm_top.toml`` only in its file paths. The
voltage file has one line for each tile and rail, a node on M1 at the tile's
centre::

    VDD.voltage.csv  u_tile_6,VDD,M1,468.3720,64.5300,0.643365
    VDD.voltage.csv  u_tile_1,VDD,M1,64.4520,244.3500,0.645223
    VSS.voltage.csv  u_tile_1,VSS,M1,64.2600,244.3490,0.060082

The current file does not show that node carrying the tile's whole current.
It shows the current entering the centre of each of the tile's 41 M5 pin
shapes (y 64.53 um for the south row), along the tile's own strap from the
stacks on either side. For the strap of ``u_tile_6`` that passes under the
tile node::

    VDD.current.csv  M5,468.3720,54.9470,M5,468.3720,64.5300,1.222e-03
    VDD.current.csv  M5,468.3720,64.5300,M5,468.3720,93.6990,4.610e-04

Over the 41 VDD straps of ``u_tile_6`` these add up to 65.5 mA, the tile's
45.8 mW at 0.7 V, 1.2 to 1.9 mA a strap. Every copy adds up to 65.5 mA on both
rails, 0.9 to 2.1 mA a strap. The analysis therefore ties the tile's pin
shapes together at their centres and takes the load there. With the run's own
M5 resistance (0.463 ohm a square), 31.6 to 52.9 mV of the 56.6 mV at
``u_tile_6`` falls on the 9.6 um of 0.12 um tile strap between the node next
to the stack and the centre, so the reported figure is mostly the tile's own
metal under a lumped load.

The row ``srm_top:ir:drop/*`` said that the analysis hangs a tile's whole
current on one node. The output does not show that, and the split figures below
miss their limits as well, so the row is no longer a ``tool:`` row. It now
gives the tool's figure, what the output shows, and the split figures.

The tile fed at the landings
----------------------------

``scripts/tile_ir_sources.py`` reads the top's grid, finds every M5-to-M6 via
on a tile's M5 supply pin that continues through M6 and M7 to an M8 strap of
its net, and writes the centre of each in the tile's coordinates, one file for
the south row (R0) and one for the north row (MX). On
``build/srm_top/3_pdn.odb`` it finds 123 landings per rail on every tile,
three on each strap (VDD at y 12.28, 52.28 and 92.28 um, VSS at 32.28, 72.28
and 112.28 um). The M8 straps lie symmetric about the spine's centre line, so
both rows give the same points. ``signoff/srm_tile.toml`` includes the file of
``$orientation`` (``r0`` by default) as its ``power.sources``::

    signoff run signoff/srm_tile.toml --only ir -j 2 --out build/h5/tile_ir_r0
    FAIL  ir           0 of 2 items passed, 494 s
            fail drop/VDD: 2.4351 % (at most 1), 17 mV at u_fetcher/u_queue_rf.u_macro (5.26, 23.52)
            fail drop/VSS: 2.2223 % (at most 1), 15.6 mV at u_fetcher/u_queue_rf.u_macro (5.26, 23.52)
            note: static, with ideal supplies: VDD at the 123 points of power.sources; VSS at the 123 points of power.sources

With ``-D orientation=mx`` (``build/h5/tile_ir_mx``) the figures are the
same. The worst node is the register file's, which takes its 7.2 mW (5.2 mW from
its Liberty and the specification's 2 mW) at the centres of its M4 pins, 11 um from the nearest VDD landing. The worst standard
cells are at 6.8 mV on VDD (0.96%, the register file's clock buffers) and
13.9 mV on VSS (1.98%, the west rows at y 8.1 um, 24 um below the first VSS
landing).

========================================  ==============  ==============
Tile run                                  VDD             VSS
========================================  ==============  ==============
fed along its whole M5 straps (before)    2.93 mV, 0.42%  2.52 mV, 0.36%
fed at the 123 landings, R0 and MX        17.0 mV, 2.44%  15.6 mV, 2.22%
========================================  ==============  ==============

The landing check
-----------------

``openroad -python scripts/tile_ir_sources.py --check DATABASE`` fails when a
point of either file has no stack in a copy of its row, or a stack is not in
the file. It passed on the top's ``3_pdn.odb`` and ``10_final.odb``, 1,968
landings on 8 tiles. It also passed on a grid built in our folder from
``2_floorplan.odb`` with ``flow/pdn.tcl`` of 1989c57, whose stacks have eight
rows of cuts (``VIA56_8_1_78_78``), so the smaller arrays keep their centres.
It failed on two bad inputs:

- a copy of the R0 file with one point moved 0.5 um (``59.316, 12.780``):
  ``tile_ir_sources miss: u_tile_0 VDD: no stack at (59.316, 12.780) um``,
  ``stack at (59.316, 12.280) um is not in ...``, and the same on u_tile_2, 4
  and 6, then ``FAIL tile_ir_sources: 8 ...``;
- a copy of ``3_pdn.odb`` with one M5-to-M6 via of ``u_tile_3`` removed:
  ``u_tile_3 MX: 122 VDD, 123 VSS landings``, ``no stack at (121.812, 12.280)
  um of signoff/srm_tile.sources_mx.toml``.

The top at the landings
-----------------------

``scripts/ir_drop.tcl`` no longer hangs the tile's power on the tile instance.
In its top session the tiles' supply pins leave the nets, and each landing of
the tile files gets a small M5 instance with an equal share of the tile's
power (61.77 mW over 123 landings, 0.502 mW each). The tile's power is the
script's own estimate: its cells at the default activity (41.8 mW) and the
specification's 20 mW of memories. The sign-off run of the tile gives 45.8 mW,
so the top's share here is on the high side. The script then adds the tile's
own drop from the two tile reports, and judges the top's cells and landings
against 2% and each copy's sum against 3%::

    env THREADS=2 ODB=build/h5/top/10_final.odb TILE_VIEWS=build/h5/top/views \
      TILE_IR="r0=build/h5/tile_ir_r0/report.json mx=build/h5/tile_ir_mx/report.json" \
      openroad -no_init -exit scripts/ir_drop.tcl
    IR VDD: total power 548.0 mW, worst drop at a top cell 8.45 mV (1.21%)
    IR u_tile_6 R0 VDD: top 23.27 mV at (527.892, 14.440) um (mean 9.99) + tile 17.00 mV = 40.27 mV (5.75%)
    IR VSS: total power 548.0 mW, worst drop at a top cell 11.79 mV (1.68%)
    IR u_tile_0 R0 VSS: top 45.89 mV at (4.740, 114.440) um (mean 15.75) + tile 15.60 mV = 61.49 mV (8.78%)
    IR FAIL: VDD drops 4.30% in all at u_tile_0, over 3.0%

Every copy misses on both rails (20 misses). The top's worst landing is the
same in the north and the south copy of each pair.

========  ====  ============  =========  =============  ===========
Copy      Rail  Top, mV       Tile, mV   Sum, mV        Sum, %
========  ====  ============  =========  =============  ===========
u_tile_0  VDD   13.08         17.00      30.08          4.30
u_tile_1  VDD   13.08         17.00      30.08          4.30
u_tile_2  VDD   13.26         17.00      30.26          4.32
u_tile_3  VDD   13.26         17.00      30.26          4.32
u_tile_4  VDD   13.04         17.00      30.04          4.29
u_tile_5  VDD   13.04         17.00      30.04          4.29
u_tile_6  VDD   23.27         17.00      40.27          5.75
u_tile_7  VDD   23.27         17.00      40.27          5.75
u_tile_0  VSS   45.89         15.60      61.49          8.78
u_tile_1  VSS   45.89         15.60      61.49          8.78
u_tile_2  VSS   12.98         15.60      28.58          4.08
u_tile_3  VSS   12.98         15.60      28.58          4.08
u_tile_4  VSS   12.99         15.60      28.59          4.08
u_tile_5  VSS   12.99         15.60      28.59          4.08
u_tile_6  VSS   13.01         15.60      28.61          4.09
u_tile_7  VSS   13.01         15.60      28.61          4.09
========  ====  ============  =========  =============  ===========

The limit of the sum is 21 mV. Each figure is a worst case (the worst landing of
the copy plus the tile's worst node). The tile's figures and the memories'
share of every current rest on the specification's memory power and on the
memories' abstract, typical-only models, so all figures in this record are
estimates. The top's cells add little at the landings: on ``3_pdn.odb``,
which has no placed cells, the landings give the same figures to 0.01 mV.

=============================  ===========================  ===================
``scripts/ir_drop.tcl``        before (tile node)           after (landings)
=============================  ===========================  ===================
top cells, VDD / VSS           11.03 / 11.76 mV             8.45 / 11.79 mV
worst tile point, VDD / VSS    76.35 / 80.98 mV, unjudged   23.27 / 45.89 mV
worst copy in all, VDD / VSS   not computed                 5.75% / 8.78%
result                         PASS                         FAIL, 20 misses
=============================  ===========================  ===================

The grid of 1989c57, with eight rows of cuts in each stack, adds about 1.9 mV
at every landing (on the two ``3_pdn.odb`` files: 13.08 to 15.01 mV on VDD at
``u_tile_0``, 45.89 to 47.77 mV on VSS at ``u_tile_0``, 23.27 to 24.84 mV on
VDD at ``u_tile_6``).

Causes and what follows
-----------------------

- The top's worst landings lie beyond the outermost M9 strap of their rail. The
  last VDD strap is at x 502.16 um, 25.7 um from the last VDD landing of
  ``u_tile_6``, and the first VSS strap is at x 42.16 um, 37.4 um from the first
  VSS landing of ``u_tile_0``, so those landings are fed along M8 alone. Away
  from the ends the top gives 13.3 mV (1.89%), just within its 2%. The ends need
  a strap and bumps of the missing rail, or an offset of the mesh that brings
  both rails' outer straps near the die's edges.
- The tile has three landings on each strap, 40 um apart, and its 0.12 um M5
  straps are too weak to spread the load between them. Even at 13 mV from the
  top, the tile has about 8 mV left, against its 17 mV (register file) and
  13.9 mV (standard cells on VSS). More landings, from M8 straps of each rail at
  a closer pitch over the tiles, are the next step, and the tile files are then
  generated again from the new grid.
- ``make signoff`` now runs the north row's tile IR (``signoff_srm_tile_mx``),
  the landing check on the final top and ``scripts/ir_drop.tcl`` with both
  tile reports.

Not run or unchecked: the whole sign-off of either level, the rebuilt top with
the smaller stacks (its IR is estimated above from its grid alone), current
density, and ``make signoff``. ``README.md`` and the plan still give the
previous IR figures.
