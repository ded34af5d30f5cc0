First synthesis and the choice of RADIX
=======================================

We synthesized the tile from the complete RTL at ``RADIX`` 8 (``make synth
LEVEL=srm_tile``, Yosys with the LVT, RVT and SLVT SS libraries, hierarchy kept
for the four units), and then at the other radices that fixed queue partitions
allow, each in a scratch copy with only ``srm_pkg::RADIX`` changed. A tile
synthesis takes about 80 s.

Counts
------

Cells are all mapped cells of the netlist, buffers included. Logic cells leave
out buffers. Figures are from ``build/srm_tile/reports/synth_stat.txt`` of
each run.

=====  ==========  =========  ======  =======  ======  ===========  ==========
RADIX  sequencer   fetcher    bank    merger   cells   logic cells  flip-flops
=====  ==========  =========  ======  =======  ======  ===========  ==========
4      6,772       3,041      930     15,301   26,617  23,227       5,356
5      8,325       3,413      930     16,380   29,621  25,804       5,995
6      9,673       3,951      930     17,381   32,508  28,214       6,634
7      11,260      4,500      930     18,688   35,951  31,071       7,282
8      12,641      4,585      930     19,718   38,435  33,243       7,892
10     15,903      5,252      930     21,666   44,324  38,054       9,161
=====  ==========  =========  ======  =======  ======  ===========  ==========

The SLVT share was 14.2% to 14.8% at every radix, against the limit of 35%.

The top, with the tiles as black boxes, synthesized to 34,216 cells (29,927
logic cells, 9,508 flip-flops) before the collector was reworked, and the
collector alone held 21,612 of them. After the rework (entries rounded and
written straight into two packing beats a tile, with 5 result credits in place
of 8) a generic count went from 34,381 to 29,297 gates and the flip-flops from
9,508 to 8,252. The placed top in the layout record is from the reworked RTL.

Against the estimates
---------------------

At ``RADIX`` 8 the tile is 38,435 cells, 75% above the estimate of 22,000 and
below the sign-off ceiling of 66,000 (1.5 times the 44,000 of the limits). The
top is 29,000 to 34,000 cells against an estimate of 16,000 and a ceiling of
48,000. The descriptor queue is the main cause in the sequencer (32 slots of
60 bits with their read multiplexers), and the merge tree's buffers, the pass
records and the result buffer in the merger.

The rule of the plan sets ``RADIX`` to the value whose tile count is nearest
22,000. That is ``RADIX`` 4 (26,617 cells). Even there the tile is 21% above
the estimate, so the radix alone cannot reach it.

We kept ``RADIX`` 8 for this round. The RTL was checked at other radices before
any change: the tile, merger and top unit testbenches pass at every radix from
4 to 10 once the benches read the radix from the package (two bench faults were
found, none in the RTL). What is open before the change:

- the interface and the plan give 8, 32 and 8-word queues throughout, and the
  top-level testbench, the model's row cases and the floating-point row cases
  assume single-pass groups of up to 8 products;
- at ``RADIX`` 4 a 64-nonzero weight row gives rows of 256 products with about
  248 result columns, so each tile sends nearly one result entry a cycle and the
  east port, at one beat of 8 entries a cycle, runs close to full. The sustained
  workload has to be run again against the goal of 7,600 before the change.

Not checked
-----------

Timing was not run at any radix but 8. At radices that are not powers of two
the queue read address needs a small multiply-add after the merger's pop
decision.
