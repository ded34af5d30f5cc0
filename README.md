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

The routed engine (top of the whole runs at 2669e42 and 5d9846a, which are the
same): the eight tiles as outlines, and the spine's cells by unit, the
dispatcher in blue, the refill path in magenta, the ring and reset
synchronizers in yellow, the crossbar in red, the collector in green, and clock
and repair buffers in grey. `make engine-picture` draws it.

The design is **not signed off**: the top's IR check is open as a tool row.
Release 1.1, an ECO that flags unsorted output rows, passes sign-off's routing,
drc and LVS, but misses its own goal on rerouted nets and is not signed off
(see Release 1.1).
The RTL is frozen at commit c72fe73. The fourth whole run of `make signoff`,
from a clean checkout at aa09e87 with `THREADS=12`, rebuilt both levels from
nothing, byte for byte as the third whole run (5d9846a) did, and built the
release 1.1 ECO on the routed top and signed it off. The tile gives SIGNOFF
PASS. The top gives SIGNOFF OPEN, with 28 checks passed (drc and lvs among
them) and IR as the one open check, a tool row (see below). Every project
script passed on both levels: flat timing, the port budgets of all eight tile
copies, the IR split between the levels, scan shift, clock reports, outlines,
latency and four-state runs. Every miss is listed in `signoff/pending` with
its figure, and the run records in `runs/` give the state of each level.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 937.5 MHz (1,066.7 ps) at SS, 5% OCV | setup +14.0 ps, hold +0.6 ps; SIGNOFF PASS | third whole run (5d9846a) |
| Clock, top | as above | setup +13.7 ps, hold +0.2 ps at FF against the tile's Liberty; SIGNOFF OPEN (IR, tool row) | third whole run (5d9846a) |
| Flat timing, both levels | as above | setup +13.7 ps at SS, hold +0.2 ps at FF; across the tiles +56.0 ps and +22.0 ps | `scripts/flat_timing.tcl` (third whole run, 5d9846a) |
| Clock pin slew | 60 ps at TT | tile 46.0 ps, top 38.4 ps | `scripts/clock_report.tcl` (third whole run, 5d9846a) |
| Register window of the tile | within 5% of the period (53.3 ps) of the mean | 225.5 to 302.0 ps around 261.1 ps at SS | `scripts/clock_report.tcl` (third whole run, 5d9846a) |
| Throughput | 8 products a cycle, goal 7,600 per 1,000 cycles | 7,774 | bench `workload` (c72fe73) |
| Throughput with full-rate refill | recorded | 8,000 | bench `workload_refill` (c72fe73) |
| Multi-pass workload | goal 1,920 (bound 2,560) | 1,962 | bench `multipass` (6e74bdc) |
| Disjoint column ranges | recorded | 7,708 | bench `disjoint` (c72fe73) |
| Fetch latency, every tile-bank pair | at most 9 cycles | 7 cycles, all 64 pairs | `make latency` (third whole run, 5d9846a) |
| Refill to the farthest bank | at most 5 cycles | 3 cycles, every bank SRAM | `make latency` (third whole run, 5d9846a) |
| Resets | each alone and together at minimum length, in every phase of the crossing, from a random start | pass, 152 crossing steps, 48 four-state cases, 5 random-start runs | bench `reset_crossing` (77f38e4), `make xcheck` (third whole run, 5d9846a) |
| Tile size | about 22,000 cells | 26,690 cells at `RADIX` 4 (32,412 routed) | synthesis (6e74bdc), third whole run |
| Top size | about 16,000 cells | 32,622 cells (44,875 routed) | synthesis (c72fe73), third whole run |
| SLVT share | at most 35% per level | tile 4.1%, top 6.3% (routed) | `scripts/check_level.py` (third whole run, 5d9846a) |
| Tile outline | 53% at start, near square, at most 15,600 um2 | 52.9%, 124.69 x 124.74 um (15,553 um2); 60.3% routed | `scripts/check_level.py` (5d9846a) |
| Top outline | about 1.8:1, at most 165,000 um2 | 533.09 x 308.88 um (1.73:1, 164,661 um2), 81.6% routed | `scripts/check_level.py` (5d9846a) |
| Channels between tiles | at most 10 um | 9.954 um | `scripts/check_level.py` (5d9846a) |
| Spine routing | no overflow | no overflow at global route; 23,988 markers to 0 in 9 iterations | third whole run (5d9846a) |
| Layers | tile M1-M5, top to M7, M8-M9 power | set by the flow's routing layers | routed top and tile |
| Static IR drop | 3% per rail (2% top, 1% tile) | each tile copy at most 1.28% VDD and 1.73% VSS in all, the top's cells at most 1.23% and 1.47%; sign-off's own figure 2.52% (tool row) | `scripts/ir_drop.tcl` (third whole run, 5d9846a) |
| Port budgets, all eight placements | hold in every placement | pass on all 3,480 pins: setup +8.7 ps at `u_tile_7/bank_rsp_data[20]`, hold +5.8 ps at `u_tile_3/req_data[12]` | `scripts/port_budgets.tcl` (third whole run, 5d9846a) |
| Coverage | 90% of lines and branches | tile 99.7% and 99.7%, top 100% and 100% | `signoff run` (third whole run, 5d9846a) |
| Mutants | sign-off's bars | tile 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | `signoff run` (third whole run, 5d9846a) |
| Release 1.1 ECO, function | unsorted rows flagged on `out_error` | bench run `unsorted` passes; mutants 30 of 30 and 19 of 20; coverage passes | `signoff run` on the patched copy (run record "Release 1.1: the unsorted-row ECO") |
| Release 1.1 ECO, timing | as the top | setup +17.8 ps at SS, hold +1.4 ps at FF, the same in flat timing; port budgets +11.1 and +5.0 ps; equivalence, routing, drc and LVS pass; SIGNOFF OPEN on the `nets_rerouted` goal (28,327 against 4,400, pending) and IR (tool row) | fourth whole run (aa09e87), run records "Fourth whole run, with the release 1.1 ECO" and "Release 1.1: the ECO routed whole" |

