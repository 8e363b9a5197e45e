Project history
===============

Picture and summary
-------------------

.. image:: yeadon_ssb_final.png

The picture is the routed top on the frozen outline (run T11s, L8's lanes),
with cells coloured by unit: the eight lanes in the row at the south, the
halo and staging SRAMs above them (runs/ssb_lane_final.png shows a lane). The design is
**not signed off**. The first release run (``make signoff`` from a clean
checkout of da8267a, runs/release_run_da8267a.rst) took the lane on its
frozen outline to GDS and a whole ``signoff run`` (run L4, SIGNOFF FAIL, 19
checks passed, DRC and LVS among them), and stopped the top at its global
route on a pin placement bug that has since been fixed. The routed top of
run T4 (the outline before the freeze) has since had a whole ``signoff run``:
SIGNOFF FAIL with 22 checks passed, DRC and LVS among them
(runs/top_routed_T4.rst). Run T11s took the top on the frozen outline to
GDS on the lane views of run L8 (runs/top_clock_T11.rst).
RTL freeze is declared in de9869a (see Status).

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - from
   * - subvolume time, back-to-back
     - at most 544 core cycles
     - 543
     - bench ``test=workload``, RTL of de9869a
   * - fabric-to-halo latency
     - at most 20 core cycles
     - 12 core cycles
     - bench ``test=latency``, de9869a
   * - replay cost
     - 129 cycles added (interface)
     - 641-cycle frame
     - bench ``test=replay``, de9869a
   * - checkpoint drain
     - 4096 ``clk_ckpt`` cycles
     - 4096
     - bench ``test=checkpoint``, de9869a
   * - coverage
     - 90% of lines and branches
     - top 99.61% and 99.09% (de9869a), lane 100% and 100% (0ecb117)
     - signoff coverage
   * - mutants
     - 26 of 30, 14 of 20 in control
     - top 28 and 18 (de9869a), lane 28 and 19 (0ecb117)
     - signoff mutants
   * - clock
     - 0.941 ns at SS
     - lane setup -35.7 ps at registers, hold -113.4 ps (L4 signoff, no repair after the tree); top -11.9 ps placed (T4p), -54.3 ps after the tree and repair (T4)
     - L4 signoff, runs T4p, T4
   * - lane utilization
     - 56%
     - 54.1% final on the frozen outline, before any ECO (run L4)
     - run L4
   * - lane outline
     - 1:2
     - 64.80 x 129.60 um, frozen
     - run L4
   * - top outline
     - 2:1, lanes in a row, channels at most 10 um
     - 585.36 x 292.68 um frozen, placed in the release run; 568.08 x 284.04 um in run T4
     - release run of da8267a, run T4
   * - top placed WNS
     - within 5% of 0.941 ns (-47 ps)
     - -11.9 ps
     - run T4p
   * - SLVT share
     - at most 28% of cells
     - lane 6.2% (L4), 10.2% with SLVT clock trees (L7); top 2.8% (T4p)
     - runs L4, L7, T4p
   * - skew, insertion
     - 100 ps, 600/700 ps
     - lane skew 74.2 ps clk_core and 48.7 ps clk_mem, insertion 325.8 ps (own checks, L8), clk_core skew 56.6 ps and insertion 306.6 ps (L9); top on the routed T11s (own checks): clk_core skew 178.9 ps, insertion 722.2 ps; at global route (estimate), lanes level after the balance: registers 656.4 to 743.2 ps with double-spacing upper nets (T11s), 507.0 to 577.2 ps with wide ones (trial T11c, not routable yet); top port skew 125 ps against signoff's 47 ps (T4 signoff)
     - L8, L9, runs T11s, T11c, T4
   * - crossing offset
     - 60 ps
     - lane 87.9 ps (L4), 79.8 ps (L7), 56.7 ps at SS and 45.7 ps at FF (L8, passes), 52.2 ps and 43.7 ps (L9), own check; at the top the lanes' clk_mem registers come 45 ps after their clk_core ones on L7's views (T9 tree, estimate), whose clk_mem pin is 28.1 fF against L8's 1.43 fF
     - runs L4, L7, L8, T9
   * - static IR drop
     - 1% lane, 2% top
     - lane 1.18% VDD, 1.02% VSS (L4 signoff), 0.73% and 0.69% with denser M5 over the queue macros (L7 signoff); top not measured (T4's workload failed on scan_out)
     - L4, L7 signoff
   * - setup and hold at SS and FF, both modes
     - no violation
     - lane: setup -35.7 ps, hold -113.4 ps (L4 signoff); after the ECO setup met, hold -5.6 ps at FF on 5 endpoints (L7 signoff) and -28.0 ps on 57 (L8 signoff), hold +12.7 ps at FF and no slew pin over the limit (L9 signoff, slack and electrical pass); top: setup -220.8 ps, hold -65.1 ps (T4 signoff); setup -164.7 ps at SS, hold -60.7 ps at FF (T11s development signoff)
     - L4, L7, L8, L9, T4 signoff, run T11s
   * - DRC, LVS
     - clean
     - lane: DRC, LVS and routing pass in signoff (L4, L8), one M4 short after the ECO in L7; top: DRC and LVS pass (T4 signoff, DRC on 331 of 1,653 windows; T11s development signoff, DRC on 354 of 1,770 windows)
     - L4, L8, T4, T11s signoff

Figures come from the commits and runs named in ``runs/README.rst``. The macro
views are typical-only, so every timing figure that rests on them is an
estimate.

Assertions
----------

``make assertions`` shows that the bench evaluates the RTL's four concurrent
assertions with signoff's own Verilator options, and that each stops its
bench test when one line of the RTL is broken (write gate, row read once,
completion within the boundary, divided gates closed while stopped). It
builds five benches and takes about 40 minutes, so it is not in CI. On the
RTL and bench of f1f0a10, and again on 1232cd9 after the clock unit's
change, every clean test passed and every mutant stopped on its own
assertion (4 seen, 0 not seen). The ``row_read_once`` mutant reads the
landing row a second time. The earlier one read past the completion pointer,
which takes the unwritten row 0 as the power-on reset ends, while the bench
still holds the assertions off, so the bench's data check stopped it first.
No assertion watches that window, so only the data checks cover reads made
during it.

Status
------

Open items stand in ``signoff/pending``. The RTL of both levels is at full size
and passes its bench, with coverage and mutants, in CI. The second review's
six cases are each covered by a bench test (design review R2-1 to R2-6). Five
failed on the RTL of e3b2cfb and were fixed, one was already handled, and the
forwarded clocks of R2-2 are specified but not built.

RTL freeze is declared at de9869a. The RTL changes that run T3 called for
have landed: ``sten_ready`` now reaches only the last gate of the window's
next-state logic, the checkpoint write gate's enable comes from flops, and
each lane's memory reset has its own release flop. Placed on the lane
abstract, the top's WNS at SS is -11.9 ps (run T4p). From here on an RTL
change needs a reason from a report, a review or a failing test.

One RTL change has been made since the freeze, for a failing test. The
gate-level simulation of run T11s's final netlist failed every test from
one random start (seed 3) with "fab7 offers or accepts a transfer while
fab7_rst_n is low". The clock unit stopped its divider as soon as the last
stage of each release register was low. From a power-up state with an
earlier stage high, no clk_mem edge came during the reset, and the lanes
were released after one clk_mem edge, before their own flops had been
reset. The divider now stops only once every stage of the memory and
checkpoint release registers and every lane copy is low. `make
reset-start` starts the clock unit from twelve power-up states and checks
that every reset is held across two edges of its own clock. On the RTL
before the change it fails on five of them (the lanes' and the memory
reset on two, the checkpoint reset on three), and it passes on the
changed RTL. The change adds eight paths from the lane copies into the
divider. On the global route of run T14 (this RTL, wide upper clock nets,
L9's lanes) they have +579.1 ps of setup slack at SS or more.

The outlines of the freeze come from run L3's global route: 3,318 um2 of
cells, 56.9% of the free core of the 62.64 x 125.28 um lane. The smallest
1:2 outline on the 2.16 um grid that keeps 56% is 64.80 x 129.60 um, and
the lane row then gives a 2:1 top of 585.36 x 292.68 um. Both are in the
flow's settings since da8267a. On the frozen outline the lane is at 54.1%
after routing without repair (run L4) and 54.5% after its ECO (run L5).

The first full pass:

- The first release run (``make signoff`` on a clean checkout of da8267a,
  runs/release_run_da8267a.rst) took the lane to GDS on the frozen outline
  in 64 minutes (run L4, detailed route clean in 27 minutes) and through a
  whole signoff run: SIGNOFF FAIL with 19 checks passed, DRC, LVS, gatesim
  and power among them, and slack, clocks, electrical and ir open. The top
  stopped at its global route (GRT-0080), because Tcl spaced the west pins
  as whole numbers on the new outline. That is fixed, and run T5 repeats
  the top on the frozen outline.
- The lane's ECO stage (``make lane-eco``, run L5 on L4's routed lane) sizes
  the gates of the slow gated trees, repairs slew, setup and hold one corner
  a session and routes the lane again. Before the re-route it read setup
  +15.9 ps and hold +10.1 ps at SS. After it the fast corner reads hold
  -11.2 ps, because the nets that the repair changed had no wire in its
  estimate.
- The top of run T4 (frozen RTL, outline of this pass, lanes of run L3) was
  routed past the judge to GDS: detailed route clean after 2 hours 24
  minutes, 1,228,600 um of wire (runs/top_routed_T4.rst). Its first signoff
  run with a layout was stopped before it finished. Of the checks
  that did, slack failed (setup -220.8 ps, hold -65.1 ps), electrical failed
  on an unbuffered ``scan_en`` (262 ns slew), gatesim, power and ir failed
  on scan outputs that predate the chain-end gates, and structure and
  crossings failed on entries that have since been added.
- On the routed lane views the top's registers came at 697 ps against
  600 ps (run T5), because the lane's own insertion was 323 ps and the
  trunk took 364 ps to the lane clock pins.
- The whole signoff run of T4 (runs/top_routed_T4.rst) ended SIGNOFF FAIL
  with 22 checks passed, DRC, LVS, structure and crossings among them. It
  failed slack, clocks (port skew 125 ps), electrical (the unbuffered
  ``scan_en``), gatesim, power and ir (scan outputs without the chain-end
  gates) and levels.
- The top's own checks ran for the first time on a routed top (T4 with
  L3's lanes): insertion 776 ps, clk_core skew 625 ps, crossing offset
  443 ps, flat hold -401.8 ps in shift at SS, and outline and SLVT share
  within their limits, and the scan flush of all 128 chains passed
  (runs/top_routed_T4.rst).
- The flows now read ``flow.sdc`` with ``scan_en`` free, and signoff's func
  mode holds it low (``test_controls.sdc``) at both levels. Run T6's
  placement gave the enable a buffer tree of 299 nets.
- Clock trees are built from SLVT buffers at both levels. In run L7 the
  lane's insertion in its slow view fell from 294 to 233 ps and its skew
  from 129.7 to 74.4 ps, which passes, while its crossing offset (79.8 ps)
  still fails. L7's development signoff run (runs/lane_slvt_L7.rst) met
  setup everywhere, missed hold by 5.6 ps at FF on 5 endpoints, passed IR
  (0.73%) and clocks, and failed routing on one short that the ECO's
  re-route left. On L7's views the top's tree (run T7) brings the lanes'
  clk_core registers to 598.5 to 604.9 ps. The top's own registers come at
  644 ps mean, because its delay chains overshoot on some gated trees and
  the SRAM clock buffers are chosen again after the chains
  (runs/top_clock_T7.rst).

- Run T9 (tree of 80030df on T7's placement, lanes of L7) gives each SRAM
  a delay chain of its own (leads 41 to 60 ps against -94 to +198 ps in
  T8), swaps the top's clock gates to SLVT and routes the tree's upper nets
  at double width and spacing. At global route its top registers come at
  531.4 to 674.7 ps (T8: up to 883.9 ps) and the judge reads setup
  -233.3 ps and hold -95.0 ps (T8: -312.4 and -238.8 ps). Its detailed
  route was stopped after six passes with 748 violations, 735 of them
  RECTONLY on the double-width clock nets' vias, so those nets now keep the
  default width with double spacing. The lanes come about 85 ps
  early and the east half of the top 50 to 80 ps late against the tree
  step's estimate, so the taps are now balanced again on the global route
  (``post_grt.tcl``, trial T9h: taps within 21 ps, but later, so the 600 ps
  insertion is missed by more). Records: runs/top_clock_T9.rst.
- Run L8 balances the lane's clock gates on its global route and buffers
  both clock pins. Its crossing offset passes (56.7 ps), but hold at FF is
  -28.0 ps on 57 endpoints after the ECO's re-route (runs/lane_gates_L8.rst).
- Run L9 (runs/lane_eco_L9.rst) changes the lane's ECO. The re-route now
  gives every net that no repair touched its own global-route guides back,
  so the clock nets keep their corridors, and the routed lane is extracted
  and checked again at SS and FF, with one more repair and route for a
  miss. Its development signoff passes slack (hold +12.7 ps at FF) and
  electrical (worst slew 317.7 ps at SS against 320 ps), routing and LVS,
  though it ended before gatesim, drc, power and ir reported. A second,
  whole run passed 27 checks, power, ir, clocks, gatesim, drc, bench,
  coverage and mutants among them, and failed only ``record``, whose figures
  are still those of the release run of da8267a (L4). The lane's own checks pass, 7 of 7. No release run
  has used that ECO yet.
- Run T11 (runs/top_clock_T11.rst) finds the two causes of the top's late
  registers on T10's tree. The tree step had padded the core gate with
  about 90 ps that the global route does not need, and the upper tree's
  hops are slow at the default wire width. The balance on the global route
  now takes the core gate's chain off and lets the memory and checkpoint
  gates' chains shrink. With wide upper nets as well (0.12 um on M4 and M5,
  0.16 um on M6 and M7) the top's registers come at 507.0 to 577.2 ps at
  global route (T10: 639.2 to 715.6 ps), but the detailed router left 1,226
  RECTONLY violations on those nets after its first pass. The flow keeps
  double spacing, whose global route (run T11s) has the registers at 656.4
  to 743.2 ps. T11s routed clean to GDS, the first top on the frozen
  outline to do so. Its development signoff (no bench, coverage or mutants)
  passes DRC, routing, LVS, equiv, rtl, crossings and the rest of the logic
  and layout checks, and leaves slack open (setup -164.7 ps at SS, hold
  -60.7 ps at FF), electrical (an unbuffered ``test_mode``, now freed in the
  flow SDC), gatesim (a fabric handshake in reset from a random start on
  the final netlist) and power and ir (the locked limits give the lanes'
  register-file macro a power at the top, where signoff finds no such
  macro), clocks (one port register 61.1 ps from the mean at FF against
  47.1 ps, where T4 had 601, and 89 clock pins over the 60 ps slew limit at
  TT) and levels. Its own checks give insertion 722.2 ps and skew 178.9 ps,
  and the scan flush of all 128 chains passes.
- The lane is signed off. L9's whole signoff run, repeated with
  ``--record``, ended SIGNOFF PASS with 27 checks passed, and its figures are
  in runs/signoff.csv (runs/lane_eco_L9.rst). No release run has used
  L9's ECO yet.
- A whole signoff run of T11s, bench, coverage, mutants and DRC included,
  ended SIGNOFF FAIL with 22 checks passed. It leaves slack, clocks,
  electrical, gatesim, power, ir and levels open, and record fails on the
  die area and setup slack of the release run of da8267a
  (runs/top_clock_T11.rst). Its gatesim failure led to the RTL change
  above.
- Freed in the flow SDC, ``test_mode`` opened the reset synchronizers' test
  bypass, and the repair after the tree chased a false path from
  ``rst_core_n`` to ``ckpt_valid`` (-594 ps, run T13). The flow SDC now frees
  it only before the tree (runs/top_T13.rst).
- Run T13 (runs/top_T13.rst) is the first top with wide upper clock nets
  routed through: on L9's lanes its tree came at 527.7 to 552.5 ps on the
  global route, and the detailed route ended after 64 passes with three
  RECTONLY violations at the clk_core port pin, whose net now keeps the
  default rule. Its partial development signoff reads setup -90.7 ps at SS
  (T11s: -164.7 ps) and hold -98.1 ps at FF (T11s: -60.7 ps). The flow's
  default stays double spacing until a wide top routes clean.

Weaknesses that are known and not yet answered:

- A fabric latency of 5 ``clk_mem`` cycles once gave wrong lines at lane 2 in a
  smoke build outside the bench. It was not reproduced at latencies 0 to 8,
  three reorder settings and seeds 1 to 3, and the cause was not found.
- The early clock of the queue macros is now aimed at 40 ps (42 to 46 ps in
  run L3), so that a macro read port counted as a crossing register stays
  within the 60 ps offset (62.9 ps in run L2). The offset was not measured
  on L3.
- ``make model`` runs outside CI and needs Debian's ``rumur``. On the RTL
  and models of 8620248 it passed every step: the reference model's
  self-test, the vectors against their generator, both Murphi models without
  error (83,190 and 301,936 states) and each counterexample run on its
  property.
- The lane ECO's re-route in run L7 ended on one short between a tracker
  net and a queue macro's M4, which signoff's routing check reports. The
  ECO now routes the nets of leftover violations again, up to three times,
  but no whole ECO run has used that step yet.
- Several bench tests pulse ``rst_core_n`` and ``rst_ckpt_n`` for 3 to 5
  cycles, below the specification's minimum of 6, and a comment there calls 3
  cycles the minimum. A pulse that short can go unseen, as surviving mutant 5
  showed before its test was lengthened.
- The bench's models and the stencil monitor share one random generator, so
  the order of processes within a time step changes the stimulus: the
  subvolume figure moved between 542 and 544 cycles with the forwarded clocks
  for that reason alone. The figure stays within 544.
- A fabric output one ``clk_mem`` cycle late was caught in 3 of 12 bench runs,
  not by the workload.
- The four-state check does not watch the forwarded clocks, whose first
  pulse after power-up follows an enable flop that is unknown until its
  first edge.
- The top's Liberty view has no arcs on the ports timed by the generated
  clocks clk_mem and clk_ckpt (make handoff).
- Detailed routing of the top keeps no wire of an unchanged net: a change of
  two buffers still routed the whole top (2,095 violations at 10% of the
  first pass, against 1,613 in a full route), so each round of the top's ECO
  takes three to four hours.
- A route of only the changed nets, with every other net held as special
  wires in a scratch session read from the DEF, was tried on a copy of
  T13e's database with 105 hold cells added (353 to 356 changed nets, 4
  threads). Unchanged wires stayed identical (63,641 nets compared), but the
  router's passes still covered the whole die (13 to 24 minutes an attempt,
  three attempts as held nets in violations were released, 1 hour 3 minutes
  in all, 8.9 GB), the router reported no violation where the full design's
  DRC found 62 new ones (58 corner spacing against held wires), and one net
  whose wire the repair had removed was left unrouted. It is not part of the
  flow.
