Routed top, tile clock and ECO repairs, both sign-off runs
==========================================================

This round routed the top against the routed tile's views, repaired the
tile's two sign-off misses, added an ECO stage between detailed route and the
final stage, and ran the whole sign-off and our own checks on both levels.
Figures are at SS for setup and at FF for hold, in ps, from the stage reports
of the commits named.

Tile clock tree (fec6573)
-------------------------

The previous tile missed the clock slew bar on one gated leaf of the merger's
partial-row read, whose buffer sat east of partial-row memory 0 and whose
twelve registers sat west of it. No tile layer crosses a memory from east to
west, so the leaf went round the memory (288 ps at TT). The tree stage now
finds registers that lie across a memory from their leaf buffer and gives them
a driver of their own at their centre, fed from the nearest ungated leaf on
their side. It found four such groups on the partial-row read, all behind the
two capture gates::

    CTS 12 clock pins of clknet_2_0_0_u_merger/.../u_capture_1.gated_clk across a memory
        moved to clkgate_across_4 at (34.5, 5.0) um, fed from clkbuf_leaf_26_core_clk_regs
    CTS 4 clock drivers added for registers across a memory

The first copy of each gate was an ICGx1, the gate's own size. It drove its
registers directly and gave 149.4 ps of slew at SS and 95.9 ps at TT on the
routed tile. The copies are now ICGx4, and the routed tile's worst clock pin is
57.5 ps at TT (``res_valid_reg``, a port register, not one of the moved groups).
Repair now keeps 10 ps of setup margin, since routing had taken 3.6 ps.

========================  =================  =================
Item                      ICGx1 copies       ICGx4 copies
========================  =================  =================
7_cts setup, hold SS/FF   +8.4, 12.3 / 7.5   +8.4, 19.2 / 7.7
8_grt setup, hold SS/FF   +10.4, 9.5 / 7.1   +10.3, 13.7 / 8.3
route markers             9,902 to 0 in 7    10,098 to 0 in 8
                          iterations, 68     iterations, 73
                          min at 5 threads   min at 5 threads
final setup, hold SS/FF   +9.5, 5.9 / 1.0    +2.7, 4.7 / 0.6
worst clock pin slew SS   149.4              65.8
worst clock pin slew TT   95.9               57.5
cells, utilization        31,717, 60.0%      31,691, 60.0%
========================  =================  =================

The register tree's skew at SS grew from 108 ps to about 170 ps at the tree
stage, because each copy is fed from a leaf and its registers are clocked one
gate delay after it. No check bounds it, and repair absorbs it, but a feed from
the tree level nearest the registers' mean, as the memory clock pins get, would
take most of it back.

ECO stage (acac087, 9ebd1e7, 711a094)
-------------------------------------

``flow/eco.tcl`` extracts the routed layout and mends what is left by
threshold-voltage swaps alone, since a cell's twin in another threshold voltage
has the same outline and pins and differs only in its implant layers (checked
on the kit's LEFs). Cells on failing setup paths take SLVT, cells on failing
hold paths take RVT where their own setup slack keeps 30 ps, and the driver of
a net over its slew limit takes SLVT.

The first version wrote the database after extraction, which drops the
router's patches. Sign-off then found the tile's routing short of 2,208
corner-spacing and 8,477 minimum-area patches, and its DRC 9,001 V1 enclosures.
The swaps are now applied to the routed database in a session of their own.

=================  ====================  ====================
Item               tile, before / after  top, before / after
=================  ====================  ====================
setup WNS          +2.7 / +2.7           -63.6 / +5.7
setup TNS          0 / 0                 -91.5 / 0
hold WNS at FF     +0.6 / +0.6           -4.5 / +1.7
slew misses        1 / 0                 114 / 85
swaps              1 to SLVT             42 to SLVT (setup),
                                         4 to RVT (hold),
                                         12 to SLVT (slew)
=================  ====================  ====================

The top's 85 slew misses are on nets that only new buffers would mend (see
below).

GDS of a wire stub (711a094)
----------------------------

Sign-off's LVS found one M2 wire of the tile missing from its GDS::

    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS:
        on M2 at 60.996 106.803 um

