# Sugarbird-SRM

Sugarbird-SRM is the sparse-row merge engine of a sparse inference accelerator,
built in ASAP7 at 937.5 MHz. It multiplies sparse activation rows (BF16, in
compressed sparse row form) by sparse weight rows held in its own eight banks,
and returns one merged output row, sorted by column with equal columns summed
in FP32 and rounded to BF16, for every activation row. Eight hardened merge
tiles (`srm_tile`, seven SRAM macros each) sit in two mirrored rows around a
spine (`srm_top`) that holds the dispatcher, an 8x8 crossbar, the refill path,
the result collector and a configuration ring.

![Routed tile](runs/images/srm_tile_routed.png)

The design is **not signed off**. The RTL is frozen at commit c72fe73. Both
levels are routed with no marker, extracted and streamed to GDS. The tile's
whole sign-off run gives SIGNOFF PASS. The top's whole run gives SIGNOFF OPEN
(25 checks pass, and macros, IR, DRC and electrical are open), and the flat
timing of both levels misses. Every miss is listed in `signoff/pending` with its
figure. The run records in `runs/` give the state of each level.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 937.5 MHz (1,066.7 ps) at SS, 5% OCV | routed tile: setup +2.7 ps, hold +0.6 ps at FF; sign-off PASS | routed top and tile repairs (a919ec2, 711a094) |
| Clock, top | as above | routed top: setup +4.5 ps, hold +1.0 ps at FF against the tile's Liberty | routed top and tile repairs (711a094) |
| Flat timing, both levels | as above | setup -50.9 ps at SS (refill to the tiles' bank arbiters); hold -5.7 ps at FF across tiles (tile ports into the crossbar and collector), -12.7 ps on input ports against the flat session's own port reference | `scripts/flat_timing.tcl` (9934bfd) |
| Clock pin slew | 60 ps at TT | tile 57.5 ps at register pins, 60.9 ps at one clock gate's input; top 48.4 ps; memory clock pins 25 ps | `scripts/clock_report.tcl` (9934bfd) |
| Throughput | 8 products a cycle, goal 7,600 per 1,000 cycles | 7,774 | bench `workload` (c72fe73) |
| Throughput with full-rate refill | recorded | 8,000 | bench `workload_refill` (c72fe73) |
| Multi-pass workload | goal 1,920 (bound 2,560) | 1,962 | bench `multipass` (6e74bdc) |
| Disjoint column ranges | recorded | 7,708 | bench `disjoint` (c72fe73) |
| Fetch latency, every tile-bank pair | at most 9 cycles | 7 cycles, all 64 pairs | `make latency` (c72fe73) |
| Refill to the farthest bank | at most 5 cycles | 3 cycles, every bank SRAM | `make latency` (c72fe73) |
| Tile size | about 22,000 cells | 26,690 cells at `RADIX` 4 (31,691 routed) | synthesis (6e74bdc) |
| Top size | about 16,000 cells | 32,622 cells (43,444 routed) | synthesis (c72fe73) |
| SLVT share | at most 35% per level | tile 4.3%, top 5.5% (routed) | `scripts/check_level.py` (9934bfd) |
| Tile starting utilization | 53%, near square | 52.9%, 124.69 x 124.74 um; 60.0% routed | `scripts/check_level.py` (9934bfd) |
| Top outline | about 1.8:1 | 533.09 x 308.88 um (1.73:1), 81.5% routed | `scripts/check_level.py` (9934bfd) |
| Channels between tiles | at most 10 um | 9.954 um | `scripts/check_level.py` (9934bfd) |
| Spine routing | no overflow | no overflow at global route, 0 markers after 10 detailed-route iterations | routed top (557f680) |
| Layers | tile M1-M5, top to M7, M8-M9 power | set by the flow's routing layers | routed top and tile |
| Static IR drop | 3% per rail (2% top, 1% tile) | tile within 1% (sign-off); top cells 1.58% VDD, 1.68% VSS (own script, estimate) | `scripts/ir_drop.tcl` (9934bfd) |
| Coverage | 90% of lines and branches | tile 99.7% and 99.7%, top 99.8% and 99.8% | `signoff run --only coverage` (c72fe73) |
| Mutants | sign-off's bars | tile 100% (95% in control logic), top 100% and 100% | `signoff run --only mutants` (c72fe73) |

Figures come from the run records in `runs/`, which name the commit of each
run. The throughput goals are held by `signoff run` through the locked limits.
Figures that rest on the memories' abstract, typical-only models are estimates.

## What is closed and what is open

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`),
  reference model (`model/`, 154 tests);
- the whole RTL at full size and `RADIX` 4, all 56 macros instantiated, clock
  gating throughout, scan ports declared; RTL frozen;
- the self-checking top-level testbench (ten runs), passing at both levels, with
  mutants, and line and branch coverage measured in CI;
- latency, four-state and scan shift simulations (both routed levels pass every
  chain), unit benches of the merger, tile and top;
- constraints by level and mode, sign-off configurations of both levels, bump
  feed points of the top;
- the flow's stages from synthesis to GDS under make, with designed clock trees
  at both levels, an ECO stage of threshold-voltage swaps after routing, views
  of both levels and `make signoff`;
- the tile: routed, GDS, SIGNOFF PASS.

Open (each in `signoff/pending` with its figure):

- flat timing: the refill's path into every tile's bank arbiter misses setup
  by up to 50.9 ps, and tile ports into the crossbar and collector miss hold by
  up to 5.7 ps; the flat script's input-port hold figure (-12.7 ps) uses a
  reference register from both levels, not the top's, and is to be fixed;
- the top's slew on a few long crossbar and collector nets (up to 366 ps
  against 320 ps), which needs buffers that the ECO stage does not add;
- the top was routed against the tile's previous views, whose LEF
  obstructions differ from the final tile's (pins and outline are the same),
  so the top is to be built again against the final views;
- the sign-off IR check at the top hangs each tile's current on one node of
  the tile (about 8%); `scripts/ir_drop.tcl` stands in and holds the top's own
  cells within 2%;
- one clock gate input of the tile at 60.9 ps at TT in the project's own clock
  report;
- one surviving tile mutant, the merger's queue-read round robin, which changes
  no stated output.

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
| `scripts/` | own checks (floorplan, level outline, clock report, flat timing, tile supply, IR drop), CI and `make signoff` |
| `signoff/` | sign-off configurations, locked limits, bump feed points and open items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run records and layout pictures |
