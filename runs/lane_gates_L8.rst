L8: the lane's clock gates balanced on the global route
=======================================================

Run L7 missed the crossing offset (79.8 ps at SS against 60 ps) because the
tracker's gated clk_mem trees came late. Measured gate by gate on L7, the
tracker's registers came at most 11 ps after the ungated clk_mem registers
in the tree step's placement estimate, 27 ps after at global route, 34 ps
after in the routed extraction and 56 ps after the ECO. Each entry's 32
flops spread over about 43 x 35 um, and routing stretches their tree wires
(the first buffer's load went from 11.2 fF estimated to 20 to 23 fF routed).
The global-route estimate matched the routed figures within 2.3 ps, so the
gates are balanced there, not in the tree step.

Changes (f1557a9 and 0aa6ac8):

- Each clock port drives one SLVT BUFx12 beside its pin. In L7 the clk_mem
  pin drove its tree's root net (28.1 fF) and the clk_core pin one balance
  buffer (0.8 fF), and at the top the lane gates' clk_mem outputs came
  41 ps after their clk_core outputs. In L8's view the pins are 1.43 fF and
  0.76 fF.
- ``flow/scripts/grt_clock_gates.tcl`` runs after global route. It sizes up
  every clock gate whose output slew is over 60 ps (the aligner's next_q
  gate went from ICGx1 to ICGx4, 176 ps to 51 ps), then in up to three
  rounds moves the clock pin of each gate whose registers are more than
  10 ps from the mean of both clocks' registers to the net of its own tree
  that brings them nearest, and chooses the macro clock nets again for their
  40 ps lead. At most four pins move onto one net, and a pin moves only for
  a predicted gain of 5 ps. The moved nets are routed again incrementally.
- The ECO's margins are 25 ps for slew and 15 ps for hold (10 and 10). A
  25 ps hold margin stopped the FF repair after 2,181 buffers (RSZ-0060).

Trials on L7's placement, global-route estimate at SS (registers' range and
the crossing offset of flop pairs). Without a cap, 25 gates moved onto one
net:

=========================================== ======================= ======================= ============
trial                                       clk_core                clk_mem                 offset
=========================================== ======================= ======================= ============
tree step alone (placement estimate)        245.4 to 286.4 ps       245.5 to 270.2 ps       -26.8/+27.2
gates moved once                            259.3 to 313.0 ps       257.8 to 305.3 ps       -29.6/+17.8
four rounds, no cap per net                 (rejected)              256 to 362 ps           (not kept)
cap of four, macros at any distance         247.8 to 316.3 ps       257.8 to 301.4 ps       macro -87.1
30 um reach, 5 ps hysteresis                251.7 to 338.9 ps       259.1 to 297.0 ps       +17.4/-13.6
L8's step (gates may go farther)            260.0 to 312.8 ps       260.9 to 299.0 ps       -22.9/-21.7
=========================================== ======================= ======================= ============

L8
--

``make lane-views LANE_WORK=build/flow/L8 NUM_CORES=4 GRT_JUDGE=report``
with L7's synthesis, floorplan and placement copied in, so the pins stay as
in L7 (the LEFs are equal). Tree 2.5 minutes, global route 7.2 (the new
step 55 s), detailed route 27 (0 violations, 158,745 um), the ECO 40, views
8. The judge read hold -25.4 ps, before the new step ran.

The ECO's SS session started at setup +17.3 ps and hold +3.6 ps and ended
at hold +17.5 ps. The FF session started at hold -16.7 ps, repaired to
+15.0 ps with 429 buffers, and read -28.0 ps after its full re-route (0
route violations, so the step that routes leftover violations again was not
exercised).

Own checks (``make own-checks-lane LANE_WORK=build/flow/L8``), 6 of 7 pass:

===================== ======================================= ========================
check                 L8                                      L7
===================== ======================================= ========================
crossing offset       pass: -56.7 ps SS, -45.7 ps FF (queue   79.8 ps, 63.0 ps
                      macro read clock); flop pairs alone
                      +30.8 and +34.9 ps
clock skew            pass: clk_core 74.2 ps, clk_mem 48.7 ps 74.4 ps (clk_mem)
insertion             pass: clk_core 325.8 ps, clk_mem        clk_core 299.4 ps,
                      307.2 ps                                clk_mem 333.9 ps
flat timing           FAIL: hold at FF -28.0 ps on 57         hold at FF -5.6 ps
                      endpoints; setup +36.2 ps
outline, SLVT, scan   pass: 54.4%, 10.1%, 12 chains           pass
===================== ======================================= ========================

Development signoff (``signoff run signoff/ssb_lane.toml -j 4 -D
lane_work=build/flow/L8``, not recorded, 1 hour 28 minutes): SIGNOFF FAIL,
24 passed, DRC, LVS, IR (0.73%), clocks, power (35.88 mW), gatesim, bench,
coverage and mutants among them. Slack is open on hold at FF (-28.0 ps, 57
of 9,417 endpoints) and TT (-12.5 ps, 3), all from ``u_aligner.next_q`` to
``u_aligner.head_q``; electrical is open on 11 pins over the 320 ps slew
limit at SS (worst ``_23325_/A``, 400.8 ps, and ``load_slew3040/Y``, a buffer
that the ECO added). Routing failed only on its pending row, which had
nothing under it since L7's short is gone, and record on figures that differ
from the recorded run.

Both new misses come from one net. ``clknet_2_0__leaf_u_aligner.head_clk``
runs from (42, 64) to ten leaf buffers at x 11 to 20 um with 28.7 fF of
wire, and after the ECO's re-route the stage through
``clkbuf_leaf_3_u_aligner.head_clk`` takes 85 ps at FF. It sets the
clk_core insertion, and the gate step moved the next_q gate 26 ps earlier
while head_q's stayed, which widened the skew between them. The ECO's full
re-route still moves clock arrivals and slews after its last repair. Not
run: an ECO that keeps the clock wires, a hold pass after the re-route, and
a second trial of the last change to the gate step outside L8. The crossing
offset's margin is 3.3 ps, on a queue macro's read clock.
