Sugarbird-SRM design review
===========================

Before any design work, Sugarbird-SRM plan was reviewed by reviewers who had no
part in it and who read only the Sugarbird-SRM specification and that plan.
They worked concrete cases through the plan and reported only faults that they
could show. The plan was then corrected and reviewed again in the same way. The
table gives each fault that held, with its fix and the test or run that covers
it. Ids O, L and B mark faults in ordinary operation, in limits, errors and
mode changes, and in the budgets. Ids P mark faults from the second review.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - O1, L1. The partial-row buffer was too small for ordinary multi-pass
       rows. A 9-nonzero row of 64-nonzero weight rows merges 512 products
       into about 485 columns in pass 1, and one 256x64 SRAM holds 256.
     - serious
     - A two-pass row uses both SRAMs as one 512-entry buffer, and longer
       plans alternate 256-entry halves. Passes are planned from the weight
       row lengths, and a row beyond the limit is cut and flagged on
       ``out_error``.
     - bench run ``multipass``
   * - L2. A closed clock gate held back the synchronous reset. A credit
       counter gated off during reset kept its stale value. The tile was left
       with no credits and did not fetch, and gated units kept X at power-up.
     - serious
     - The synchronized reset forces every ``srm_clock_gate`` open, and the
       minimum reset length covers the latch and one more edge.
     - bench run ``reset`` (core reset while every tile's descriptor credits
       are used up, then traffic to every tile), and the four-state
       simulation in ``tests/xcheck``
   * - O2. A refill blocked its whole bank and the request queues spread the
       stall. Full-rate refills dropped a cycle model from 8.0 to about 4.9
       products a cycle, and a bank reload to about 2.
     - moderate
     - A refill takes only the SRAM that it writes. The arbiter holds back
       only reads of that SRAM, known from the word address in the middle
       refill register.
     - bench runs ``workload_refill`` (figure
       ``refill_products_per_kcycle``, 8,000 on seed 1 and 7,573 to 8,009
       over seeds 1 to 8) and ``refill_race``. A seed can read above the
       peak of 8,000, because the figure counts the products of each row at
       its completion over the cycles between two completions, and rows
       already merging when that window opens bring products made before it.
   * - L3. At ``RADIX`` 13 and above a queue cannot cover its fetch loop. At 16
       a queue has 4 words (8 products) per 9-cycle loop, so a row of disjoint
       column ranges runs at 0.89 products a cycle, or 0.73 with contention.
     - moderate
     - A queue needs at least 6 words, and fixed partitions therefore cap
       ``RADIX`` at 10. A larger radix would need the queues to take their
       words from a common free list.
     - bench run ``disjoint`` at ``RADIX`` 4 (figure
       ``disjoint_products_per_kcycle``, 7,708)
   * - B1. Gated macro clocks failed the clock slew bar. An ICGx1 with one
       macro clock pin as its only sink gets no tree and drives 25 fF directly,
       about 230 to 245 ps at TT and 370 to 400 ps at SS against 60 ps at TT.
       The engine has 64 such pins.
     - serious
     - SRAM and register-file clock pins are not gated. Their chip and port
       enables stop the access, and the pins are connected to the register
       clock tree.
     - sign-off clocks check, and ``scripts/clock_report.tcl`` at both
       levels, which ``make signoff`` runs. It holds every register,
       clock-gate and memory clock pin to 60 ps at TT and lists the memory
       clock pins' slews at every corner. It passes on the tile of 2007fae
       (worst register clock pin 43.2 ps at TT), whose sign-off run passes
       too, and on the top of bbc3fc6 (worst clock pin 33.6 ps at TT), run
       record "Closure, first round".
   * - B2. The spine was too narrow for the wires crossing its middle. About
       1,290 signals (1,480 if the crossbar's west face takes all west tiles'
       ports) met about 1,460 M4 and M6 tracks in a 40 um spine, or 1,100
       after derating.
     - moderate
     - Spine of about 55 um (die about 510 x 290 um), with a band of M6 over
       the spine-side rim of each tile row kept free of power via stacks.
     - top global route with no overflow in the 55 um spine (run record
       "Top placement and global route"), and the crossing count in
       Sugarbird-SRM plan, Floorplan
   * - B3. The cell ceilings of twice each estimate (44,000 and 32,000) let
       sign-off pass a tile of up to 66,000 cells.
     - moderate
     - None. The counts are estimates, and the size of the tile is set by
       ``RADIX``. A ceiling of twice the estimate catches only a design grown
       out of proportion, because synthesis settings alone move a count by
       half. The distance of each level from its estimate is recorded
       instead.
     - cell counts of both levels at each synthesis in the run records (tile
       38,447 and top 33,862 at ``RADIX`` 8, tile 26,617 and top 33,924 at
       ``RADIX`` 4), and Sugarbird-SRM plan, Cell counts and the choice of
       RADIX
   * - O3, L4, B4. A BF16 product is not always exact in FP32.
       0x6000 x 0x6000 and 0x5F80 x 0x5F80 must give infinity, 0x0080 x
       0x3F00 is an FP32 subnormal, and 0x1C81 x 0x1C81 needs rounding below
       2^-149.
     - moderate
     - The rules for overflow, subnormals, NaN and infinity in the multiply,
       the accumulation and the rounding are fixed in Sugarbird-SRM
       interface, Arithmetic, and the RTL and model follow them.
     - bench run ``fp`` and the model's tests
   * - P1. A long row held the dispatcher and left tiles idle. At ``RADIX`` 8
       with 64-nonzero rows of 4-nonzero weight rows, the old 16-nonzero
       descriptor queue filled mid-row and the dispatcher waited on that tile
       while the other seven ran dry.
     - moderate
     - The descriptor queue holds ``4 * RADIX`` nonzeros (16 at ``RADIX``
       4), and ``row_nnz`` in the first beat lets a row start only in a tile
       with room for all of it. Longer rows are cut and flagged.
     - bench run ``multipass`` with its sustained multi-pass figure
       ``multipass_products_per_kcycle`` (1,962 at ``RADIX`` 4 against a
       goal of 1,920 once each pass is planned during the previous one, and
       1,654 before that)
   * - P2. A row with an empty result (no nonzeros, or only empty weight
       rows) had no beat to carry its end to the output.
     - serious
     - Each accepted row ends in a single beat with ``out_last``, and
       ``out_count`` is 0 for an empty result. The result entry of the tile
       has an entry-valid bit to carry it.
     - bench run ``boundary`` (empty single-pass and multi-pass rows)
   * - P3. IR drop along the M5 straps of the tile under the stack-free M6
       band can be missed by both levels. The tile analysis feeds every M5
       pin, and the top sees the tile only as an abstract.
     - moderate
     - The IR analysis of the tile is fed only at the M5 points where the via
       stacks of the top land, and the placed top is checked to have its
       stacks there.
     - ``scripts/tile_ir_sources.py`` writes the tile's feed points from
       the top's grid for both orientations and, with ``--check``, fails
       unless the stacks of the routed top land on them. The tile's sign-off
       IR check is fed at those points, and ``scripts/ir_drop.tcl`` adds the
       top's drop at the landings to each copy's tile drop against 3%.
       ``make signoff`` runs all three. On the top of bbc3fc6 the landing
       check passes (9,184 landings) and every copy sums to at most 1.48%
       (an estimate), run record "Closure, first round".

