L7: the lane with SLVT clock trees and denser straps over the queue macros
===========================================================================

``make lane-views LANE_WORK=build/flow/L7 NUM_CORES=4 GRT_JUDGE=report`` on
the flow of 850e8fc, from synthesis to the ECO's routed lane and its
hand-off views. Two changes against run L4 (release run of da8267a) and its
ECO, run L5:

- The tree builder's buffers are SLVT (``CTS_BUF_LIST``). In L4 the lane's
  insertion in its slow view (the midpoint of the clock pin's tree paths)
  was 323 ps, which with the top's trunk broke the 600 ps limit.
- Over the queue macros the M5 straps stand at a 2.7 um pitch in a macro
  grid, joined to the block's M6. At the block's 5.4 um pitch one or two
  straps of each net crossed each 8.36 um macro, and the macros' pins stood
  5 mV below the grid around them (1.18% of drop in L4's signoff).

Stages at 4 threads: synthesis to placement 12 minutes, tree 4, global
route 9, detailed route 43 (0 violations, 158,735 um), the ECO 49
(two sessions and a full re-route), final report and views 7.

======================================== =============== =============== ===============
item                                     L4              L5 (ECO on L4)  L7 (with ECO)
======================================== =============== =============== ===============
insertion in the slow view, clk_core     322.9 ps        294.0 ps        233.0 ps
tree paths of clk_core (min to max)      (not kept)      214.1-373.9 ps  185.5-280.6 ps
own check: clock skew at SS              187.7 ps        129.7 ps        74.4 ps (pass)
own check: insertion at SS               455.9 ps        397.3 ps        333.9 ps (clk_mem)
own check: crossing offset at SS         87.9 ps         91.5 ps         79.8 ps
own check: flat timing, func FF hold     (func.sdc only) -11.2 ps        -5.6 ps (5 endpoints)
own check: flat timing, setup            (func.sdc only) +37.9 ps        +29.2 ps
SLVT share                               6.2%            6.1%            10.2%
utilization, final                       54.1%           54.5%           54.0%
======================================== =============== =============== ===============

The own checks ran with ``make own-checks-lane LANE_WORK=build/flow/L7
CHECKS=build/checks_L7`` (and ``build/checks_L5`` for L5), both on the func
mode as signoff reads it (``func.sdc`` and ``test_controls.sdc``).

The ECO read setup +26.1 ps and hold -29.5 ps at SS before its repair, and
after the re-route setup +164.4 ps and hold -5.6 ps at FF, with 14 slew
violations, in its own fast session.

The crossing offset still fails. The worst pair runs from
``u_request_issue.gen_entry[1].addr_q[4]`` (clk_core) to
``u_tracker.gen_entry[44].entry_addr_q[4]`` (clk_mem): the lane's clk_mem
registers now come at 259.5 to 333.9 ps, its clk_core registers at 227.1 to
299.4 ps, so the tracker's gated trees are the late end of clk_mem.

Signoff
-------

``signoff run signoff/ssb_lane.toml -j 4 -D lane_work=build/flow/L7 --out
build/signoff/ssb_lane_L7``, a development run (not recorded), 1 hour 51
minutes. Verdict: SIGNOFF FAIL ssb_lane, 22 passed; failed routing, ir,
clocks and record; open slack and electrical.

============ ======== ==========================================================================
check        result   first lines of the report
============ ======== ==========================================================================
slack        open     setup met in every mode and corner (+29.2 ps); hold func FF -5.6 ps
                      (``u_tracker.gen_entry[42].entry_slot_q[4]`` to
                      ``u_tracker.gen_entry[14].entry_slot_q[0]/SI``), 5 of 9,417 endpoints
electrical   open     16 pins over the 320 ps slew limit at SS, worst
                      ``u_tracker.gen_entry[20].entry_slot_q[1]/D`` at 427.3 ps
ir           pass     VDD 0.73% (5.13 mV at ``u_queue_ram.u_macro_2``), VSS 0.69%; it fails
                      only on its pending row, which L4's 1.18% left
clocks       pass     every item; it fails only on its pending row from L4
routing      FAIL     one M4 short between ``u_queue_ram.u_macro_2`` and
                      ``u_tracker.slot_lookup[3]`` at (40.62, 69.28) um, left by the ECO's
                      re-route
record       FAIL     the figures differ from L4's in ``runs/signoff.csv`` (setup +29.2 ps
                      against -328.3 ps, hold -5.6 ps against -113.4 ps)
passed       pass     the other 22, DRC, LVS, gatesim 24 of 24, power (35.84 mW), bench,
                      coverage and mutants among them
============ ======== ==========================================================================

The ECO now routes the nets named in the router's leftover violations again.
A probe session on L7's ECO result that destroyed the wire of
``u_tracker.slot_lookup[3]`` and ran ``detailed_route`` again ended with no
violation after 25 minutes at 2 threads; no whole ECO run has used the new
step yet.
