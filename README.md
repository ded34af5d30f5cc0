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

The routed engine (release 2.0's top, routed at aef7c3b with the swaps of
faec754): the eight tiles as outlines, and the spine's cells by unit, the
dispatcher in blue, the refill path in magenta, the ring and reset
synchronizers in yellow, the crossbar in red, the collector in green, and
clock and repair buffers in grey. `make engine-picture` draws it.

The design is **not signed off**: the top's IR check is open as a tool row.
Release 2.0's tile gives SIGNOFF PASS. Its top, rebuilt at faec754 against
that tile's views, gives SIGNOFF OPEN with 29 checks passed (slack, clocks,
electrical, drc, lvs and record among them) and IR as the one open check (see
The IR check of the top). Every project script passes on it: flat timing, the
port budgets of all eight tile copies, the IR split between the levels, scan
shift, clock reports, outlines, latency and four-state runs (run record
"Release 2.0: the top rebuilt"). That top was built stage by stage with the
commands that `make signoff` runs; `make signoff` has not been run as a whole
on the release 2.0 commits since the fifth whole run (db2c3bb), whose top
failed. The open sign-off item is listed in `signoff/pending` with its
figure, and What is closed and what is open lists the rest.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 937.5 MHz (1,066.7 ps) at SS, 5% OCV | setup +14.0 ps, hold +0.6 ps; SIGNOFF PASS | release 2.0 top rebuilt (tile of db2c3bb) |
| Clock, top | as above | setup +19.9 ps at SS; hold +2.3 ps at SS, +1.3 ps at TT, +2.2 ps at FF against the tile's Liberty; SIGNOFF OPEN (IR, tool row) | release 2.0 top rebuilt (faec754) |
| Flat timing, both levels | as above | setup +19.9 ps at SS, hold +2.2 ps at FF; across the tiles +51.7 ps and +21.9 ps | `scripts/flat_timing.tcl` (faec754) |
| Clock pin slew | 60 ps at TT | tile 46.0 ps, top 29.0 ps | `scripts/clock_report.tcl` (faec754) |
| Register window | within 5% of the period (53.3 ps) of the mean | tile 225.5 to 302.0 ps around 261.1 ps at SS; top 548.9 to 642.0 ps around 599.8 ps at SS | `scripts/clock_report.tcl` (faec754) |
| Port registers of the top | as above | 50.8 ps at SS, 35.7 ps at TT, 36.9 ps at FF | `signoff run` (faec754) |
| Throughput | 8 products a cycle, goal 7,600 per 1,000 cycles | 7,774 | bench `workload` (faec754) |
| Throughput with full-rate refill | recorded | 8,000 | bench `workload_refill` (faec754) |
| Multi-pass workload | goal 1,920 (bound 2,560) | 1,962 | bench `multipass` (faec754) |
| Disjoint column ranges | recorded | 7,708 | bench `disjoint` (faec754) |
| Fetch latency, every tile-bank pair | at most 9 cycles | 7 cycles, all 64 pairs | `make latency` (faec754) |
| Refill to the farthest bank | at most 5 cycles | 3 cycles, every bank SRAM | `make latency` (faec754) |
| Resets | each alone and together at minimum length, in every phase of the crossing, from a random start; a ring reset that cuts frames | pass: bench `reset_crossing` and `ring` (with `ring_cut`), and 37 four-state cases with the resets released together and apart | bench (faec754), `make xcheck` (faec754) |
| Tile size | about 22,000 cells | 26,690 cells at `RADIX` 4 (32,412 routed) | synthesis and fifth whole run (db2c3bb) |
| Top size | about 16,000 cells | 33,906 cells (48,575 routed) | synthesis (db2c3bb), release 2.0 top (faec754) |
| SLVT share | at most 35% per level | tile 4.1%, top 6.6% (routed) | `scripts/check_level.py` (faec754) |
| Tile outline | 53% at start, near square, at most 15,600 um2 | 52.9%, 124.69 x 124.74 um (15,553 um2); 60.3% routed | `scripts/check_level.py` (faec754) |
| Top outline | about 1.8:1, at most 165,000 um2 | 533.09 x 308.88 um (1.73:1, 164,660 um2), 81.8% routed | `scripts/check_level.py` (faec754) |
| Channels between tiles | at most 10 um | 9.954 um | `scripts/check_level.py` (faec754) |
| Spine routing | no overflow | no overflow at global route; 24,798 markers to 0 in 8 iterations | release 2.0 top (aef7c3b) |
| Layers | tile M1-M5, top to M7, M8-M9 power | set by the flow's routing layers | routed top and tile |
| Static IR drop | 3% per rail (2% top, 1% tile) | each tile copy at most 1.28% VDD and 1.73% VSS in all, the top's cells at most 1.30% and 1.74%; sign-off's own figure 2.52% (tool row) | `scripts/ir_drop.tcl` (faec754) |
| Port budgets, all eight placements | hold in every placement | pass on all 3,480 pins: setup +5.5 ps at `u_tile_7/disp_data[44]`, hold +5.1 ps at `u_tile_5/res_data[15]` | `scripts/port_budgets.tcl` (faec754) |
| Coverage | 90% of lines and branches | tile 99.7% and 99.7%, top 100% and 100% | `signoff run` (faec754) |
| Mutants | sign-off's bars | tile 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | `signoff run` (faec754) |
| Power | recorded | top 378.7 mW at TT (367.3 mW of it in the memories, an estimate) | `signoff run` (faec754) |

