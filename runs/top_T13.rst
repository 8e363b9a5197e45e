T13: the top on L9's lanes with wide upper clock nets
=====================================================

Run T11c brought the top's registers to 507.0 to 577.2 ps at global route
with wide upper clock nets, but no top with that rule had been routed. T13
is the first whole top with it (``CLOCK_NET_RULE=wide``, the square-pad
vias of ``clock_vias.lef``), on the lanes of L9, the signed-off lane. It
was built from 0b3476c with the flow SDC of 07d4e52, on eight threads:
``make -o lane-abstract -o lane-place top-final TOP_WORK=build/flow/T13
LANE_ABSTRACT=.../L9/views_final CLOCK_NET_RULE=wide NUM_CORES=8
GRT_JUDGE=report``.

test_mode in the flow SDC
-------------------------

Run T11s's signoff found the ``test_mode`` net unbuffered (1.7 ns of slew),
so c5df059 freed it in the flow SDC, as ``scan_en`` is. T13's first repair
after the tree then read setup -594 ps on ``ckpt_valid``. Free, test_mode
opens the reset synchronizers' test bypass (``rst_n = test_mode ?
test_rst_n : stage_q[2]``), and the timer saw a path from ``rst_core_n``
through it to the checkpoint port (-631.8 ps in a probe on T11s's global
route). In func mode that path does not exist. Since 07d4e52 the flow SDC
frees test_mode only before the tree, where only ``repair_design`` reads
it, and holds it low from the tree on.

T13 was stopped and its repairs after the tree ran again on the tree step's
database. The tree step itself had written its SDC with test_mode free,
and that SDC reaches the global route, where the judge read setup -749.4
ps and hold -344.6 ps. The flow SDC was read over it again in a session of
its own on the global route, which gave:

============ ================================ ================================
corner       SDC of the tree step              flow SDC read again
============ ================================ ================================
SS           setup -712.6 ps, hold -344.6 ps   setup -169.0 ps (TNS -14.6 ns),
                                               hold -14.7 ps
FF           setup -746.5 ps, hold -231.0 ps   setup -5.1 ps, hold -28.1 ps
============ ================================ ================================

The second SDC replaced ``5_1_grt.sdc`` before detailed routing, which
does not read it. Signoff reads its own SDC, so its figures are not
touched by this.

Clock tree
----------

565 upper tree nets took the wide rule. At global route, before the
balance, the 67 taps came at 440.9 to 597.3 ps. The balance aimed at 536.7
ps (T11s: 698.2 ps), and after four rounds the gated branches stand at
527.8 to 552.5 ps, the lane pairs at 527.7 to 546.3 ps and the ungated
branches at 542.7 and 544.4 ps. The SRAMs keep their lead at 464.9 to
497.7 ps.

Timing repair on the global route (trial T11g, not kept)
--------------------------------------------------------

T11s's routed top missed hold at FF by 60.7 ps on 490 endpoints, after a
balance on the global route that moves every tap once the repair after the
tree has run. A repair at each corner on the global route was tried on a
copy of T11s's global route, in a session a corner, before detailed
routing. Two findings:

- The route that a session reads from the database cannot be changed
  incrementally. ``repair_timing`` stopped on GRT-0228 (edge usage 65534
  against 3300) in its incremental route. The session was changed to route
  every net again and give each unchanged net its own guides back, as the
  lane's ECO does.
- The SS session improved TNS from -20.8 to -13.1 ns, but on its new route
  the worst setup read -206.7 ps (from -151.4 ps) and hold at SS -38.6 ps
  (from -24.7 ps). The FF session then read hold -105.0 ps on 2,700
  endpoints on the restored guides, put in 2,508 hold buffers and ended at
  -23.4 ps on its own new route.

Each session times the nets that keep their guides on a new route, not on
those guides, so neither figure is what detailed routing will see. Hold at
FF on the global route also reads far worse than on the routed top (-105.0
ps on 2,700 endpoints against -60.7 ps on 490), so this repair would buy
thousands of buffers against misses that routing does not keep. It was not
put into the flow, and T13 went to detailed routing without it.

Detailed route
--------------

The router ran on eight threads beside other runs. Violations after each
pass, with the RECTONLY ones on the wide nets:

====== ============ ================================== ==========
pass   violations   RECTONLY (M4, M5, M6, M7)          elapsed
====== ============ ================================== ==========
0      21,852       682 (380, 248, 30, 24)             51 min
1      2,429        319 (154, 129, 20, 16)             74 min
2      1,269        171 (76, 87, 8, 0)                 23 min
3      48           3 (0, 3, 0, 0)                     13 min
4      5            3                                  11 min
5      5            3                                  1 min
6 on   3            3                                  4 min, then under 1 min each
====== ============ ================================== ==========