- With the bench's power-up guard, gate-level simulation of L10's netlists
  passes, and its subvolume figure is 542 cycles against 544 at RTL. The
  shared random generator may explain the difference. That was not checked.
- Mutant 14 of the draw on dc10cb9's RTL (CI run of b0a4a66) survives: lane
  6's core reset copy, ``u_clock_unit.g_lane_core_reset[6].release_q``, stuck
  at 1. The lane still resets through its memory reset, one edge after the
  scheduler and window, and from a reading of the RTL (not a proof) the only
  effect is on data without a reset that is overwritten before it is read,
  so no test on the top's ports may be able to see it. A per-lane check
  inside the top was written and taken out again, because signoff's bench
  rule forbids reaching inside the design. The top's score is 27 of 30 (90%,
  at least 85) and 19 of 20 in control.
- Survivors of the top's mutant draw on ec37981 (27 of 30, control 19 of 20),
  each looked at for a port-level test, which only control 100 has:
  6, ``u_apb_bridge.prdata[27]`` stuck at 1 on the register's hold input,
  wrong only in the pclk cycles after ``pready``, where the interface leaves
  ``prdata`` undefined (the bench's reads of ID, whose bit 27 is 0, pass on
  a hand-made copy with the fault);
  13, ``u_lane_3.u_width_table.current_valid_q`` stuck at 1, which from a
  reading of the RTL (not a proof) no port sequence reaches, because a row
  comes only from a request that follows the lane's accepted width table
  (a hand-made copy passes the workload run at 544 cycles);
  14, lane 6's core reset copy, as above;
  control 100, ``stat_sec_count`` no longer saturating: the interface says
  the counter saturates, and reaching 65,535 corrected beats takes at least
  131,070 core cycles, over the watchdog of signoff's bench runs and their
  40 s, so signoff's draw still counts it as a survivor. The bench's
  ``sec_saturation`` test covers it outside CI (``make sec-saturation``,
  ``tests/sec_saturation/run.sh``, which builds the bench, runs the test
  with its own watchdog of 180,000 core cycles and fails on an error, a
  missing verdict or figure, or a time-out). It pushes one W = 16 stream
  256 times at the same base, with one corrected word in every beat of
  every lane, so each lane receives 69,632 corrected beats. LANE_SEC of
  every lane is read every 16 frames and then every 2 frames, and a read
  below the one before it fails. The count must be exactly 65,280 after
  240 frames and 65,535 at the end, with the bench's frame, data, STATUS,
  DONE_COUNT, IRQ_STATUS and other counter checks. On daddfc9's RTL it
  passes in 145,310 core cycles, 27 s of simulation after a 1,038 s
  Verilator build (21 s and 974 s in an earlier build of the same test).
  A scratch copy of that RTL with the saturation condition removed (not
  committed) fails at its first read past the wrap, where LANE_SEC(0)
  reads 78 after 65,289, and every lane ends at 4,096 (23 s of
  simulation). The other twelve tests, run from the earlier build, pass
  with their figures unchanged (544, 12, 641 and 4096 cycles), in 24 s
  together. In a scratch copy of the top's signoff configuration with
  the test as an ``[[extra_bench]]`` (``signoff run --only
  design,mutants -j 3``, not committed), each of its eight runs took 35 s
  to 43 s, mutant 100 (in ``u_lane_4.u_status``) was caught by it with
  LANE_SEC(4) reading 203 after 65,412, and the control draw read 20 of
  20. The whole mutant check took 3,109 s there, with a second bench
  build of about 16 minutes. The test is not in the committed
  configuration, because one run of it takes about as long as the 40 s
  that signoff allows for all bench runs together, the extra build would
  lengthen CI, and an extra bench does not count at a release.