Figures come from the run records in `runs/`, which name the commit of each
run. The throughput goals are held by `signoff run` through the locked limits.
Figures that rest on the memories' abstract, typical-only models are estimates.

## The IR check of the top

The sign-off command's IR analysis gives a hardened block's supply current to
one node for each of its pin shapes, at the shape's centre. Each tile's supply
pins are full-height M5 straps, so the tile's whole current enters the top's
grid on one row across the tile's middle, and the command reads 2.52% there
against the top's 2%. Its own output shows the one node (run record "Third
whole run"), and every run since has read the same. This stands in
`signoff/pending` as a tool row, and `scripts/ir_drop.tcl`, run by `make
signoff`, stands in for the check. It spreads each tile's current over the
landings of the top's stacks, adds the tile's own drop when fed only there, and
holds each tile copy to 3% and the top's cells to 2%.

## Releases

| Release | Contents | Sign-off |
|---|---|---|
| 1.0 (49bc3d0) | tile and top of the third whole run (5d9846a) | tile SIGNOFF PASS, top SIGNOFF OPEN (IR tool row) |
| 1.1 | release 1.0's routed top with the unsorted-row check added by an ECO, from the fourth whole run (aa09e87); the tile is release 1.0's | not signed off (IR tool row, and the ECO's own goal on rerouted nets) |
| 2.0 | tile of the fifth whole run (db2c3bb), top rebuilt at faec754; built from RTL with the unsorted-row check and the ring node's gap flag | tile SIGNOFF PASS, top SIGNOFF OPEN (IR tool row) |

Releases 1.0 and 1.1 are handed over and carry a ring fault: a frame under way
when the node's ring reset ends is taken from its tail as a new packet, which
can write `TILE_ENABLE`. Release 2.0 drops such a frame whole. The integration
notes (Releases) say what a chip with release 1.0 or 1.1 must avoid.

Release 2.0 is the commit that first carries the row above. Its tile is the
fifth whole run's, and its top the one of the run record "Release 2.0: the top
rebuilt"; `make` at the release commit builds both from their stages' inputs,
and `make handoff` copies every view with its checksum. A build from nothing at
that commit has not been run (see Open). Release 2.0 changes no port, pin or
outline of release 1.0, and its tile is release 1.0's tile, rebuilt byte for
byte from the same RTL and scripts.
`out_error` on a row's last beat is also 1 when the row's result columns are not
in strictly ascending order (Sugarbird-SRM interface, Passes and errors).

The release 1.1 ECO's scripts (`flow/eco_*`), patch (`eco/`) and sign-off
configuration (`signoff/srm_top_eco.toml`) stay in the tree outside the build
and CI. They run at commit 7a5c93c, whose Makefile has the targets
`eco-sources` and `top-eco` (Sugarbird-SRM plan, The release 1.1 ECO).

## What is closed and what is open

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`, with
  the tile's pin order and port budgets), reference model (`model/`, 157
  tests);
- the whole RTL at full size and `RADIX` 4, all 56 macros instantiated, clock
  gating throughout, scan ports declared, with the unsorted-row check and the
  ring node's gap flag;
- the self-checking top-level testbench (twelve runs, five from a random start
  state, the resets in every phase of the crossing between the clocks, a
  ring reset that cuts frames, and unsorted weight rows), passing at both
  levels, with mutants and line and branch coverage in CI;
- latency, four-state and scan shift simulations, unit benches of the merger
  (with the queue-read order checked cycle by cycle), tile and top;
- constraints by level and mode, sign-off configurations of both levels, the
  tile's feed points at the top's stack landings, bump feed points of the top;
- the flow's stages from synthesis to GDS under make, with designed clock trees
  at both levels, a stage of threshold-voltage swaps after routing that also
  holds the registers in their clock window and times the top's legs against
  the tile's port budgets, views of both levels,
  `make handoff` and `make signoff`;
- the tile: SIGNOFF PASS in the fifth whole run (db2c3bb) and again beside
  release 2.0's rebuilt top (faec754);
- release 2.0's top: every check of sign-off but IR, and every project script,
  pass on the top rebuilt at faec754 (run record "Release 2.0: the top
  rebuilt").

Open:

- IR at the top, a tool row in `signoff/pending`: the sign-off analysis lumps
  each tile's current on one row of nodes, and `scripts/ir_drop.tcl` stands in;
- `make signoff` as a whole on the release 2.0 commits: the top of release 2.0
  was rebuilt from its saved stages against the fifth whole run's tile, and
  signed off with the same commands, but no clean checkout has yet been built
  from nothing at faec754 or later;
- the top's detailed route takes about 95 minutes. Its first iteration leaves
  about 25,000 markers, most of them on M2, in the collector's crowded part of
  the spine (run record "Third whole run"). That cause was not worked on;
- the top's hold margin is thin: 1.3 ps at TT, 2.2 ps at FF and 2.3 ps at SS.
  The memories have no layout and only a typical timing model;
- the swap stage times SS and FF only. TT, where sign-off also holds hold, is
  covered by a 2 ps hold target at the top and read only at sign-off;
- release 1.1 (handed over, not signed off): the ECO's route changes the wires
  of 28,327 nets against the goal of 4,400, and the routes that keep or hold
  the released wires did not reach the goal (7,217 nets changed with 18 slew
  misses on one crossbar net, or 6 markers left after three held passes). One
  control mutant of the ECO's draw survives. Release 2.0 replaces release 1.1
  (Releases above).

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
both levels from a clean checkout and takes about four and a half hours at
`THREADS=12`, so it runs outside CI.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `models/` | behavioural models of the SRAM and register-file macros |
| `tb/` | top-level testbench and its reference model |
| `model/` | Python reference model and the generator of the floating-point cases |
| `tests/` | model tests, case files, unit benches, latency, four-state and scan shift simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD stages, floorplan, pin, scan, clock tree and GDS scripts; the release 1.1 ECO's scripts (`flow/eco_*`, outside the build) |
| `scripts/` | own checks (floorplan, level outline, clock report, flat timing, port budgets, tile supply, tile feed points, IR drop, tile pin order), CI and `make signoff` |
| `eco/` | the release 1.1 patch of the RTL, model and testbench (outside the build) |
| `signoff/` | sign-off configurations of the tile and the top, locked limits, bump feed points and open items; the release 1.1 ECO's configuration (outside the build) |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run records, layout pictures and the recorded sign-off figures |
