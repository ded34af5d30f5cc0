# Sugarbird-SRM

Sugarbird-SRM is the sparse-row merge engine of a sparse inference accelerator,
built in ASAP7 at 937.5 MHz. It multiplies sparse activation rows (BF16, in
compressed sparse row form) by sparse weight rows held in its own eight banks,
and returns one merged output row, sorted by column with equal columns summed
in FP32 and rounded to BF16, for every activation row. Eight hardened merge
tiles (`srm_tile`, seven SRAM macros each) sit in two mirrored rows around a
spine (`srm_top`) that holds the dispatcher, an 8x8 crossbar, the refill path,
the result collector and a configuration ring.

![Placed top level](runs/images/srm_top_placed.png)

The design is **not signed off**. The RTL, testbench and flow are complete at
full size and both levels are placed; clock trees, routing, GDS and the full
sign-off run come next.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1,066.7 ps) at SS, 5% OCV | placed WNS 0.00 ps at both levels; after global route -38.3 ps (tile) and -38.8 ps (top), ideal clocks | tile and top placement (e273db8) |
| Throughput | 8 products a cycle, goal 7,600 per 1,000 cycles | 7,987 | bench `workload` (0a2a524) |
| Throughput with full-rate refill | recorded | 8,000 | bench `workload_refill` (0a2a524) |
| Multi-pass workload | goal 1,800 (bound 2,415) | 1,862 | bench `multipass` (0a2a524) |
| Fetch latency, every tile-bank pair | at most 9 cycles | 7 cycles, all 64 pairs | `make latency` (fec8573) |
| Refill to the farthest bank | at most 5 cycles | 3 cycles, every bank SRAM | `make latency` (fec8573) |
| Tile size | about 22,000 cells | 38,447 cells at RADIX 8 | synthesis (e273db8) |
| Top size | about 16,000 cells | 33,862 cells | synthesis (e273db8) |
| SLVT share | at most 35% per level | 14.4% tile, 13.1% top at synthesis; not measured after repair | synthesis (e273db8) |
| Tile starting utilization | 53%, near square | 52.9%, 133.97 x 134.19 um | tile placement (e273db8) |
| Top outline | about 1.8:1 | 578.88 x 332.10 um (1.74:1) | top placement (e273db8) |
| Channels between tiles | at most 10 um | 9.98 um | top placement (e273db8) |
| Spine routing | no overflow | 0 overflowed cells at global route | top placement (e273db8) |
| Layers | tile M1-M5, top to M7, M8-M9 power | set in the flow; checked on routed wires later | not yet routed |
| Static IR drop | 3% per rail (2% top, 1% tile) | not measured | open |
| Hold at FF | met | not judged before the clock tree | open |

Figures come from the run records in `runs/`, which name the commit of each
run. The throughput goal is held by `signoff run` through the locked limits.

## What is closed and what is open

Closed in this round:

- specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), reference model (`model/`, 153 tests);
- the whole RTL at full size, all 56 macros instantiated, clock gating throughout,
  scan ports declared;
- the self-checking top-level testbench (ten runs), passing at both levels, with
  mutants caught above the bars at both levels;
- latency and four-state simulations, unit benches of the merger, tile and top;
- constraints by level and mode, sign-off configurations of both levels;
- the tile placed and globally routed, the top placed and globally routed with
  no overflow in the spine.

Open:

- `RADIX`: the rule of the plan (the tile count nearest 22,000) points to 4
  (26,617 cells). The RTL passes its unit benches at 4, but the interface,
  testbench and case files are still at 8, so the design stays at 8 for now.
- Two surviving tile mutants: a redundant bound in the sequencer's planning scan
  and the merger's queue-read round robin, which changes no stated output.
- The eight per-tile reset registers in the spine are merged into one by
  synthesis.
- Clock trees, routing, GDS, scan shift simulation, flat timing, coverage, IR
  drop and the full sign-off of both levels.

## Using the repository

Tools: OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), Python 3 with pytest, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

The test command, which CI runs:

    make ci

It runs the model tests, `make latency`, `make xcheck`, `signoff run --only
lock,design,bench` and `--only mutants` on both levels, the tile flow through
global placement with `scripts/check_floorplan.py`, and `signoff run --early`
on the placed tile and the synthesized top. It ends on a line of counts.

The flow is staged under make, one database a stage under `build/<level>/`:

    make tile-place          # synthesis, floorplan, power grid, scan, placement
    make tile-grt            # global route of the tile
    make top-grt             # tile views, then the top through global route

A stage is redone when the content of its inputs changes. `THREADS` (default
4) is pinned so that runs repeat.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `models/` | behavioural models of the SRAM and register-file macros |
| `tb/` | top-level testbench and its reference model |
| `model/` | Python reference model and the generator of the floating-point cases |
| `tests/` | model tests, case files, unit benches, latency and four-state simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD stages, floorplan, pin and scan scripts |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | plan, interface, design review |
| `runs/` | run records and layout pictures |