The reviewers also checked the following items and found no fault:

- the refill order (the earliest read at M+6 against the write at N+3)
- 7 fetch cycles against the bound of 9
- at most one grant and one response per source a cycle
- the stagger of the reset release
- column 0xFFFF under the 17-bit merge key
- the order of equal columns across passes
- the tile area (about 118 um square) and the macro stack within its height
- the 34 scan chains
- the load on the east port from the workload (95% of beats at ``RADIX`` 8)
- the timing of each pipeline leg at SS (the longest, the crossbar leg with
  arbitration, about 0.58 ns)
- the top port budgets
- the 456 tile pins against the free M5 tracks
- the IR drop at the top (about 1% at 1.9 W/mm2 with 40 um bumps)

Release 1.1
-----------

The change of release 1.1 (the unsorted-row flag, made as an ECO on the
released top) was reviewed in the same way by a reviewer who had no part in it
and who read the Sugarbird-SRM specification, the plan's section "Release 1.1:
unsorted rows", the interface and the change. The reviewer worked row
boundaries, empty and one-entry rows, back-pressure on ``out_ready`` with full
hold queues, descents inside and between beats, reset in mid-row, cut and
unsorted rows, multi-pass rows and the order of one tile's rows through the
RTL, a scratch bench of the collector alone and the model, and timed the
placed ECO with estimated parasitics. The table gives each fault that held.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - R1. The ECO copied the whole fan-in cone of each changed register, so
       each beat's error flag got its own copy of the output arbiter's grant
       logic, fed from ``out_ready``, the ``first`` register and every lane's
       beat state. On the placed ECO with estimated parasitics the worst path,
       from ``g_lane[6].read_select_reg`` through a buffer of fanout 61 and the
       copied grant logic to ``g_lane[1].g_half[0].error_reg``, read -1.0 ps
       at SS, where release 1.0 had +139.6 ps.
     - serious
     - The cone copy stops at every net whose values, simulated on the same
       random values at the registers, block pins and ports of both netlists,
       equal those of a database net, and joins that net instead. The copied
       cells fell from 1,233 to 887 (157 nets found in the database), and no
       arbiter logic is copied. Each existing net that new cells read gets one
       isolation buffer a lane, because a first route of the ECO without them
       put 14 loads on ``read_select`` of lane 7 and lost about 100 ps on that
       path. The release's threshold-voltage swap stage then runs on the routed
       ECO. Equivalence at sign-off proves the result.
     - ECO sign-off of the whole route: equiv, rtl and gatesim pass, setup
       +17.8 ps at SS after the swap stage (run records "Release 1.1: the ECO
       routed whole" and "Fourth whole run, with the release 1.1 ECO")
   * - R2. The ``[frozen]`` table keeps placement, and the 64 released cells
       that the ECO removed matched none of the ``except`` patterns.
     - moderate
     - The removed cells are listed by name in ``except``, from the ECO
       stage's summary, so that a move of any other released cell still
       fails.
     - ECO sign-off: frozen passes, 7 of 7 (run records "Release 1.1: the ECO
       routed whole" and "Fourth whole run, with the release 1.1 ECO")
   * - R3. The new registers were the worst clock pins of the top, 56.4 ps at
       TT against 60 ps (estimated), some 45 to 52 um from their leaf.
     - minor
     - Registers and leaves are paired nearest first over all registers, and
       each register is drawn towards its leaf. No register's target is more
       than 20.3 um from its leaf (8.7 um at the median).
     - ECO sign-off of the whole route: clocks pass; the clock report of that
       layout reads 53.2 ps at TT (run record "Release 1.1: the ECO routed
       whole")
   * - R4. A configuration that keeps ``srm_collector_lane`` draws no mutant
       from the changed line of the lane.
     - minor
     - The ECO's configuration keeps only the units that did not change, and
       draws its mutants from the collector, its lanes, the order check and
       the top's wiring.
     - ECO sign-off (mutants): 30 of 30, 19 of 20 in control logic
   * - R5. The plan gave the wrong reason why rows of one tile arrive one after
       another. The merger queues pass records, and the next pass enters the
       tree while the last one drains.
     - minor
     - The plan now gives the reason that holds: a merge node passes a pass's
       end marker only when both its inputs have reached it, and results leave
       through one queue.
     - bench run ``unsorted`` (rows of one tile in order at the ports)
   * - R6. The interface still promised sorted output without condition in its
       opening and under Operation, and said "ascending" where the rule is
       strictly ascending.
     - minor
     - Both sentences are qualified, and the ``out_error`` row says strictly
       ascending.
     - none needed
   * - R7. The new registers are neither clock-gated nor on a scan chain, and
       the plan did not say what that costs.
     - minor
     - The plan states the exception to the clock-gating rule and what scan
       can and cannot reach of the new logic.
     - scan shift simulation on the ECO'd top: 34 chains pass

The reviewer also found the following sound: the check itself over about 2,200
rows a seed in a bench of the collector alone (every lane's hold queue full,
about 3,000 flagged entries through the holds), the model's claims over about
15,000 random rows (a kept descending weight row always flags its row, equal
repeats never do), the order of one tile's rows through its single tree and
result queue, the west lanes' spine register, reset of the collector one cycle
ahead of the tiles, the counts of new and changed registers, and the east
tiles' ``res_data`` paths, whose slack did not change. The reviewer did not
check routed or extracted timing, the FF corner, shift mode, the sign-off
command's checks, a gate-level four-state run or scan coverage.