- The draw on 6b5f927 (main's RTL since 68a54ad) left the same three
  survivors under new numbers (7 for 6, 14 for 13, 15 for 14), control 100
  and one new control survivor, 110.
- Control mutant 110 of the top's draw on 6b5f927 survives:
  ``capture_row_due`` in ``ssb_ckpt_stage`` with its row compare stuck at 1,
  so a staging read never starts in either of the two cycles after a take.
  It was looked at for a port-level test, and none was written, because
  the specification states no bound that it breaks. YEADON-SSB interface,
  Timing of the frame, gives a checkpointed frame the NoC rate of one
  transfer per ``clk_ckpt`` cycle, 4096 ``clk_ckpt`` cycles (16,384 core
  cycles) per subvolume when the NoC is always ready, and states no latency
  from a frame's first beat to its first NoC transfer. We measured it on
  two scratch Verilator builds of the bench (not committed), one with the
  unchanged RTL and one with the one-line change. Each ran a probe of two
  checkpointed subvolumes and then a plain one, with the NoC and the stencil
  port always ready, at seeds 1 to 5:

  ======================================================== ================ ================
  figure (core cycles unless marked)                       unchanged RTL    mutant 110
  ======================================================== ================ ================
  first snapshot, frame's first beat to first transfer     9 to 11          323 to 325
  each snapshot, first to last transfer (``clk_ckpt``)     4096             4096
  second snapshot's first transfer after the first's last  4                4
  first frame's first beat to the second frame's           14,373 to 14,375 14,687 to 14,689
  second frame's first beat to the third frame's           16,353           16,353
  first frame's first beat to its snapshot's last transfer 16,389 to 16,391 16,703 to 16,705
  ======================================================== ================ ================

  In these runs the mutant delays only the first read of a snapshot that
  starts on an empty staging store. From a reading of the RTL (not a proof),
  the read then waits until the window stops taking quarters because the
  store is full, and the drain runs without a gap after that. The rate, as
  the bench measures it (first to last transfer), and the frame-to-frame
  interval both stay within 4096 and 16,384. Measured from the frame's first
  beat, the unchanged RTL already takes 5 to 7 core cycles more than 16,384,
  so that reading needs an allowance for the fill, which the specification
  does not give. In the bench's checkpoint test (NoC ready 92% of the time)
  the first transfer comes at core cycle 2,071 with the mutant against
  1,759, and the test passes with its figure at 4096. A port-level test
  needs a stated latency to a snapshot's first transfer in the interface.
- CI on 5c0513f (the RTL repairs of a0c790b and their bench tests) from a
  clean clone with an empty HOME, held by ``taskset`` to four cores beside
  the release run of 2dd319d at twelve threads: all eleven steps passed in
  2,094 s, set by the top's bench, coverage and mutants (27 of 30 and 18 of
  20 in control, the same survivors 7, 14, 15, 100 and 110; lines 99.67%,
  branches 99.73%).
- CI on 2cb33b0 from a clean clone with an empty HOME, held by ``taskset``
  to six cores beside three flow runs of about 24 threads together: all
  eleven steps passed in 4,570 s (76 minutes), set by the top's bench,
  coverage and mutants (27 of 30 and 18 of 20 in control, the survivors of
  the draw on 6b5f927). It is not a measure of the CI time on a free
  machine, which stays the 20 minutes of b0a4a66.
- CI times before b0a4a66: from a clean clone of 8b7354d with an empty HOME,
  held to six cores, 44 minutes (55 minutes in sequence on 1232cd9), set by
  the top's bench, whose builds ran one after another there; on 15 cores,
  from a clean clone of 0f0a5c6 beside two other runs of about eight
  threads, 25 minutes (1,518 s), with the lane's bench and coverage at 17
  minutes and the lane's placement at 14. The groups of ``make ci``: on 15
  cores the top's bench, coverage and mutants get nine, so that their three
  Verilator builds overlap; the lane flow through placement, its floorplan
  check and ``lane-early`` get one; the short checks, the lane's bench and
  coverage, and then the top's synthesis and ``top-early`` (once the lane is
  placed) get five.
