L2: lane first full pass
========================

The lane was taken from synthesis through the clock tree and global routing on
the RTL of the working tree after ab6c307, which adds the fabric endpoint reset
(``fab_rst_n``, placed on the south edge after ``fab_phase``). The command was
``make lane-final NUM_CORES=6``. Detailed routing did not finish in the time of
this pass, so there is no GDS, no lane abstract from the routed lane and no
whole signoff run yet. Every figure below comes from the flow's own timer, with
placement or global-route parasitics, and rests on the typical-only macro views,
so all are estimates.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` from LVT buffers (BUFx4, BUFx8,
BUFx12) with the clock wires estimated on M5. Three hook steps surround it:

- Before the tree, the four macros' clock pins are taken off ``clk_core`` and
  ``clk_mem``, after the registers that launch into each macro are found.
- After the tree, one BUFx4 goes between the ``clk_core`` port and its root,
  which brought the mean latencies from 264.9 and 290.0 ps to 290.1 and
  290.0 ps in the hook's own session.
- Each macro clock pin then gets a BUFx4 beside it, tapped from the tree net
  whose arrival puts the pin about 50 ps ahead of the registers that drive the
  macro. The tap is chosen twice, the second time with the error of the first.

The constraints are then read again, since the port budgets count from the
mean register latency, and setup and hold are repaired with the HB delay
cells allowed. ``make lane-clock-report REPORT_STAGE=4_cts`` times the result
with one corner a session (placement parasitics, late rising arrival at the
register clock pins):

================================== ======================== ========================
item                               slow (SS)                fast (FF)
================================== ======================== ========================
clk_core latency min / mean / max  269.9 / 291.6 / 318.1 ps 154.4 / 167.3 / 181.9 ps
clk_mem latency min / mean / max   276.0 / 295.1 / 321.7 ps 158.2 / 170.0 / 183.2 ps
skew clk_core / clk_mem            48.2 / 45.7 ps           27.5 / 25.1 ps
mean latency gap                   3.5 ps                   2.7 ps
crossing offset, flop pairs, worst -25.8 ps                 -15.7 ps
macro clock lead                   51.0 to 67.7 ps          28.5 to 42.5 ps
================================== ======================== ========================

The limits are 100 ps of skew, 600 ps (``clk_core``) and 700 ps (``clk_mem``) of
insertion and 60 ps of crossing offset. The lane's share of the insertion is
under 330 ps at SS. The crossing offset over the 5,945 core-to-mem and 387
mem-to-core flop pairs is within 26 ps. Pairs with a clock gate or a macro
are listed apart in the report, because both sit ahead of the registers on
purpose. The worst of them are:

::

   clk_core -> clk_mem gate, macro     147    -99.5  u_request_issue.write_ptr_q[1] -> u_request_issue.u_request_gate.u_icg
   clk_mem -> clk_core gate, macro      32    -62.9  u_row_state.complete_ptr[7] -> u_queue_ram.u_macro_3

The second is the one-cycle compare into the macro read: the completion
pointer on ``clk_mem`` reaches the read port of a macro that is clocked
68 ps early. It meets setup, but it is 3 ps over the 60 ps offset if a macro
counts as a register of a crossing pair. The rclk taps of macros 2 and 3 give
68 ps where 50 ps were aimed at, because the nearest earlier tap is one buffer
level up.

Hold buffers
------------

Setup and hold repair after the tree added 2,428 hold cells (2,427 HB4xp67),
and repair at global route 823 more, so the globally routed lane holds about
3,280 hold cells. Their loads are:

=========================================== ======
load of a hold cell                         pins
=========================================== ======
scan input of the next flop in a chain      2,077
port input buffers (inputs held to 0 ps)    462
other hold cells of the same chain          262
data logic and flop D pins                  about 470
macro write data                            5
=========================================== ======

The early macro clocks removed nearly all hold cells from the macros: five
sit on macro inputs, where the design review expected about five for each
input. Nearly two thirds
of the cells are on the scan chains instead. The chains are stitched by
location before the tree exists, so neighbouring flops often hang on
different gated branches, up to 48 ps apart at SS, and QN drives SI with
nothing between. Utilization rose from 54.7% placed to 61.0% at global route,
against the 56% of the specification. The cells within it are 3,558 um2, and
the SLVT share is 5.5%.

Global route
------------

============== ================ ===============
item           first route      second route
============== ================ ===============
overflow       0                0
setup WNS      +8.8 ps          +8.9 ps
setup TNS      0                0
hold WNS       +5.7 ps          +9.4 ps
M2 / M3 demand 70,437 / 114,046 54,479 / 98,565
M4 / M5 demand 34,879 / 28,608  48,977 / 45,763
wire length    187,894 um       187,480 um
============== ================ ===============

Both routes removed their overflow only after the router had taken the
double-spacing rule off the roots of a few gated clock trees (GRT-0273 on
``clknet_0_clk_mem`` and the tracker entry clocks), which marks the tracker
in the south third as the crowded area.

.. image:: ssb_lane_routed.png

The picture is the second global route's database, with cells coloured by
unit as in run L1 and the tree, repair and hold cells in grey. The grey cells
spread over the whole lane, most densely among the tracker's flops in the
south third.

Detailed route: cause and fix
-----------------------------

The first detailed route was stopped during its second pass. Its first pass
took 30 minutes and left 9,070 violations, nearly all on M2 and M3:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       86      0    180      0    605      0    245      0     89
   Recheck             12      0   1722      0   1234      0    330      0     43
   Short                0      1    700     34    284      7    145     13     38
   eolKeepOut           0      0   1908      0    376      0    267      0     24

The global route had filled M2 and M3 to about half their derated tracks and
left M4 and M5 at under a fifth, with the platform's flat 0.25 adjustment.
The second route derates M2 by 0.50, M3 by 0.40, M4 by 0.20 and M5 by 0.15
(``grt_layers.tcl``), which moved about 31,000 units of demand from M2 and M3
onto M4 and M5 with the wire length unchanged. Its first detailed pass took
25 minutes and left 8,534 violations, still mostly on M2 (1,947 rechecks,
1,536 end-of-line keep-outs, 396 shorts). That route stopped with the process
that ran it, and ``make lane-final NUM_CORES=9`` started it again from the same
global route (rerun with identical slack, +8.9 ps setup and +9.4 ps hold):

====== ========== ==========
pass   violations minutes
====== ========== ==========
0      8,534      24
1      1,381      about 30
2      889        about 17
3      481 at 70% still running at 08:13
====== ========== ==========

The count falls by less each pass, and the route had not finished when this
pass was landed, so there is still no GDS.

The derate took the long nets up but hardly changed the M2 markers, which
lie at the cells' pins. We take the cause to be cell density rather than
wiring: 3,280 hold cells raised utilization to 61.0%, and two thirds of them
are scan-link cells spread among the flops. The next pass stitches the chains
after the tree, or in leaf order, so that QN to SI links stay within a leaf
cluster, and reruns from placement.

Checks on the placed lane
-------------------------

The chain ends now have their own port buffers, because the ports were
buffered before the chains were stitched and every port needs a buffer. The
floorplan check follows a chain through them and passed 23 of 23 rules on the
placed lane, and ``make lane-early`` gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing.

Not run
-------

- Detailed routing to the end, fill, the final report and GDS
  (``make lane-final`` resumes at the detailed route).
- The lane abstract and Liberty views of the routed lane (``make lane-views``).
  Its view script was run once, as a trial, on the globally routed database
  at the fast corner (``VIEWS_STAGE=5_1_grt``), where ``line_valid`` came out
  at 241 ps from ``clk_core`` at the smallest load. That view is not handed
  off.
- ``signoff run signoff/ssb_lane.toml``, so none of its checks has a verdict
  for this layout: slack with extracted parasitics at both corners in both
  modes, clocks, electrical, routing, antennas, grid, power and IR drop (the
  feed points are in the configuration), DRC and LVS.
- The clock report on the routed lane (``make lane-clock-report``).