Figures come from the run records in `runs/`, which name the commit of each
run. The throughput goals are held by `signoff run` through the locked limits.
Figures that rest on the memories' abstract, typical-only models are estimates.

## The IR check of the top

The sign-off command's IR analysis gives a hardened block's supply current to
one node for each of its pin shapes, at the shape's centre. Each tile's supply
pins are full-height M5 straps, so the tile's whole current enters the top's
grid on one row across the tile's middle, and the command reads 2.52% there
against the top's 2%. Its own output shows the one node (run record "Third
whole run"). This stands in `signoff/pending` as a tool row, and
`scripts/ir_drop.tcl`, run by `make signoff`, stands in for the check. It
spreads each tile's current over the landings of the top's stacks, adds the
tile's own drop when fed only there, and holds each tile copy to 3% and the
top's cells to 2%.

## Release 1.0

Release 1.0 is the commit that carries this section. It hands over the routed
databases of the third whole run (5d9846a), which are those of the second whole
run with the GDS writer's fix, copied by `make handoff-files` into
`build/handoff/<level>/` with their checksums:

- the tile, **signed off**: `signoff run signoff/srm_tile.toml --release` gives
  SIGNOFF PASS, 29 checks, on this run's databases;
- the top, **not signed off**: its sign-off run gives SIGNOFF OPEN, 28 checks
  passed and IR open as a tool row, and its release run (`--release`, where
  nothing may be open) gives SIGNOFF FAIL, 29 checks passed and IR failed.

## Release 1.1

