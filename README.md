# Sugarbird-SRM

Sugarbird-SRM is the sparse-row merge engine of a sparse inference accelerator,
built in ASAP7 at 937.5 MHz. It multiplies sparse activation rows (BF16, in
compressed sparse row form) by sparse weight rows held in its own eight banks,
and returns one merged output row, sorted by column with equal columns summed
in FP32 and rounded to BF16, for every activation row. Eight hardened merge
tiles (`srm_tile`, seven SRAM macros each) sit in two mirrored rows around a
spine (`srm_top`) that holds the dispatcher, an 8x8 crossbar, the refill path,
the result collector and a configuration ring.

![The routed engine](runs/images/srm_engine.png)

The routed engine (top of bbc3fc6): the eight tiles as outlines, and the
spine's cells by unit, the dispatcher in blue, the refill path in magenta, the
ring and reset synchronizers in yellow, the crossbar in red, the collector in
green, and clock and repair buffers in grey. `make engine-picture` draws it.

The design is **not signed off**. The RTL is frozen at commit c72fe73. The tile
of 2007fae gives SIGNOFF PASS, in its recorded run and in its release run. The
top of bbc3fc6 is routed with no marker and passes flat timing across both
levels, but it was built against the tile of 1919b46, and its whole sign-off
run fails on the M9 straps' maximum width (fixed in the grid of 7e49bc3, not
yet routed) and leaves the IR check open. The port budgets of the tile do not
hold at the top. Every miss is listed in `signoff/pending` with its figure, and
the run records in `runs/` give the state of each level.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 937.5 MHz (1,066.7 ps) at SS, 5% OCV | setup +7.7 ps, hold +4.4 ps; SIGNOFF PASS | closure, first round (2007fae) |
| Clock, top | as above | setup +13.0 ps, hold +3.0 ps at FF against the tile's Liberty | closure, first round (bbc3fc6) |
| Flat timing, both levels | as above | setup +13.0 ps at SS, hold +3.0 ps at FF; across the tiles +31.7 ps and +15.6 ps | `scripts/flat_timing.tcl` on the top of bbc3fc6 with the tiles of 1919b46 and of 2007fae |
| Clock pin slew | 60 ps at TT | tile 43.2 ps, top 33.6 ps, memory clock pins 26 ps | `scripts/clock_report.tcl` (2007fae, bbc3fc6) |
| Register window of the tile | within 5% of the period (53.3 ps) of the mean | 230.7 to 293.1 ps around 249.1 ps at SS | `scripts/clock_report.tcl` (2007fae) |
| Throughput | 8 products a cycle, goal 7,600 per 1,000 cycles | 7,774 | bench `workload` (c72fe73) |
| Throughput with full-rate refill | recorded | 8,000 | bench `workload_refill` (c72fe73) |
| Multi-pass workload | goal 1,920 (bound 2,560) | 1,962 | bench `multipass` (6e74bdc) |
| Disjoint column ranges | recorded | 7,708 | bench `disjoint` (c72fe73) |
| Fetch latency, every tile-bank pair | at most 9 cycles | 7 cycles, all 64 pairs | `make latency` (c72fe73) |
| Refill to the farthest bank | at most 5 cycles | 3 cycles, every bank SRAM | `make latency` (c72fe73) |
| Resets | each alone and together at minimum length, in every phase of the crossing, from a random start | pass, 152 crossing steps, 48 four-state cases, 5 random-start runs | bench `reset_crossing`, `make xcheck` (77f38e4) |
| Tile size | about 22,000 cells | 26,690 cells at `RADIX` 4 (32,215 routed) | synthesis (6e74bdc) |
| Top size | about 16,000 cells | 32,622 cells (45,016 routed) | synthesis (c72fe73) |
| SLVT share | at most 35% per level | tile 4.2%, top 5.7% (routed) | `scripts/check_level.py` (2007fae, bbc3fc6) |
| Tile outline | 53% at start, near square, at most 15,600 um2 | 52.9%, 124.69 x 124.74 um (15,553 um2); 60.2% routed | `scripts/check_level.py` (2007fae) |
| Top outline | about 1.8:1, at most 165,000 um2 | 533.09 x 308.88 um (1.73:1, 164,661 um2), 81.6% routed | `scripts/check_level.py` (bbc3fc6) |
| Channels between tiles | at most 10 um | 9.954 um | `scripts/check_level.py` (bbc3fc6) |
| Spine routing | no overflow | no overflow at global route; 25,019 markers to 0 in 9 iterations | routed top (bbc3fc6) |
| Layers | tile M1-M5, top to M7, M8-M9 power | set by the flow's routing layers | routed top and tile |
| Static IR drop | 3% per rail (2% top, 1% tile) | tile fed at the top's landings 0.74% VDD, 0.72% VSS (sign-off); every tile copy at most 1.48% in all (estimate); the top's sign-off figure 2.46% at a tile node, open | `scripts/ir_drop.tcl` (bbc3fc6), tile sign-off (2007fae) |
| Port budgets, all eight placements | hold in every placement | setup -172.9 ps at SS, hold -51.4 ps at FF, every copy | `scripts/port_budgets.tcl` (bbc3fc6) |
| Coverage | 90% of lines and branches | tile 99.7% and 99.7%, top 100% and 100% | `signoff run` (2007fae, bbc3fc6) |
| Mutants | sign-off's bars | tile 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | `signoff run` (2007fae, bbc3fc6) |

