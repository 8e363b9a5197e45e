# YEADON-SSB

YEADON-SSB is the stencil streaming buffer of a seismic-imaging accelerator that
runs finite-difference wave propagation for reverse-time migration. It takes
compressed wavefield blocks from eight memory pseudo-channels, checks their
SEC-DED ECC, decompresses them to FP32 and streams 2048-bit windows to the
stencil engine, keeping halo planes for a radius-4 stencil and staging
checkpoint snapshots for the NoC. It is built in ASAP7 at 1.0625 GHz (SS,
0.63 V, 100 C) as a top level, `yeadon_ssb`, with eight hardened lane
partitions, `ssb_lane`, and 52 SRAM macros.

![ssb_lane after placement](runs/ssb_lane_placed.png)

The picture is the lane partition after global and detailed placement (run L1),
with cells coloured by unit. The design is **not signed off**: the first
full pass to GDS has not been run yet.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| subvolume time, back-to-back | at most 544 core cycles | 541 to 554 over seeds; the run failed on a bench tag limit at this commit | bench `test=workload`, not yet a clean run |
| fabric-to-halo latency | at most 20 core cycles | 12 core cycles | bench `test=latency` (signoff bench run on the RTL of 370f073) |
| replay cost | 129 cycles added (interface) | 641-cycle frame | bench `test=replay` |
| checkpoint drain | 4096 `clk_ckpt` cycles | 4096 | bench `test=checkpoint` |
| clock | 0.941 ns at SS | lane placed WNS +84.1 ps (ideal clocks) | run L1 |
| lane utilization | 56% | 55.0% placed | run L1 |
| lane outline | 1:2 | 62.64 x 125.28 um | run L1 |
| top outline | 2:1, lanes in a row, channels at most 10 um | 568.08 x 284.04 um, 7.92 to 8.06 um channels | run T3 |
| top placed WNS | within 5% of 0.941 ns (-47 ps) | -33.2 ps (stand-in lane abstract, estimate) | run T2 |
| SLVT share | at most 28% of cells | 6.8% in the lane | run L1 |
| skew, insertion, crossing offset | 100 ps, 600/700 ps, 60 ps | top: lanes 45 to 68 ps after the top, 622 ps insertion, 66 ps lane offset (lane abstract, before routing, estimate) | run T3 |
| static IR drop | 1% lane, 2% top | not measured | |
| setup and hold at SS and FF, both modes | no violation | not measured after routing | |
| DRC, LVS | clean | not run | |

Figures come from the commits named in `runs/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports, registers, outcomes), `design_review.rst`, `model.rst` |
| `rtl/` | SystemVerilog, one module per file; `ssb_lane.f` and `yeadon_ssb.f` list them in order; `rtl/sim/` holds the behavioural model of `fakeregfile_128x64` |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the Murphi models of the lane protocol |
| `tests/cases/` | vectors that the reference model writes for the bench, with their generator |
| `tests/fourstate/` | four-state reset check in Icarus |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: floorplan, pins, power grid, scan |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table, run records, layout pictures |

## Tools

The project needs the tools of the `chip` machine image: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
and Python 3. `make model` also needs Debian's `rumur`. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs:

- `signoff lock` and the reference model's self-test,
- `signoff run --only lock,design,bench` at both levels,
- the four-state reset check (`make fourstate`),
- the lane flow through placement (`make lane-place`), the floorplan and scan
  check on it (`make lane-check`) and `signoff run --early` on it
  (`make lane-early`),
- the top's synthesis and `signoff run --early` on its netlist.

Other targets: `make model` (Murphi, outside CI), `make bench`,
`make lane-report` (placed slack and counts).

`make own-checks` runs the project's own checks (flat timing, clock skew, insertion delay, crossing offset, utilization and outlines, SLVT share, scan flush) on the final results of both levels, and `make own-tests` shows each of them failing on a bad input.

## Status

Open items stand in `signoff/pending`. This is the trial netlist: the RTL of
both levels is at full size and both levels place on their designed
floorplans, but no clock tree, routing or GDS has been made, so nothing is
signed off.

- The bench was still being completed at this commit. Its runs of the RTL of
  370f073 passed for latency, checkpoint, ecc, backpressure, the four reset
  runs and protocol; workload failed on a tag limit of the bench (fixed in
  this commit, not rerun) and replay failed on the attribution of the replay's
  turn-around cycle to the preceding frame. The whole bench is therefore one
  pending row for each level.
- Mutants and coverage are not yet in CI, since the bench does not yet pass.
- The bench's Verilator build takes about 25 minutes, most of it compiling
  the testbench's own C++, so `make ci` runs well over its 20-minute aim.