The router had ended a wire with a 3 nm stub and no extension,
``( 60990 * ) ( 60993 * 0 )``. KLayout's DEF reader joins such a stub to the
segment before it ("Joining path ... because of short-edged begin or end
segments") and ends the joined path at the stub without the segment's own
extension, so 6 nm of M2 went missing. ``flow/gds.py`` drops a stub under 9 nm
(half the narrowest wire) from a copy of the DEF, which keeps the geometry,
since such a stub lies inside the extension of the segment before it. It found
one on the tile and eleven on the top.

Top
---

The top was built again from its floorplan against the routed tile's views of
f6d6450 (``TILE_VIEWS`` on the command line, the views kept in a folder of
their own), at 10 threads to detailed route and 8 after it. Those views and the
final tile's have the same pins and outline. Their LEF obstructions differ
only in the bloat of the occupied area (0.535 um against 1.08 um from the west
edge), which lies inside the old obstruction. The top's sign-off reads the
final tile's views and GDS.

==========  =============  =============  ==================  ===============
Stage       Setup WNS/TNS  Hold SS / FF   Overflow or DRC     Cells, util.
==========  =============  =============  ==================  ===============
7_cts       -3.2 / -3.2    13.2 / 5.0     none                43,035, 81.5%
8_grt       +0.8 / 0       20.9 / 10.0    0 overflow          43,444, 81.5%
9_route     none           none           25,456 to 0 in 10   43,444
                                          iterations, 137
                                          min at 10 threads
9_eco       +5.7 / 0       11.8 / 1.7     0                   43,444, 81.5%
10_final    +4.5 / 0       6.0 / 1.0      0                   43,444, 81.5%
==========  =============  =============  ==================  ===============

The router's markers went 25,456, 6,350, 4,993, 381, 49, 12, 9, 9, 9 and 0.
Every marker after the fourth iteration was an M3 spacing or short between a
signal and a VDD or VSS landing pad of the M2-to-M5 via stacks in the spine,
for example::

    violation type: Metal Spacing
        srcs: net:net12039 net:VSS
        bbox = (449.9460, 152.2960) - (449.9610, 152.2970) on Layer M3

The previous top had held two such markers for four iterations. This one
cleared them in its tenth iteration, so the stop after 20 iterations that the
top's settings now give was not reached.

The final stage renames a net that shares its name with an instance. The
trunk's buffers and their output nets had one name each (``clock_leaf_1``), and
a SPEF reader took a node such as ``clock_leaf_1:8`` for a pin of the buffer
and dropped the trunk's parasitics (5,005 warnings). Timing at the final stage
moved from +5.7 to +4.5 ps of setup and from 1.7 to 1.0 ps of hold once they
were read.

.. image:: images/srm_top_routed.png
   :width: 600

Slew misses at the top
~~~~~~~~~~~~~~~~~~~~~~

The 85 misses after the ECO stage are on 320 ps pins of the crossbar's request
multiplexers (96 of the 114 first found) and on the collector's slot gates.
Most hang on a few long nets driven by placement's buffers, for example::

    place11328/Y                          320.00  370.06  -50.06 (VIOLATED)
    u_xbar/_13042_/B1                     320.00  378.54  -58.54 (VIOLATED)

Global route had them within the limit, so the routed wires are longer than
its estimate. Repair at global route with a slew margin, or an ECO that adds
buffers and routes them, would mend them. Neither was run in this round.

Own checks
----------

================================  =============================================
Check                             Result
================================  =============================================
``scripts/check_level.py`` tile   PASS: 60.0%, 124.69 x 124.74 um, SLVT 4.3%
``scripts/check_level.py`` top    PASS: 81.5%, 533.09 x 308.88 um (1.726),
                                  channels 9.954 um, SLVT 5.5%
scan shift, tile                  PASS, 4 chains (1,341 and three of 1,342)
scan shift, top                   PASS, 34 chains (32 through the tiles,
                                  8,204 and 58 flip-flops of the top's own)
``scripts/clock_report.tcl`` top  PASS: worst clock pin 48.4 ps at TT, register
                                  skew 62.7 ps
``scripts/clock_report.tcl``      FAIL: 60.9 ps at TT at one clock gate input
tile                              (below)
``scripts/ir_drop.tcl``, top      PASS: top cells 1.58% (VDD), 1.68% (VSS)
``tests/latency/run``, bounds     FAIL as it must: "latency: 0 passed, 72
of 6 and 2 cycles                 failed" (the RTL gives 7 and 3 cycles)
================================  =============================================

The scan simulations, the clock reports and the IR estimate ran on the final
databases of 711a094. The latency run with tightened bounds
(``+fetch_bound=6 +refill_bound=2``) is the bad input of that check.

Sign-off
--------

The tile's whole run (``signoff run signoff/srm_tile.toml -j 6 --record``)
on the routed tile with the ICGx4 copies first failed on the patches that the
first ECO stage had lost, and on the M2 stub in the GDS. With both fixed (711a094)
it passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS srm_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Power on the workload is 45.8 mW, setup slack +2.7 ps and hold +0.7 ps. The
two rows that the previous round had left in ``signoff/pending`` for the tile
went with it.

The top's first whole run (``signoff run signoff/srm_top.toml -j 12
--record``, 711a094 with the final tile's views) gave::

    FAIL  gatesim      10 of 20 items passed
            fail synth/test=workload: fails from seed1: %Error: srm_bank.sv:129:
            Assertion failed in srm_tb.dut.u_u_tile_1.u_bank
    FAIL  structure    5 of 6 items passed
            fail unread_input: 72 unread inputs not listed under [[allow]]
    FAIL  macros       6 of 7 items passed
            fail lef/srm_tile: 11 differences from the LEF that the layout was made with
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 76 pins over; worst u_xbar/_13042_/B1 0.3664 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 8.0907 % (at most 2), 56.6 mV at u_tile_6 (468.372, 64.53)
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 1044 of 'Max. vertical width of M6 : 640nm' at (444.40, 164.44)
    PASS  slack        30 of 30 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL srm_top (not signed off): 23 passed; failed: gatesim, structure,
    macros, ir, drc, electrical

Power on the workload is 377 mW for the top's own logic. Each failure, with its
cause:

- gatesim: the bank's assertion that a read and a refill never meet in one SRAM
  fired in the top's synthesized netlist before the power-up reset had reached
  the tiles, from the random start values of a two-state simulation. The
  layout netlist passed the same runs. The bench now holds the design's
  assertions off until the engine first comes out of reset (9934bfd), and the
  top's bench and gate-level runs then passed 14 of 14 and 20 of 20.
- structure: the reserved bits of the activation beat (above ``row_nnz``) and
  of the refill beat (above ``bank``), 72 inputs, are never read. They are now
  listed under ``[[allow]]`` with that reason.
- macros: the top was routed against the previous tile's views, whose LEF
  obstructions differ from the final tile's. Pins and outline are the same. The
  top is to be built again against the final views.
- electrical: the slew misses above.
- ir: each of the eight worst nodes is a tile instance, at the tile's centre,
  where the analysis hangs the tile's whole current. The top's own cells reach
  1.17% (VDD) and 1.20% (VSS) in the same run, and ``scripts/ir_drop.tcl``,
  which judges the top's share on its own cells for the same reason, gives
  1.58% and 1.68% on the final top. This stands as a ``tool:`` row.
- drc: the M5-to-M8 via stacks under the 1.6 um M8 straps have M6 pads as
  tall as the via array (1.536 um, 10,002 shapes in the database) against
  M6's maximum width of 640 nm. The stacks need a smaller array, which changes
  the grid and takes the top back to its power grid stage.

With the bench and the reserved bits fixed and the other four items in
``signoff/pending``, the second whole run of the top (9934bfd and c016982)
gave::

    PASS  structure    7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  macros       6 of 7 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  ir           0 of 2 items passed
    OPEN  drc          3 of 4 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN srm_top (not signed off): 25 passed; open: macros, ir, drc, electrical

The tile's whole run was repeated with the new bench and passed again
(SIGNOFF PASS, 27 checks). The top's DRC took 1,529 s of the run's 26 minutes
at 10 jobs, on 335 of the die's 1,674 windows.

Flat timing
-----------

``scripts/flat_timing.tcl`` read both levels' sign-off netlists and
parasitics (the tile's SPEF once with ``-path`` for each of the eight copies),
one session a mode and corner, in 604 s:

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      -50.9      -505.6     -12.7     -28.0
func   FF      +302.2     0.0        -11.7     -40.4
shift  SS      +824.6     0.0        -12.7     -28.0
shift  FF      +901.7     0.0        -11.7     -40.4
=====  ======  =========  =========  ========  ========

Every miss crosses a tile boundary, and no path inside a tile is among the 500
worst of any group. The setup misses run from the refill's middle register
(``u_refill/sram_write``, ``bank_write``) into each tile's bank arbiter
(``read_queue``, ``read_word``), the path that lets a refill hold back only a
read of the SRAM that it writes. The top's own timing against the tile's
Liberty passes every path (worst +4.5 ps), so these paths are at least 55 ps
slower flat than through the view. Whether the difference lies in the tile's
input logic or in the clock arrival at its bank registers has not been split
yet.

The worst hold across a tile boundary is -5.7 ps at FF, from tile 3's
``req_data`` into the crossbar's source queue, and -3.9 ps from tile 2's
``res_data`` into the collector. The top's tree was balanced against the
previous tile's views, and the final tile's insertion differs from it. The
worst hold of each session (-12.7 ps at SS, -11.7 ps at FF) is on input ports
instead, from ``refill_data[73]`` to ``u_refill/in_beat[73]_reg``. The port
budgets count from a reference register near the mean clock arrival, and the
flat session picks it among the registers of both levels (a tile register at
564.6 ps at SS), while the top's own run picks it among the top's (658 ps for
that capture register). The flat figure for ports is therefore not the top's
budget, and the script is to take its reference from the top's registers.

The clock report of the top passes (worst clock pin 48.4 ps at TT, register
skew 62.7 ps at SS). The tile's fails by 0.9 ps on one gate input:

======  ======================  ==========  ========================
Corner  Insertion min/mean/max  Skew        Memory clock pins (slew)
======  ======================  ==========  ========================
SS      219.0 / 249.3 / 344.4   125.4       228 to 287 ps (36 to 37)
TT      159.7 / 180.7 / 255.1   95.4        165 to 213 ps (25 to 26)
FF      127.7 / 143.3 / 205.6   77.9        131 to 172 ps (19 to 20)
======  ======================  ==========  ========================

    MISS srm_tile func TT: clock slew 60.9 ps at gate pin clkgate_across_2/CLK, over 60.0 ps

What was not run
----------------

- ``make signoff`` as a whole did not run, since it rebuilds both levels from
  nothing (about five hours at this thread count).
- The top was not rebuilt against the final tile's views, so its tree is
  balanced against the previous tile's insertion.
- No ECO that adds cells was run. The top's slew misses, the flat hold misses
  and the M6 via pads need one, or a new run from an earlier stage.