The router ran its 64 passes and ended with these three (3 hours 24
minutes in all, against 1 hour 58 minutes for T11s on an idle machine).
Fill and the final report followed. ``runs/yeadon_ssb_T13.png`` shows the
filled layout (cells by unit, lanes and SRAMs in grey).

T11s (double spacing) went 17,579, 1,373, 628, 4 and 0. With the square-pad
vias the wide nets of the tree cleared in four passes. The three that stay
are on ``clk_core`` at (293.02 to 293.09, 292.53 to 292.58) um on M5, at
the clock port's pin on the north edge: the port's own net had taken the
wide rule, and its wire meets the pin at default width. Since f4b24f9
post_cts.tcl
leaves the port's net at the default rule, as it does the nets that reach
a macro pin. The two M4 spacing violations to VSS that passes 4 and 5 left
cleared in pass 6.

T14: the clock unit's change on the global route
------------------------------------------------

T14 is the top from 1232cd9, with the clock unit's change, on the same
lanes and rule, taken to global route on four threads (``make -o
lane-abstract -o lane-place top-grt TOP_WORK=build/flow/T14 ...
CLOCK_NET_RULE=wide NUM_CORES=4 GRT_JUDGE=report``). Its tree step wrote
its SDC with the flow SDC of 07d4e52. The judge read setup -178.7 ps (TNS
-19.6 ns) and hold -80.9 ps with both corners loaded. In a session at SS
alone the worst setup is -163.5 ps, and the eight new paths from the lane
copies of the memory release register into the divider's counter have
+579.1 to +623.4 ps of slack (``u_clock_unit.g_lane_reset[0].release_q``
to ``count_q[0]``: launch clock 514.4 ps, capture 443.6 ps, 211.6 ps of
logic).

Development signoff, partial
----------------------------

A development run of slack, clocks, electrical, routing, levels,
parasitics and corners was started on T13's final layout from c3e6c67 (the
RTL that T13 was built from): ``signoff run signoff/yeadon_ssb.toml -j 4
-D lane_views=.../L9/views_final -D top_results=.../T13/results/...
--only slack,clocks,electrical,routing,levels,parasitics,corners --out
build/signoff/yeadon_ssb_T13``. It passed parasitics and corners, reported slack and electrical open, and
failed routing (4 of 5 items, the three violations above). Clocks and
levels had not reported when the session ended and the run was stopped.
From signoff's reports:

================= ======================================= ===================================
item              T11s (double spacing, L8's lanes)       T13 (wide, L9's lanes)
================= ======================================= ===================================
setup, func SS    -164.7 ps, read select into the         -90.7 ps, ``sten_ready`` into a halo
                  checkpoint stage's write data            SRAM's address
setup, func TT    -5.6 ps                                  +7.6 ps
hold, func FF     -60.7 ps (490 endpoints)                 -98.1 ps, window entries into the
                                                           checkpoint stage's write data
hold, func SS     -60.4 ps                                 -23.2 ps
slew at SS        220 pins over, worst 1.697 ns            193 lines over in the report, worst
                  (test_mode net)                          806 ps at the checkpoint hold gate's
                                                           enable (and its clone)
================= ======================================= ===================================

The test_mode net no longer stands out. The hold misses at FF are the
routed-stage ECO's work, which the top does not have yet. The three route
violations would fail signoff's routing check.

Own checks
----------

``make own-checks-top TOP_WORK=.../T13 LANE_WORK=.../L9
CHECKS=build/checks_T13 CHECK_THREADS=4 TOP_CHECKS="insertion-delay-top
clock-skew-top crossing-offset-top flat-timing-top"`` (the outline, SLVT
and scan flush checks were left out for time):

================= ============================== ==============================
check             T11s                           T13
================= ============================== ==============================
insertion, SS     clk_core 722.2 ps, clk_mem     clk_core 635.7 ps (latest
                  704.0 ps                       ``u_ckpt_stage.write_data_q[56]``),
                                                 clk_mem 614.1 ps, clk_ckpt 587.4 ps
clock skew        178.9 ps (clk_core, SS)        145.4 ps at SS, 170.3 ps at FF
crossing offset   85.2 ps                        87.5 ps
flat timing       setup -171.7 ps SS, hold       setup -159.1 ps SS (1,243
                  -70.4 ps shift FF              endpoints), hold -100.3 ps shift FF
================= ============================== ==============================

All four fail. The routed tree came about 85 ps later than on the global
route (552.5 ps there), and its latest registers are now the checkpoint
stage's write data, where T11s had them 180 ps early. The worst flat setup path
runs from the port ``fab6_rsp_tag[0]`` into ``u_lane_6/u_tracker.valid_q``,
through the lane's own logic, which the top's abstract times only by the
lane's Liberty budget.