Figures come from the run records in `runs/`, which name the commit of each
run. The throughput goals are held by `signoff run` through the locked limits.
Figures that rest on the memories' abstract, typical-only models are estimates.

## Release 1.0

Release 1.0 is the commit that carries this section. It hands over the best
routed databases of each level, copied by `make handoff-files` into
`build/handoff/<level>/` with their checksums:

- the tile of 2007fae, **signed off**: `signoff run signoff/srm_tile.toml
  --release` gives SIGNOFF PASS, 29 checks;
- the top of bbc3fc6, **not signed off**. It was built against the views of the
  tile of 1919b46, so its LEF of the tile differs from the released tile's in
  one obstruction rectangle on each layer, and its GDS holds the tile of
  1919b46. Its release run gives SIGNOFF FAIL with 25 checks passed: macros,
  LVS and DRC on the tile in its GDS, which is not the released one, DRC on the
  M9 width rule, IR, and the record of its cell area. Its sign-off run against
  the views it was built with fails the M9 width rule and leaves IR open, and
  the port budgets fail. Each item is in `signoff/pending`.

The next round builds the top against the released tile with the grid of
7e49bc3, sets the port budgets again per port group, and runs `make signoff` as
a whole.

## What is closed and what is open

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`, with
  the tile's pin order), reference model (`model/`, 154 tests);
- the whole RTL at full size and `RADIX` 4, all 56 macros instantiated, clock
  gating throughout, scan ports declared; RTL frozen;
- the self-checking top-level testbench (eleven runs, five from a random start
  state, and the resets in every phase of the crossing between the clocks),
  passing at both levels, with mutants and line and branch coverage in CI;
- latency, four-state and scan shift simulations, unit benches of the merger
  (with the queue-read order checked cycle by cycle), tile and top;
- constraints by level and mode, sign-off configurations of both levels, the
  tile's feed points at the top's stack landings, bump feed points of the top;
- the flow's stages from synthesis to GDS under make, with designed clock trees
  at both levels, an ECO stage of threshold-voltage swaps after routing, views
  of both levels, `make handoff` and `make signoff`;
- the tile: routed, GDS, SIGNOFF PASS, release PASS;
- flat timing across both levels, the top's clock tree, and the IR drop split
  between the levels.

Open (each in `signoff/pending` with its figure):

- the top is to be built again against the released tile's views;
- the top's M9 straps of 6.4 um break M9's 2 um maximum width on the routed
  top; the grid of 7e49bc3 makes each column two 1.9 um straps, not yet routed;
- the top's sign-off IR figure (2.46% VDD, 2.40% VSS) is taken at tile nodes
  where the analysis lumps each tile's current at its M5 pin centres; the split
  check passes;
- the tile's port budgets (693 ps for the top's leg, 0 ps of hold) do not hold
  at the top, though the same paths pass in the top's own timing and flat; the
  budgets are to be set again per port group;
- `make signoff` as a whole has not run.

## Using the repository

Tools: OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), Python 3 with pytest, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

The test command, which CI runs:

    make ci

It runs the model tests, `make latency`, `make xcheck`, the unit benches,
`signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`
on both levels, the tile flow through global placement with
`scripts/check_floorplan.py` and `scripts/check_placed.py`, and `signoff run
--early` on the placed tile and the synthesized top. It ends on a line of
counts. `.ci/run` installs what it needs and calls `make ci`.

The flow is staged under make, one database a stage under `build/<level>/`:

    make tile-place          # synthesis, floorplan, power grid, scan, placement
    make tile-gds            # clock tree, global and detailed route, final, GDS
    make tile-abstract       # the tile's LEF, Liberty (ss, tt, ff), netlist and SPEF
    make top-gds             # the tile's views, then the top to GDS
    make top-abstract        # the top's LEF, Liberty, netlist, SPEF and SDC under build/srm_top/views
    make signoff             # both levels from nothing, the sign-off command and our checks
    make port-budgets        # the top's leg at every tile pin of the eight copies, SS and FF
    make handoff             # every view of both levels into build/handoff with checksums
    make engine-picture      # the picture above, from the top's final DEF

A stage is redone when the content of its inputs changes. `THREADS` (default
4) is pinned so that runs repeat. `TILE_VIEWS=FOLDER` builds the top against
tile views kept elsewhere, which nothing then rebuilds. `make signoff` rebuilds
both levels from a clean checkout and takes hours, so it runs outside CI.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `models/` | behavioural models of the SRAM and register-file macros |
| `tb/` | top-level testbench and its reference model |
| `model/` | Python reference model and the generator of the floating-point cases |
| `tests/` | model tests, case files, unit benches, latency, four-state and scan shift simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD stages, floorplan, pin, scan, clock tree and GDS scripts |
| `scripts/` | own checks (floorplan, level outline, clock report, flat timing, port budgets, tile supply, tile feed points, IR drop, tile pin order), CI and `make signoff` |
| `signoff/` | sign-off configurations, locked limits, bump feed points and open items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run records and layout pictures |