Release 1.1 adds one function to release 1.0 as an ECO on its routed top:
`out_error` on a row's last beat is also 1 when the row's result columns are not
in strictly ascending order, which only a weight row against the
ascending-column rule can cause (Sugarbird-SRM interface, Passes and errors).
Nothing else changes at the ports, and the tile and its eight copies are those
of release 1.0. The frozen RTL and scripts are unchanged, so `make` still
rebuilds the release 1.0 databases. The RTL, model and testbench changes are
one patch, `eco/out_error_unsorted.patch`, which `make eco-sources` applies to a
copy, and `make top-eco` builds the ECO on the routed top (Sugarbird-SRM plan,
Release 1.1: unsorted rows). Its sign-off configuration is
`signoff/srm_top_eco.toml`, with the same locked limits, a `[frozen]` table
that starts at the released routed top, and its own goals.

Release 1.1 is the commit that first carries this paragraph, and it is **not
signed off**. It hands over the ECO'd top of the fourth whole run (aa09e87),
copied by `make handoff-files` into `build/handoff/srm_top_eco/` with its
checksums, beside the tile and the release 1.0 top of the same run (run record
"Fourth whole run, with the release 1.1 ECO"). On the patched copy
the bench (twelve runs), coverage and mutants pass. The ECO stage copies 887
cells of logic, 144 registers and 319 isolation buffers into the released top,
with no released cell moved, and routes the top again from the released guides
and the new nets' own. Its sign-off run passes 28 checks, among them frozen,
equivalence (against the patched RTL's netlist), gate-level simulation,
routing, drc, LVS and slack (setup +17.8 ps at SS, hold +1.4 ps at FF). IR is
open as the release's tool row, and the `nets_rerouted` goal fails: the whole
route changes the wires of 28,327 nets against the 4,400 that the plan allowed
for a route that keeps the released wires. Such a route first finished in a
fifth form, with access points added where released wires meet their pins. It
changed 7,217 nets, since the router rips up released nets at the markers that
the new nets leave among them, and its sign-off fails on 18 slew misses on one
crossbar net that the swap stage cannot mend. It is the stage's `ECO_ROUTE=kept` option,
not yet run to the end as committed. A sixth form holds the released wires as
wire type `FIXED`, which the router does not rip up, and leaves free only the
released nets that it could not route around (`ECO_ROUTE=held`). Routed in
passes of twelve router iterations, each freeing the held nets in the markers
left, it came down to 6 markers at four places in the collector, none of them
with a held net, in its third and last pass, with at most 4,354 nets able to
change, and so it does not finish clean. The whole route
stays the default (run records "Release 1.1: the ECO routed whole", "Release
1.1: a route that keeps released wires, fifth form", "Release 1.1: the ECO
routed with the released wires held" and "Release 1.1: the held route in
passes"). The miss is listed in `signoff/pending`
with the stage's figure. The
fourth whole run built the ECO with `make signoff` from a clean checkout, and
its routed database is byte for byte the one first routed by hand with the
same script. The project's scripts pass on the ECO'd top (scan, IR split, flat
timing, port budgets, clock report, outline).

| Figure of the ECO | Goal | Measured |
|---|---|---|
| cells added | at most 1,400 | 1,350 (887 logic, 144 registers, 319 buffers) |
| cells removed | | 40, which fed only the old D pins |
| cells moved | 0 | 0 |
| cells resized | | 16 (threshold-voltage swaps) |
| nets rerouted | at most 4,400 | 28,327 (missed, whole route); 7,217 with `ECO_ROUTE=kept`, whose swaps leave 18 slew misses; at most 4,354 with `ECO_ROUTE=held`, whose route does not finish clean (6 markers in its third pass) |
| setup, hold | not negative | +17.8 ps at SS, +1.4 ps at FF |
| power | | 378.30 mW (release 1.0 377.94 mW) |

## What is closed and what is open

Closed:

- specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`, with
  the tile's pin order and port budgets), reference model (`model/`, 154
  tests);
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
- the flow's ECO stage times the top's legs against the tile's port budgets,
  and the port budgets hold in all eight placements;
- the tile: built to the per-group budgets in a whole run, GDS, SIGNOFF PASS,
  release PASS;
- the top: built against that tile in the same run, GDS, every sign-off check
  but IR; flat timing across both levels, the top's clock tree, and the IR
  drop split between the levels.

Open:

- IR at the top, a tool row in `signoff/pending`: the sign-off analysis lumps
  each tile's current on one row of nodes, and `scripts/ir_drop.tcl` stands in;
- the top's detailed route takes about 100 minutes of a whole run of about
  four hours. Its first iteration leaves about 24,000 markers, most of them on
  M2. The 6,367 left after the second all lie in the spine, 60% of them in
  the collector's part, where cells are 64 to 82% dense (run record "Third
  whole run"). That cause was not worked on;
- the top's hold margin at FF is 0.2 ps, thin against the view-to-flat
  difference, though flat timing passes;
- release 1.1: the ECO's route changes the wires of 28,327 nets against the
  goal of 4,400. Special nets left rule misses, routed nets stopped the router
  on DRT-1231, and freeing every net that can meet that error left more
  markers than the whole route. With access points at the released wires'
  landings, a route that keeps them finished with 7,217 nets changed, still
  over the goal, and left 18 slew misses on the crossbar net
  `u_xbar/net12218`, whose SLVT driver has no faster twin of its outline, so
  that sign-off's electrical check fails on it. A second route on that routed
  ECO, after a trial split of the net's loads, began with 1,482 markers for
  three new nets and was stopped. Held as wire type `FIXED`, with the released
  nets in lasting markers freed pass by pass, a route would stay within the
  goal, but after three passes 6 markers stay at four places in the
  collector, none of them with a held net, which only the router's
  stubborn-tiles iterations could move (they need up to 37 GB at 12 threads on this
  top, and 47 GB or more with 75 markers); access at the freed nets' released
  landings, without offering it at other cells of the same class, was not
  tried. Whole, kept and held routes are three different attempts at the
  goal, and it stays listed with the kept route's 7,217 as its best figure. One control mutant (the
  release's credit reset of lane 2) survives in the ECO's draw, unobservable
  at the ports under the specified reset length.

## Using the repository

Tools: OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), Python 3 with pytest, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

The test command, which CI runs:

    make ci

It runs the model tests, `make latency`, `make xcheck`, the unit benches,
`signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`
on both levels and on the release 1.1 ECO's configuration (with the model tests
of its patched copy), the tile flow through global placement with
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
    make signoff-eco         # only the ECO's part of it, on levels that make signoff left in build/ (not yet run through)
    make port-budgets        # the top's leg at every tile pin of the eight copies, SS and FF
    make eco-sources         # the release 1.1 patch applied to a copy of the sources, build/eco
    make top-eco             # the ECO on the routed top, its GDS and views, build/srm_top_eco
    make top-eco ECO_ROUTE=kept  # the same with the released wires kept (not the release's route)
    make top-eco ECO_ROUTE=held  # the same with the released wires held as FIXED, in passes (none finished clean)
    make top-eco-picture     # the collector's part of the ECO'd top, new cells in colour
    make handoff             # every view of both levels and of the ECO into build/handoff with checksums
    make engine-picture      # the picture above, from the top's final DEF

A stage is redone when the content of its inputs changes. `THREADS` (default
4) is pinned so that runs repeat. `TILE_VIEWS=FOLDER` builds the top against
tile views kept elsewhere, which nothing then rebuilds. `make signoff` rebuilds
both levels from a clean checkout and takes hours, so it runs outside CI. The
ECO's whole route alone took 2 h 27 min at `THREADS=8` and 2 h 15 min at
`THREADS=12`, with the same result, and the driver gives the ECO's build six
hours. The fourth whole run took 7 h 14 min at `THREADS=12`.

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
| `eco/` | the release 1.1 patch of the RTL, model and testbench |
| `signoff/` | sign-off configurations (the tile, the top and the top's ECO), locked limits, bump feed points and open items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run records and layout pictures |
