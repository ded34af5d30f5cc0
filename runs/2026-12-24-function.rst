Bench, own simulations and mutants on the first complete RTL
============================================================

The first complete RTL was run through the top-level testbench
(``signoff run --only lock,design,bench`` on both levels), the latency and
four-state simulations (``make latency``, ``make xcheck``), the unit benches
and ``signoff run --only mutants`` on both levels. Three faults were found in
the RTL and fixed, and two surviving mutants got better tests.

Faults found and fixed
----------------------

- The four-state simulation stopped on ``act_ready`` unknown for 31 cycles when
  the ring reset outlasted the core reset. The core side of the
  ``TILE_ENABLE`` crossing captured ``request_data`` before the ring registers
  had been reset. The ring reset pin is now also synchronized to ``core_clk``
  and holds the capture off (commit 4fa82d0).
- The same run found ``out_last`` unknown for 165 cycles after reset, from the
  collector's unreset beat flags. They are now reset (commit 4fa82d0).
- The bench's ring run failed: ``act_ready 1 while TILE_ENABLE is 0, 42.7 ns
  after the data byte of its write entered the ring node``. A core reset in the
  middle of a crossing let the core take the transfer already under way, which
  still carried the old value. The core now acknowledges that transfer without
  taking it and captures the next one (commit 0a2a524). The ring run then
  passed on seeds 1, 2, 4, 6, 7 and 8.

Results after the fixes
-----------------------

================================  ======================================
Check                             Result
================================  ======================================
bench, 10 runs, both levels       PASS, 41 s of runs in all
sustained workload                7,987 products per 1,000 cycles
workload with full-rate refill    8,000
multi-pass workload               1,862
disjoint column ranges            7,035
fetch latency, 64 pairs           7 cycles each (bound 9)
refill latency, 32 SRAMs          3 cycles each from the west register
four-state simulation             PASS, 12 checks, 0 failed
model tests                       153 passed
top mutants                       PASS, 1 survivor, now caught
tile mutants                      PASS, 3 survivors, 1 now caught
================================  ======================================

The workload figure meets the goal of 7,600. The multi-pass workload (rows of
32 nonzeros, each selecting a 4-nonzero weight row, all columns distinct)
passes 424 entries through a tile's tree for 128 products, so its bound is
8 x 128 / 424, or 2,415 per 1,000 cycles. We measured 77% of that bound. The
rest is the wait of each later pass for the previous pass's last write. The
disjoint figure is below the workload's because each tile drains one queue at
a time, so all its requests for that stretch go to one bank.

Surviving mutants
-----------------

- Top, survivor 9: a generate bit of the chain adder's near-path subtraction
  (``srm_fp_prefix_add``) stuck at 1. No case added two opposite-sign products
  one exponent apart in the even chain. 160 such cases were added to the
  floating-point row cases, and the mutant's own run then fails
  (``BENCH FAIL fp: 2 errors``) while the clean bench passes.
- Tile, survivor 7: the range select of the multiplier's flush test, which
  flushed a product of 2 or more whose biased exponent is exactly 0. 24 cases on
  both sides of the flush and overflow boundaries were added (commit 797a585),
  and the mutant's fp run fails (expected ``0090``, got ``0000``). A fresh tile
  mutation run then caught 29 of 30 (one proved equivalent) and 19 of 20 in
  control logic.
- Tile, survivor 1: the bound ``scan_position < RADIX`` of the sequencer's
  planning scan read as ``< 12``. It changes no output. The extra counts are
  only taken once all 8 weight rows have fitted, and the two-pass test is then
  true either way; the multipass, boundary and fp runs end at the same time
  with and without it. The comparison is therefore redundant logic in the
  sequencer, and stays listed as a weakness of the RTL.
- Tile, survivor 93: the merger's round-robin pointer for queue reads never
  moves, so the reads take a fixed priority. Results cannot change, because the
  tree merges by key, and the figures moved by less than 0.1% (7,987 to 7,982).
  The interface states no latency or arbitration that a test could hold it to,
  so it stays a listed survivor.

CI trial
--------

``.ci/run`` was run on a fresh clone with an empty HOME, with all steps side
by side. It took 1,106 s. Eight of the nine steps passed. The flow step failed
on its last check, because OpenROAD's Python turns a clean ``sys.exit(0)`` into
a traceback and a failing exit::

    7 macros, PASS 0 misses
    SystemExit: 0
    ci: 8 passed, 1 failed

``scripts/check_placed.py`` now leaves by ``os._exit``, as the floorplan check
does. The flow step was then run again on the same clone and passed in 155 s
(tile stages cached): floorplan check, supply and macro check, and the early
sign-off of the placed tile and of the synthesized top. The mutant steps take
436 s (top) and 270 s (tile), and the tile flow through global placement about
15 minutes, which sets the length of the whole run.

Not checked
-----------

Coverage, gate-level simulation and the sign-off of the layout were not run.
The bench was run on one seed by sign-off and on seeds 2 to 8 by hand for some
runs only. ``lock`` read N/A in the trial clone, which has no locked folder
beside it.
