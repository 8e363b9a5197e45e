# YEADON-SSB

YEADON-SSB is the stencil streaming buffer of a seismic-imaging accelerator that
runs finite-difference wave propagation for reverse-time migration. It takes
compressed wavefield blocks from eight memory pseudo-channels, checks their
SEC-DED ECC, decompresses them to FP32 and streams 2048-bit windows to the
stencil engine, keeping halo planes for a radius-4 stencil and staging
checkpoint snapshots for the NoC. It is built in ASAP7 at 1.0625 GHz (SS,
0.63 V, 100 C) as a top level, `yeadon_ssb`, with eight hardened lane
partitions, `ssb_lane`, and 52 SRAM macros.

![yeadon_ssb, release run of 0543c15](runs/yeadon_ssb_T24.png)

The routed top of the release run of 0543c15 (run T24, after its routed ECO
and the ECO's mending round): the eight lanes in the row at the south, the
halo and staging SRAMs above them, cells coloured by unit. The design is
**not signed off**. The lane passed signoff in that release run (run L13);
the top's signoff of T24 ended SIGNOFF FAIL with 25 checks passed: slack,
electrical (3 slew pins at SS) and clocks (port skew of clk_core) are not
met (`runs/release_run_0543c15.rst`). The later release run of aa62a1c
passed the lane again (L14) but stopped in the top's ECO (T25), and its
resumed run at 312eab2 (T26, on T25's routed top) passed the lane again
(L15) and reached the ECO's mending round, whose last route stopped on
DRT-1231 in each of its three attempts; so T24 is still the last top that signoff judged
(`runs/release_run_aa62a1c.rst`, `runs/release_run_312eab2.rst`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| subvolume time, back-to-back | 544 core cycles a frame on average: `n` frames within `544n + 2(Lmax - Lmin)` | met: 544 at RTL at the bench's seed 1, 542 at gate level; at seeds 1 to 20, 200 frames a mean of 16.0 cycles under their bounds, single W = 16 frames 542 to 546, and no run of consecutive frames more than 2 cycles over its bounds | bench, af82242; L10b, fd377fd; `make workload-seeds`, dea4775 |
| fabric-to-halo latency | at most 20 core cycles | 12 | L9, aef9e5e (bench) |
| replay cost | 129 cycles added | 641-cycle frame | L9, aef9e5e (bench) |
| checkpoint drain | 4096 `clk_ckpt` cycles | 4096 | L9, aef9e5e (bench) |
| coverage | 90% of lines and branches | top 99.6% and 99.1%; lane 100% and 100% | T11s, dd84938; 0ecb117 |
| mutants | 26 of 30, 14 of 20 in control | top 27 and 18 (survivors 7, 14 and 15 without a port-level test; control 100, which `make sec-saturation` catches outside signoff, and control 110, which breaks no bound that the specification states; reasons in `runs/history.rst`); lane 28 and 19 | 6b5f927 (main's RTL since 68a54ad); 0ecb117 |
| setup and hold, SS and FF, both modes | no violation | lane setup +11.85 ps, hold +11.2 ps (L13, as L11 and L12); top setup -15.1 ps at SS on 3 endpoints, hold -34.8 ps at FF on 354, -24.9 ps at TT on 106, -9.2 ps at SS on 34 (signoff of T24); T23 read -0.5 ps and -10.2 ps | L13 and T24, release run of 0543c15 |
| top placed WNS | within 5% of 0.941 ns (-47 ps) | -11.9 ps | T4p, de9869a |
| lane utilization | 56% | 55.1% | L10b, fd377fd |
| outlines | lane 1:2, top 2:1, channels at most 10 um | lane 64.80 x 129.60 um, top 585.36 x 292.68 um, widest channel 8.06 um | T11s, dd84938 |
| SLVT share | at most 28% of cells | lane 8.7% (L10b), top 4.8%, whole 8.8% (T11s) | L10b, fd377fd; T11s, dd84938 |
| clock skew | 100 ps | lane 52.0 ps (L10b); top 229.6 ps (own check of T24); signoff's port skew of clk_core 56.6 ps against 47.05 ps (T24) | L10b, fd377fd; T24, release run of 0543c15 |
| insertion delay | 600 ps clk_core, 700 ps divided | lane 261.5 ps (L10b); top 684.3 ps (own check of T24) | L10b, fd377fd; T24, release run of 0543c15 |
| crossing offset | 60 ps | lane 30.8 ps (L10b); top 126.1 ps (own check of T24) | L10b, fd377fd; T24, release run of 0543c15 |
| static IR drop | 1% lane, 2% top | lane 0.73% (L12); top 1.93% on VDD and 1.94% on VSS (T24, after the mending round's rail-feed moves; 2.0109% on VDD in T23 without them) | L12, release run of 79d1e4c; T24, release run of 0543c15 |
| DRC, LVS | clean | lane pass (L13); top pass (T24: DRC as signoff draws its windows, LVS, routing) | L13 and T24, release run of 0543c15 |

Runs and commits are those of the run table in `runs/README.rst`, and each
figure is in the run's record or in `runs/signoff.csv`. The macro views are typical-only, so every timing figure that rests on
them is an estimate. The release run will refresh the table. Figures of
earlier runs are kept in `runs/history.rst`.

## Size

| level | tracker entries | synthesized | placed | routed |
|---|---|---|---|---|
| `ssb_lane` | 48 | 18,550 (L10) | 18,555 and 1,565 taps (L7's placement, under L8 and L9) | 20,648 and 1,565 taps (L9) |
| `yeadon_ssb` | none | 35,666 (T4, and T13 the same) | 43,574 and 14,441 taps (T13) | 53,704 and 14,441 taps (T13) |

Counts are standard cells without fill and decap, read from each run's
synthesis report, record or database. Besides taps, the eight lanes and the top
hold 192,014 cells placed and 218,888 routed, against the specification's
estimate of about 196,000 placed cells.

The 52 macros are 32 `fakeregfile_128x64` (the prefetch queue, four in each
lane), 16 `fakeram_256x128` (the halo store) and 4 `fakeram_256x128`
(checkpoint staging).

## Tools

The project needs the tools of the `chip` machine image: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
and Python 3. `make model` also needs Debian's `rumur`. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs `signoff lock`,
the reference model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at the top and `--only
lock,design,bench,coverage` at the lane, the four-state reset check and the
reset check from power-up states, the lane's placement with its floorplan
check and `signoff run --early`, and the top's synthesis with its early
signoff. Its steps run in three groups side by side, each held to its own
cores by `taskset`, with a log for each in build/ci. From a clean clone of
b0a4a66 with an empty HOME, beside two other runs, `.ci/run` passed all
eleven steps in 20 minutes (1,200 s). Earlier CI times are in
`runs/history.rst`.

| command | does |
|---|---|
| `make signoff` | the release run: both levels to GDS through their routed ECOs, `signoff run` at both levels, the own checks; `RESUME=1` continues one that a session's end stopped |
| `make lane-views`, `make top-eco` | a level to its final views or database (stage targets in `doc/flow.rst`) |
| `make own-checks`, `make own-tests` | the own checks through the hierarchy, and each of them failing on a bad input |
| `make handoff`, `make handoff-readback` | the hand-off views and their read-back |
| `make bench`, `make model` | the bench alone; the Murphi models (outside CI) |
| `make workload-seeds`, `make sec-saturation`, `make assertions` | outside CI: the workload at seeds 1 to 20 (its verdict holds each frame to 544, which is stricter than the interface's bound, and fails at the 9 seeds with a frame of 545 or 546), the corrected-error count past 65,535, each concurrent assertion on a one-line mutant |

`doc/flow.rst` gives the stages, the global-route judge, the routed ECOs, what
a resumed release run keeps, and the hand-off views.

## Closed and open

Closed:

- The RTL of both levels is at full size and frozen (de9869a). Changes since
  then, each for a named report: the clock unit's reset (1232cd9, a failing
  gate-level test), the stencil skid and checkpoint capture registers
  (7c83c23, setup paths of runs T11s and T13), the forwarded clocks
  (7de3a1f, design review R2-2), the stencil port slots and the checkpoint
  quarter register (af82242, paths of run T15), a core reset copy for
  each lane with the checkpoint port's load decision in groups (dc10cb9,
  paths of run T16), the checkpoint quarter by lane column (2856ac8, run
  T18), the halo store's port from flops beside the banks (0209964, run
  T19), the checkpoint relay register with the beat selects per 64-bit
  slice (70d1f96, run T20), and two repairs at the top's ports (a0c790b): a
  memory-side abort of a draining snapshot leaves the staging store on a
  beat boundary, so every transfer carries its own beat's poison, and an APB
  access met by a core reset completes once with its own response.
- The lane ended `SIGNOFF PASS` with 28 checks passed, gate-level
  simulation included, in the release run of 2dd319d (run L11, setup +11.85
  ps, hold +11.2 ps), as in the development run L10b, whose own checks pass
  7 of 7.
- The top reaches GDS on the frozen outline in the release run (T22): a
  detailed route of 66 minutes with no violation, and a routed ECO that
  routes only the nets that it changed (58 minutes, no violation). Run T11s
  routed clean and passed DRC and LVS in a whole signoff run.
- The top's power is measured (537.8 mW on T24) and passes.
- The top's global-route judge times one corner a session (6b39197), and the
  top's clk_mem registers, the reference of every fabric budget, follow the
  lanes' clk_mem registers within 3 ps at FF and 15 ps at SS (T19c), where
  they were 51 ps early at FF (T19).

Open, each with its figure in `signoff/pending`:

- the top's timing: after the routed ECO and its mending round in the
  release run of 0543c15 (T24, with the SRAM macros' checks derated by
  10%) the top's signoff reads setup -15.1 ps at SS (3 endpoints) and hold
  -34.8 ps at FF (354 endpoints), -24.9 ps at TT and -9.2 ps at SS; the
  round moved clock buffers onto their rails' feeds and repaired on the
  old extraction of their nets, so its repairs missed the new clock
  arrivals; 22 SRAM inputs miss the derated hold at FF (-12.4 ps, flow
  timing of the final database); the fabric inputs pass at both corners
  since the top's clk_mem pads follow the lanes' tree (7f37cfa),
- the top's electrical check: 3 slew pins at SS (375.3 ps against 320 ps)
  on one net to which the round's FF session added a hold buffer,
- the top's clocks: the port skew of clk_core, 56.6 ps against 47.05 ps at
  SS on 366 of 4,128 port registers, after the round split 25 clock leaves
  and moved 13 clock buffers (since 312eab2 the round sets the output slot
  gates' pads again on its clock route's extraction, where T26 showed the
  `g_output[7]` slot registers about 63 ps before the mean at SS before
  the pads and within 24 ps, estimated, after them; not yet judged by
  signoff); the register clock pin slew passes (55.3 ps
  at SS in the flow's check); the own checks' skew (229.6 ps), insertion
  delay (684.3 ps) and crossing offset (126.1 ps) of T24 fail,
- the forwarded clocks' port timing, which the locked port budgets cannot
  express,
- a release run that ends with both levels signed off: the release runs of
  2dd319d, 79d1e4c and 0543c15 passed the lane (L11 to L13) and took the
  top through its ECO to GDS (T22 to T24), each with the top's signoff not
  passed; the release run of aa62a1c, from an empty build, passed the lane
  again (L14) and routed the top (T25) with no violation, but its ECO,
  which made the clock cells' changes in the ECO's own clock step and
  timed them on placement estimates, stopped at the buffer limit at FF, so
  T25 has no GDS and no signoff; e84d76f returns to the mending round of
  T24's commit, and its resumed run at 312eab2 (T26) ran the ECO and the
  round's SS session (clock changes routed in 58 min and extracted before
  the repairs), but the round's FF route stopped on DRT-1231 (a pin
  without access point, each time on another flop pin) in all three of
  its attempts, about an hour each, so T26 has no GDS and no signoff
  (`runs/release_run_*.rst`),
- a release run within one session: from an empty build it takes about
  nine hours here (the lane 69 minutes and the top to its ECO 2 h 33 min
  in the release run of aa62a1c; the ECO and its mending round about four
  and a half hours, from the sessions of T22 to T24, with three routes of
  the top at about an hour each whatever they change; the top's signoff
  about an hour), longer than a session when the machine is replaced;
  `runs/eco_route_cost.rst` shows why each route of an ECO costs most of a
  whole route.

Known weaknesses that are not on that list are at the end of
`runs/history.rst`. The notes for the accelerator's top-level team are in
`doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports, registers, outcomes), `flow.rst`, `integration.rst`, `design_review.rst`, `model.rst` |
| `rtl/` | SystemVerilog, one module per file; `ssb_lane.f` and `yeadon_ssb.f` list them in order; `rtl/sim/` holds the behavioural model of `fakeregfile_128x64` |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the Murphi models of the lane protocol |
| `tests/cases/` | vectors that the reference model writes for the bench, with their generator |
| `tests/fourstate/`, `tests/reset_start/` | four-state reset check and the clock unit's resets from forced power-up states, in Icarus |
| `tests/assertions/`, `tests/own/`, `tests/tracker_rate/`, `tests/sec_saturation/` | assertion mutants, the own checks' bad inputs, the workload at other tracker sizes, the corrected-error count past its limit |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: floorplan, pins, power grid, scan |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records, history and layout pictures |
